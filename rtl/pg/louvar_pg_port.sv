// One ingress port of the port group with its cell buffer

module louvar_pg_port
  import louvar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [31:0]           in_data,
  output logic                  in_credit,
  output logic                  in_ready,
  output logic [PORTS-1:0]      req_vector,
  input  logic                  gnt_valid,
  input  logic [3:0]            gnt_port,
  output logic                  dep_valid,
  output logic [31:0]           dep_data,
  input  logic [COUNT_BITS-1:0] voq_limit,
  output logic                  evt_drop
);

  logic                 alloc_valid;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic                 alloc_take;
  logic                 drop_free_valid;
  logic [SLOT_BITS-1:0] drop_free_slot;
  logic [1:0]           drop_credits;
  logic                 departure_free_valid;
  logic [SLOT_BITS-1:0] departure_free_slot;
  logic [PORTS-1:0]     room;
  logic                 enq_valid;
  logic [3:0]           enq_voq;
  logic [SLOT_BITS-1:0] enq_slot;
  logic                 deq_valid;
  logic [3:0]           deq_voq;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 pop_valid;
  logic [SLOT_BITS-1:0] pop_slot;
  logic                 sram_read;
  logic [7:0]           read_addr;
  logic                 row_write;
  logic [7:0]           row_addr;
  logic [127:0]         row_data;
  logic [127:0]         sram_rdata;

  pg_ingress u_ingress (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_data     (in_data),
    .alloc_valid (alloc_valid),
    .alloc_slot  (alloc_slot),
    .alloc_take  (alloc_take),
    .free_valid  (drop_free_valid),
    .free_slot   (drop_free_slot),
    .credits     (drop_credits),
    .room        (room),
    .enq_valid   (enq_valid),
    .enq_voq     (enq_voq),
    .enq_slot    (enq_slot),
    .sram_read   (sram_read),
    .row_write   (row_write),
    .row_addr    (row_addr),
    .row_data    (row_data),
    .evt_drop    (evt_drop)
  );

  pg_free_list u_free_list (
    .clk             (clk),
    .rst             (rst),
    .take            (alloc_take),
    .departure_valid (departure_free_valid),
    .departure_slot  (departure_free_slot),
    .drop_valid      (drop_free_valid),
    .drop_slot       (drop_free_slot),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot)
  );

  pg_queues u_queues (
    .clk       (clk),
    .rst       (rst),
    .limit     (voq_limit),
    .enq_valid (enq_valid),
    .enq_voq   (enq_voq),
    .enq_slot  (enq_slot),
    .deq_valid (deq_valid),
    .deq_voq   (deq_voq),
    .head_slot (head_slot),
    .pop_valid (pop_valid),
    .pop_slot  (pop_slot),
    .room      (room),
    .request   (req_vector)
  );

  pg_departure u_departure (
    .clk        (clk),
    .rst        (rst),
    .gnt_valid  (gnt_valid),
    .gnt_port   (gnt_port),
    .deq_valid  (deq_valid),
    .deq_voq    (deq_voq),
    .head_slot  (head_slot),
    .pop_valid  (pop_valid),
    .pop_slot   (pop_slot),
    .sram_read  (sram_read),
    .read_addr  (read_addr),
    .read_data  (sram_rdata),
    .free_valid (departure_free_valid),
    .free_slot  (departure_free_slot),
    .dep_valid  (dep_valid),
    .dep_data   (dep_data)
  );

  pg_credit u_credit (
    .clk            (clk),
    .rst            (rst),
    .departure_free (departure_free_valid),
    .drop_credits   (drop_credits),
    .in_credit      (in_credit),
    .in_ready       (in_ready)
  );

  // Reads win the single memory port
  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_read | row_write),
    .we    (row_write),
    .addr  (sram_read ? read_addr : row_addr),
    .wdata (row_data),
    .rdata (sram_rdata)
  );

endmodule
