// Crossbar between the port groups and the egress FIFOs. Each input word is
// registered at the top's edge, passes one 16:1 select into a select register,
// and is registered once more beside its egress FIFO, so every path has the same
// three stages. The select of an output is loaded at the end of phase 9, in the
// cycle before word 0 of the newly granted cell leaves the input register.

module xbar (
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       dep_valid,
  input  logic [15:0][31:0] dep_data,
  input  logic              select_load,
  input  logic [15:0]       grant_valid,
  input  logic [15:0][3:0]  grant_input,
  output logic [15:0]       word_valid,
  output logic [15:0][31:0] word_data
);

  // Input registers
  logic [15:0]       stage_valid;
  logic [15:0][31:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= dep_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= dep_data;
  end

  // Selects and output registers
  logic [15:0]      select_valid;
  logic [15:0][3:0] select_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= '0;
    end else if (select_load) begin
      select_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_input <= grant_input;
    end
  end

  logic [15:0]       selected_valid;
  logic [15:0][31:0] selected_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_valid <= '0;
    end else begin
      for (int output_index = 0; output_index < 16; output_index++) begin
        selected_valid[output_index] <= select_valid[output_index] & stage_valid[select_input[output_index]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 16; output_index++) begin
      selected_data[output_index] <= stage_data[select_input[output_index]];
    end
  end

  // Output registers beside the egress FIFOs
  // The select register sits where the inputs of an output converge, and the
  // wire from there to the egress row gets a cycle of its own, because a single
  // stage over up to 500 um of crossbar missed the clock by 169 ps after routing.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
    end else begin
      word_valid <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= selected_data;
  end

endmodule
