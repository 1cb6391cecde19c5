--- a/rtl/louvar_pkg.sv
+++ b/rtl/louvar_pkg.sv
@@ -20,13 +20,14 @@
   localparam logic [11:0] REG_VOQ_LIMIT = 12'h020;
   localparam logic [11:0] REG_EG_LIMIT = 12'h024;
   localparam logic [11:0] REG_CELLS = 12'h028;
+  localparam logic [11:0] REG_DROP_SUMMARY = 12'h02C;
   localparam logic [11:0] REG_DROP_BASE = 12'h040;
   localparam logic [11:0] REG_PLL_CFG = 12'h080;
   localparam logic [11:0] REG_PLL_CMD = 12'h084;
   localparam logic [11:0] REG_PLL_STATUS = 12'h088;
 
   // Reset values
-  localparam logic [31:0] ID_VALUE = 32'h4C53_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_4302;
   localparam logic [6:0] VOQ_LIMIT_DEFAULT = 7'(CELLS - 16);
   localparam logic [4:0] EG_LIMIT_DEFAULT = 5'd16;
   localparam logic [3:0] PLL_REFDIV_DEFAULT = 4'd2;
--- a/rtl/top/ctrl_drop.sv
+++ b/rtl/top/ctrl_drop.sv
@@ -11,7 +11,8 @@
   input  logic [15:0] evt_drop,
   input  logic [15:0] clear,
   input  logic [3:0]  rd_port,
-  output logic [15:0] rd_count
+  output logic [15:0] rd_count,
+  output logic [15:0] nonzero
 );
 
   logic [15:0] event_q;
@@ -47,4 +48,10 @@
   // Read over a timed path into the AXI domain
   assign rd_count = count[rd_port];
 
+  always_comb begin
+    for (int port = 0; port < PORTS; port++) begin
+      nonzero[port] = |count[port];
+    end
+  end
+
 endmodule
--- a/rtl/top/ctrl_regs.sv
+++ b/rtl/top/ctrl_regs.sv
@@ -28,6 +28,7 @@
   input  logic [7:0]  pll_fbdiv,
   input  logic [1:0]  pll_bandwidth,
   input  logic [15:0] drop_count,
+  input  logic [15:0] drop_summary,
   output logic [15:0] drop_clear,
 
   // Settings
@@ -53,6 +54,7 @@
   localparam logic [9:0] ADDR_VOQ_LIMIT = 10'(REG_VOQ_LIMIT >> 2);
   localparam logic [9:0] ADDR_EG_LIMIT = 10'(REG_EG_LIMIT >> 2);
   localparam logic [9:0] ADDR_CELLS = 10'(REG_CELLS >> 2);
+  localparam logic [9:0] ADDR_DROP_SUMMARY = 10'(REG_DROP_SUMMARY >> 2);
   localparam logic [9:0] ADDR_PLL_CFG = 10'(REG_PLL_CFG >> 2);
   localparam logic [9:0] ADDR_PLL_CMD = 10'(REG_PLL_CMD >> 2);
   localparam logic [9:0] ADDR_PLL_STATUS = 10'(REG_PLL_STATUS >> 2);
@@ -97,6 +99,7 @@
       ADDR_VOQ_LIMIT,
       ADDR_EG_LIMIT,
       ADDR_CELLS,
+      ADDR_DROP_SUMMARY,
       ADDR_PLL_CFG,
       ADDR_PLL_CMD,
       ADDR_PLL_STATUS: begin
@@ -250,6 +253,9 @@
       ADDR_CELLS: begin
         rd_data = 32'(CELLS);
       end
+      ADDR_DROP_SUMMARY: begin
+        rd_data = {16'd0, drop_summary};
+      end
       ADDR_PLL_CFG: begin
         rd_data = {14'd0, cfg_bandwidth, cfg_fbdiv, 4'd0, cfg_refdiv};
       end
--- a/rtl/top/louvar_ctrl.sv
+++ b/rtl/top/louvar_ctrl.sv
@@ -40,6 +40,7 @@
   logic [31:0] rd_data;
   logic rd_error;
   logic [15:0] drop_count;
+  logic [15:0] drop_summary;
   logic [15:0] drop_clear;
 
   // Address bits 1 and 0 are ignored, and scan_en is only joined by scan insertion
@@ -152,6 +153,7 @@
     .pll_fbdiv      (pll_fbdiv),
     .pll_bandwidth  (pll_bandwidth),
     .drop_count     (drop_count),
+    .drop_summary   (drop_summary),
     .drop_clear     (drop_clear),
     .soft_reset     (soft_reset),
     .cfg_priority   (cfg_priority),
@@ -173,7 +175,8 @@
     .evt_drop (evt_drop),
     .clear    (drop_clear),
     .rd_port  (rd_addr[3:0]),
-    .rd_count (drop_count)
+    .rd_count (drop_count),
+    .nonzero  (drop_summary)
   );
 
 endmodule
