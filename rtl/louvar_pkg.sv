package louvar_pkg;

  // Sizing
  localparam int CELLS = 64;
  localparam int PORTS = 16;
  localparam int WORDS = 16;
  localparam int SLOT_BITS = $clog2(CELLS);
  localparam int COUNT_BITS = $clog2(CELLS + 1);

  // Egress FIFO
  localparam int EG_CELLS = 16;

  // Register offsets (byte address)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SCHED = 12'h010;
  localparam logic [11:0] REG_IN_ENABLE = 12'h014;
  localparam logic [11:0] REG_OUT_ENABLE = 12'h018;
  localparam logic [11:0] REG_VOQ_LIMIT = 12'h020;
  localparam logic [11:0] REG_EG_LIMIT = 12'h024;
  localparam logic [11:0] REG_CELLS = 12'h028;
  localparam logic [11:0] REG_DROP_SUMMARY = 12'h02C;
  localparam logic [11:0] REG_DROP_BASE = 12'h040;
  localparam logic [11:0] REG_PLL_CFG = 12'h080;
  localparam logic [11:0] REG_PLL_CMD = 12'h084;
  localparam logic [11:0] REG_PLL_STATUS = 12'h088;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h4C53_4302;
  localparam logic [6:0] VOQ_LIMIT_DEFAULT = 7'(CELLS - 16);
  localparam logic [4:0] EG_LIMIT_DEFAULT = 5'd16;
  localparam logic [3:0] PLL_REFDIV_DEFAULT = 4'd2;
  localparam logic [7:0] PLL_FBDIV_DEFAULT = 8'd17;
  localparam logic [1:0] PLL_BANDWIDTH_DEFAULT = 2'd1;

  // Scheduler priority offset sequence
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

endpackage
