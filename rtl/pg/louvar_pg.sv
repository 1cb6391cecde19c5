// Port group: four ingress ports with their buffers and queues

module louvar_pg
  import louvar_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [3:0]   in_valid,
  input  logic [3:0]   in_sop,
  input  logic [3:0]   in_eop,
  input  logic [127:0] in_data,
  output logic [3:0]   in_credit,
  output logic [3:0]   in_ready,
  output logic [63:0]  req_vector,
  input  logic [3:0]   gnt_valid,
  input  logic [15:0]  gnt_port,
  output logic [3:0]   dep_valid,
  output logic [127:0] dep_data,
  input  logic [6:0]   cfg_voq_limit,
  output logic [3:0]   evt_drop
);

  logic [6:0]            limit_q;
  logic [COUNT_BITS-1:0] voq_limit_q;
  logic                  unused_scan;

  // Scan chains are stitched in the layout
  assign scan_out = '0;
  assign unused_scan = scan_en ^ (^scan_in);

  // VOQ limit, values over CELLS act as CELLS
  always_ff @(posedge clk) begin
    limit_q <= cfg_voq_limit;
    voq_limit_q <= (limit_q > 7'(CELLS)) ? COUNT_BITS'(CELLS) : COUNT_BITS'(limit_q);
  end

  for (genvar q = 0; q < 4; q++) begin : g_port
    louvar_pg_port u_port (
      .clk        (clk),
      .rst        (rst),
      .in_valid   (in_valid[q]),
      .in_sop     (in_sop[q]),
      .in_eop     (in_eop[q]),
      .in_data    (in_data[32*q +: 32]),
      .in_credit  (in_credit[q]),
      .in_ready   (in_ready[q]),
      .req_vector (req_vector[16*q +: 16]),
      .gnt_valid  (gnt_valid[q]),
      .gnt_port   (gnt_port[4*q +: 4]),
      .dep_valid  (dep_valid[q]),
      .dep_data   (dep_data[32*q +: 32]),
      .voq_limit  (voq_limit_q),
      .evt_drop   (evt_drop[q])
    );
  end

endmodule
