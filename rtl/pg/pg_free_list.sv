// Free cell slots of one port

module pg_free_list
  import louvar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 take,
  input  logic                 departure_valid,
  input  logic [SLOT_BITS-1:0] departure_slot,
  input  logic                 drop_valid,
  input  logic [SLOT_BITS-1:0] drop_slot,
  output logic                 alloc_valid,
  output logic [SLOT_BITS-1:0] alloc_slot
);

  localparam int GROUPS = (CELLS + 7) / 8;
  localparam int MAP_BITS = GROUPS * 8;

  logic [CELLS-1:0]     free_q;
  logic [MAP_BITS-1:0]  free_padded;
  logic [MAP_BITS-1:0]  lowest;
  logic [SLOT_BITS-1:0] lowest_index;
  logic                 refill;
  logic [CELLS-1:0]     refill_mask;
  logic [CELLS-1:0]     departure_mask;
  logic [CELLS-1:0]     drop_mask;

  assign free_padded = MAP_BITS'(free_q);

  // Lowest free slot, searched in groups of eight
  always_comb begin
    logic group_seen;
    logic bit_seen;
    group_seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      bit_seen = 1'b0;
      for (int b = 0; b < 8; b++) begin
        lowest[8*g+b] = free_padded[8*g+b] & ~bit_seen & ~group_seen;
        bit_seen = bit_seen | free_padded[8*g+b];
      end
      group_seen = group_seen | bit_seen;
    end
  end

  always_comb begin
    lowest_index = '0;
    for (int i = 0; i < CELLS; i++) begin
      if (lowest[i]) begin
        lowest_index = lowest_index | SLOT_BITS'(i);
      end
    end
  end

  // Slot masks
  assign refill = ~alloc_valid | take;
  assign refill_mask = refill ? lowest[CELLS-1:0] : '0;

  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      departure_mask[i] = departure_valid & (departure_slot == SLOT_BITS'(i));
      drop_mask[i] = drop_valid & (drop_slot == SLOT_BITS'(i));
    end
  end

  // Bitmap and the slot fetched ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
      alloc_valid <= 1'b0;
    end else begin
      free_q <= (free_q & ~refill_mask) | departure_mask | drop_mask;
      if (refill) begin
        alloc_valid <= |free_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      alloc_slot <= lowest_index;
    end
  end

endmodule
