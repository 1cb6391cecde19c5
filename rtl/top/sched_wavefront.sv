// Wrapped wavefront scheduler for one match per 16-cycle epoch. At phase 0 the
// request registers and output-ready bits are sampled and rotated so that
// position k holds diagonal P + k, then four diagonals are resolved in each of
// phases 1 to 4 and the grant register is loaded at the end of phase 4. The
// grant reaches the port groups in phase 5, their request bits show the
// decrement by phase 8 and are registered here by phase 9, well before the
// next sample, so a cell is never granted twice.

module sched_wavefront
  import louvar_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [3:0]        cfg_priority,
  input  logic              cfg_fixed,
  input  logic [15:0]       cfg_in_enable,
  input  logic [15:0]       cfg_out_enable,
  input  logic [4:0]        cfg_eg_limit,
  input  logic [15:0][15:0] req_vector,
  input  logic [15:0]       slot_release,
  output logic [15:0]       gnt_valid,
  output logic [15:0][3:0]  gnt_port,
  output logic              select_load,
  output logic [15:0]       select_valid,
  output logic [15:0][3:0]  select_input
);

  // Epoch phase
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Priority diagonal of the next sample
  logic [3:0]  epoch;
  logic [15:0] lfsr;
  logic        lfsr_feedback;
  logic [3:0]  priority_diagonal;

  assign lfsr_feedback = lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
      lfsr <= LFSR_SEED;
    end else if (phase == 4'd0) begin
      epoch <= epoch + 4'd1;
      if (epoch == 4'd15) begin
        lfsr <= {lfsr_feedback, lfsr[15:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_fixed) begin
      priority_diagonal <= cfg_priority;
    end else begin
      priority_diagonal <= cfg_priority + epoch + lfsr[3:0];
    end
  end

  // Configuration copies
  logic [15:0] in_enable;
  logic [15:0] out_enable;
  logic [4:0]  eg_limit;

  always_ff @(posedge clk) begin
    in_enable <= cfg_in_enable;
    out_enable <= cfg_out_enable;
    if (cfg_eg_limit > 5'(EG_CELLS)) begin
      eg_limit <= 5'(EG_CELLS);
    end else begin
      eg_limit <= cfg_eg_limit;
    end
  end

  // Request registers
  logic [15:0][15:0] request;

  always_ff @(posedge clk) begin
    request <= req_vector;
  end

  // Output ready accounting
  logic [15:0]      granted;
  logic [15:0][4:0] claimed;
  logic [15:0]      out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= '0;
    end else begin
      for (int output_index = 0; output_index < 16; output_index++) begin
        if (granted[output_index] & ~slot_release[output_index]) begin
          claimed[output_index] <= claimed[output_index] + 5'd1;
        end else if (slot_release[output_index] & ~granted[output_index]) begin
          claimed[output_index] <= claimed[output_index] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_ready <= '0;
    end else begin
      for (int output_index = 0; output_index < 16; output_index++) begin
        out_ready[output_index] <= out_enable[output_index] & (claimed[output_index] < eg_limit);
      end
    end
  end

  // Sample and rotate
  logic [15:0][15:0] request_by_diagonal;
  logic [15:0][15:0] request_rotated;
  logic [15:0]       ready_rotated;

  always_comb begin
    for (int input_index = 0; input_index < 16; input_index++) begin
      for (int diag = 0; diag < 16; diag++) begin
        request_by_diagonal[input_index][diag] = request[input_index][(diag - input_index) & 15] & in_enable[input_index];
      end
    end
  end

  always_comb begin
    for (int input_index = 0; input_index < 16; input_index++) begin
      request_rotated[input_index] = 16'({request_by_diagonal[input_index], request_by_diagonal[input_index]} >> priority_diagonal);
    end
    ready_rotated = 16'({out_ready, out_ready} >> priority_diagonal);
  end

  // Wavefront, four diagonals a step
  logic [15:0][15:0] pending;
  logic [15:0]       input_free;
  logic [15:0]       output_free;
  logic [3:0]        base_diagonal;
  logic [15:0][3:0]  port_code;
  logic [15:0]       input_free_next;
  logic [15:0]       output_free_next;
  logic [15:0][3:0]  port_code_next;
  logic [15:0][3:0]  candidate;
  logic              step;

  assign step = (phase >= 4'd1) & (phase <= 4'd4);

  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      candidate[offset] = base_diagonal + 4'(offset);
    end
  end

  // Diagonal m of a step pairs input i with relative output (m - i) mod 16
  always_comb begin
    input_free_next = input_free;
    output_free_next = output_free;
    port_code_next = port_code;
    for (int diag = 0; diag < 4; diag++) begin
      for (int input_index = 0; input_index < 16; input_index++) begin
        if (pending[input_index][diag] & input_free_next[input_index] & output_free_next[(diag - input_index) & 15]) begin
          input_free_next[input_index] = 1'b0;
          output_free_next[(diag - input_index) & 15] = 1'b0;
          port_code_next[input_index] = candidate[(diag - input_index) & 15];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd0) begin
      pending <= request_rotated;
      input_free <= '1;
      output_free <= ready_rotated;
      base_diagonal <= priority_diagonal;
    end else if (step) begin
      for (int input_index = 0; input_index < 16; input_index++) begin
        pending[input_index] <= {4'd0, pending[input_index][15:4]};
      end
      input_free <= input_free_next;
      output_free <= {output_free_next[3:0], output_free_next[15:4]};
      base_diagonal <= base_diagonal + 4'd4;
      port_code <= port_code_next;
    end
  end

  // Grant registers toward the port groups
  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= '0;
    end else if (phase == 4'd4) begin
      gnt_valid <= ~input_free_next;
    end else begin
      gnt_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd4) begin
      gnt_port <= port_code_next;
    end
  end

  // Grants by output, for the crossbar selects and the ready accounting
  logic [15:0][3:0] granted_input;

  always_comb begin
    granted = '0;
    granted_input = '0;
    for (int output_index = 0; output_index < 16; output_index++) begin
      for (int input_index = 0; input_index < 16; input_index++) begin
        if (gnt_valid[input_index] & (gnt_port[input_index] == 4'(output_index))) begin
          granted[output_index] = 1'b1;
          granted_input[output_index] = granted_input[output_index] | 4'(input_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= '0;
    end else if (phase == 4'd5) begin
      select_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd5) begin
      select_input <= granted_input;
    end
  end

  // Loads the crossbar selects at the end of phase 9
  always_ff @(posedge clk) begin
    if (rst) begin
      select_load <= 1'b0;
    end else begin
      select_load <= (phase == 4'd8);
    end
  end

endmodule
