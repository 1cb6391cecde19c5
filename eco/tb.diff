--- a/tb/louvar_tb.sv
+++ b/tb/louvar_tb.sv
@@ -19,12 +19,13 @@
   localparam logic [11:0] VOQ_LIMIT = 12'h020;
   localparam logic [11:0] EG_LIMIT = 12'h024;
   localparam logic [11:0] CELLS = 12'h028;
+  localparam logic [11:0] DROP_SUMMARY = 12'h02C;
   localparam logic [11:0] DROP = 12'h040;
   localparam logic [11:0] PLL_CFG = 12'h080;
   localparam logic [11:0] PLL_CMD = 12'h084;
   localparam logic [11:0] PLL_STATUS = 12'h088;
 
-  localparam logic [31:0] ID_VALUE = 32'h4c53_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4c53_4302;
   localparam logic [31:0] PLL_DEFAULT = 32'h0001_1102;
   localparam logic [31:0] PLL_800 = 32'h0002_1002;
   localparam logic [31:0] PLL_NO_LOCK = 32'h0001_1e02;
@@ -616,21 +617,27 @@
   // Drops counted by the plane against those the bench caused
   task automatic check_drops_now(string what);
     logic [31:0] data;
+    logic [15:0] nonzero;
     int want;
     int wrong;
     int total;
     wrong = 0;
     total = 0;
+    nonzero = '0;
     for (int p = 0; p < ports; p++) begin
       reg_read(DROP + 12'(4 * p), data);
       want = ingress.drop_expected[p] + scoreboard.maybe_dropped[p] - drop_base[p];
       total += want;
+      nonzero[p] = data !== 32'h0;
       if (data !== 32'(want)) begin
         wrong++;
         $display("  DROP[%0d] reads %0d, expected %0d", p, data, want);
       end
     end
     scoreboard.check(wrong == 0, $sformatf("%s: DROP[0..15] read back exactly (%0d drops in all)", what, total));
+    reg_read(DROP_SUMMARY, data);
+    scoreboard.check(data === {16'h0, nonzero},
+                     $sformatf("%s: DROP_SUMMARY reads %08h, the counters that are not 0 (%04h)", what, data, nonzero));
   endtask
 
   // The longer helpers run in a process of their own, called through the
@@ -698,6 +705,15 @@
     call_helper(WAIT_DOWN, 0, limit_ns, what);
   endtask
 
+  // One cell to drop on each port of the mask, short or long in turn
+  task automatic drop_on(logic [15:0] mask);
+    for (int p = 0; p < ports; p++) begin
+      if (mask[p]) begin
+        void'(ingress.push(p, (p + 6) % PORTS, p % 2 == 0 ? SHORT : LONG, DROPPED));
+      end
+    end
+  endtask
+
   function automatic void rebase_drops();
     for (int p = 0; p < ports; p++) begin
       drop_base[p] = ingress.drop_expected[p] + scoreboard.maybe_dropped[p];
@@ -1055,6 +1071,9 @@
                       NORMAL, SINGLE, NORMAL, STRAY, NORMAL, LONG, SHORT, BUBBLED};
     bit filled;
     longint limit;
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [15:0] summary;
 
     // Every input streams to one output, in 16 rounds of one permutation
     // each, so that every VOQ of every port carries a stream. One idle cycle
@@ -1229,18 +1248,84 @@
     drain(3000, "slots reused while filling");
     check_credits("slots reused while filling");
 
-    // A write clears a counter, whatever its data and strobes
+    // DROP_SUMMARY takes a write with OKAY and keeps its value and every counter
+    check_drops("before writes to DROP_SUMMARY");
+    reg_read(DROP_SUMMARY, data);
+    summary = data[15:0];
+    scoreboard.check(summary === 16'hffff, $sformatf("DROP_SUMMARY reads %04h with drops counted on every port", summary));
+    axi.write(DROP_SUMMARY, 32'h0, resp);
+    scoreboard.check(resp === OKAY, $sformatf("write of 0 to DROP_SUMMARY answered %b", resp));
+    axi.write(DROP_SUMMARY, 32'hffff_ffff, resp, 4'b0101);
+    scoreboard.check(resp === OKAY, $sformatf("write of ones to DROP_SUMMARY answered %b", resp));
+    reg_expect(DROP_SUMMARY, {16'h0, summary}, "DROP_SUMMARY after writes to it");
+    check_drops("after writes to DROP_SUMMARY");
+
+    // A write clears a counter, whatever its data and strobes, and its bit
     for (int p = 0; p < ports; p++) begin
       reg_write(DROP + 12'(4 * p), random_next(), 4'(p));
+      summary[p] = 1'b0;
+      reg_expect(DROP_SUMMARY, {16'h0, summary}, $sformatf("DROP_SUMMARY after clearing DROP[%0d]", p));
     end
     rebase_drops();
     check_drops("after clearing");
+    test_clear_meets_drop();
     void'(ingress.push(7, 2, SHORT, DROPPED));
     void'(ingress.push(7, 2, NORMAL, GOOD));
     drain(1000, "one more drop");
     check_drops("after one more drop");
   endtask
 
+  // A drop and the clear of its counter in one core cycle. Port 10 drops a
+  // one-word cell at an offset from the clearing write that steps by one
+  // core cycle per trial, so that one trial puts the drop in the clear's own
+  // cycle. Drops before it are cleared, that one and later ones are counted,
+  // and bit 10 of DROP_SUMMARY follows the counter in every trial.
+  task automatic test_clear_meets_drop();
+    localparam int PORT = 10;
+    localparam int LEAD = 40;
+    localparam int SPAN = 16;
+    logic [31:0] count;
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [15:0] others;
+    longint start;
+    int first_counted;
+    int wrong;
+    reg_read(DROP_SUMMARY, data);
+    others = data[15:0] & ~(16'h1 << PORT);
+    first_counted = SPAN + 1;
+    wrong = 0;
+    for (int offset = -SPAN; offset <= SPAN; offset++) begin
+      @(negedge axi_clk);
+      start = cycle;
+
+      // An early drop, so that the clear always finds the counter above 0
+      void'(ingress.push(PORT, 3, SINGLE, DROPPED, 0, start + 4));
+      void'(ingress.push(PORT, 3, SINGLE, DROPPED, 0, start + LEAD + offset));
+      repeat (LEAD / 2) @(negedge axi_clk);
+      axi.write(DROP + 12'(4 * PORT), 32'h0, resp, 4'hf, 1);
+      cycles(SPAN + 40);
+      reg_read(DROP + 12'(4 * PORT), count);
+      reg_read(DROP_SUMMARY, data);
+      if (count === 32'h1 && first_counted > SPAN) begin
+        first_counted = offset;
+      end
+      if (resp !== OKAY || count !== (offset < first_counted ? 32'h0 : 32'h1)
+          || data !== {16'h0, others | (16'(count != 0) << PORT)}) begin
+        wrong++;
+        $display("  drop at offset %0d: clear answered %b, DROP[%0d] reads %0d, DROP_SUMMARY %08h",
+                 offset, resp, PORT, count, data);
+      end
+    end
+    $display("INFO the drop at offset %0d from the clearing write is the first one counted", first_counted);
+    scoreboard.check(wrong == 0 && first_counted > -SPAN && first_counted <= SPAN,
+                     $sformatf("a drop in the clear's core cycle and later leaves DROP[%0d] at 1 and its DROP_SUMMARY bit at 1, an earlier one is cleared (%0d trials wrong)",
+                               PORT, wrong));
+    reg_write(DROP + 12'(4 * PORT), 32'h0);
+    rebase_drops();
+    check_drops("after drops met clears");
+  endtask
+
   // CTRL.SOFT_RESET set and cleared under full random load
   task automatic test_softreset();
     logic [31:0] data;
@@ -1251,6 +1336,7 @@
     reg_write(SCHED, 32'h3);
     reg_write(EG_LIMIT, 32'd15);
     void'(ingress.push(2, 4, SHORT, DROPPED));
+    drop_on(16'h8420);
     cycles(400);
     check_drops("before the soft reset");
 
@@ -1270,6 +1356,7 @@
                      $sformatf("in_ready, eg_ready, in_credit and eg_valid low in soft reset (%0d of %0d cycles not)",
                                bad_cycles, low_cycles));
     reg_expect(STATUS, 32'h7, "STATUS in soft reset", 32'h3);
+    reg_expect(DROP_SUMMARY, 32'h0, "DROP_SUMMARY in soft reset");
 
     // Clear it, and read in the first cycle after the write completes
     hold_one_credit(11);
@@ -1295,11 +1382,30 @@
     reg_expect(STATUS, 32'h5, "STATUS after the soft reset", 32'h7);
     reg_expect(EG_LIMIT, 32'd15, "EG_LIMIT kept through the soft reset");
     cycles(500);
+
+    // A second soft reset, with drops counted on ports 3, 6 and 12 and
+    // DROP_SUMMARY read in the first clk_axi cycle after it
+    drop_on(16'h1048);
+    cycles(400);
+    check_drops("before the second soft reset");
+    reset_allowed = 1;
+    reg_write(CTRL, 32'h1);
+    wait_down(200, "second soft reset");
+    rebase_drops();
+    axi.write(CTRL, 32'h0, resp);
+    axi.read(DROP_SUMMARY, data, resp);
+    scoreboard.check(resp === OKAY && data === 32'h0,
+                     $sformatf("read in the first clk_axi cycle after the second soft reset returns DROP_SUMMARY %08h (%b)", data, resp));
+    wait_ready(2000, "after the second soft reset");
+    cycles(100);
+    reset_allowed = 0;
+    check_drops("after the second soft reset");
   endtask
 
   // rst_axi_n alone under full load
   task automatic test_axireset();
     logic [31:0] data;
+    logic [31:0] summary;
     logic [1:0] resp;
     int stops;
     int busy_cycles;
@@ -1309,6 +1415,7 @@
     reg_write(SCHED, 32'h5);
     reg_write(PLL_CFG, PLL_800);
     void'(ingress.push(6, 1, SHORT, DROPPED));
+    drop_on(16'h0a01);
     cycles(300);
     check_drops("before rst_axi_n");
     stops = link_stops;
@@ -1343,6 +1450,23 @@
     check_drops("DROP counters kept through rst_axi_n");
     cycles(300);
     scoreboard.check(link_stops == stops && ingress.ready_falls == 0, "no relock and no core reset from rst_axi_n");
+
+    // A second rst_axi_n, with drops counted on ports 4 and 14 as well and
+    // DROP_SUMMARY read in the first cycle after it
+    drop_on(16'h4010);
+    cycles(300);
+    check_drops("before the second rst_axi_n");
+    reg_read(DROP_SUMMARY, summary);
+    @(negedge axi_clk);
+    #0.7;
+    rst_axi_n = 0;
+    repeat (6) @(negedge axi_clk);
+    rst_axi_n = 1;
+    axi.read(DROP_SUMMARY, data, resp, 1);
+    scoreboard.check(resp === OKAY && data === summary && summary !== 32'h0,
+                     $sformatf("read in the first cycle after the second rst_axi_n returns DROP_SUMMARY %08h, kept from %08h", data, summary));
+    check_drops("DROP counters kept through the second rst_axi_n");
+    scoreboard.check(link_stops == stops && ingress.ready_falls == 0, "no relock and no core reset from the second rst_axi_n");
   endtask
 
   // rst_n under full load, then a relock to a setting that cannot lock
@@ -1411,6 +1535,26 @@
     check_offers("recovery from the failed relock");
     reset_allowed = 0;
     cycles(300);
+
+    // rst_n once more under full load, with drops counted on ports 1, 7 and
+    // 13 and DROP_SUMMARY read from the first axi_clk cycle after it
+    drop_on(16'h2082);
+    cycles(400);
+    check_drops("before the third rst_n");
+    reset_allowed = 1;
+    #0.37;
+    rst_n = 0;
+    #300.0;
+    rebase_drops();
+    #0.41;
+    rst_n = 1;
+    axi.read(DROP_SUMMARY, data, resp);
+    scoreboard.check(resp === OKAY && data === 32'h0,
+                     $sformatf("first read after the third rst_n returns DROP_SUMMARY %08h (%b)", data, resp));
+    wait_ready(20_000, "after the third rst_n");
+    cycles(100);
+    reset_allowed = 0;
+    check_drops("after the third rst_n");
   endtask
 
   // A relock with the write response and a read response held back
@@ -1488,6 +1632,26 @@
     reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK, "PLL_STATUS back at the default");
     reset_allowed = 0;
     cycles(300);
+
+    // A third relock, with drops counted on ports 4, 8 and 11 and a read of
+    // DROP_SUMMARY presented at once, which the first cycle after it takes
+    drop_on(16'h0910);
+    cycles(400);
+    check_drops("before the third relock");
+    stops = link_stops;
+    reset_allowed = 1;
+    axi.write(PLL_CMD, 32'h1, write_resp);
+    scoreboard.check(write_resp === OKAY, "third relock write answered OKAY");
+    axi.start_read(DROP_SUMMARY);
+    wait_down(1000, "third relock under way");
+    rebase_drops();
+    axi.finish_read(data, read_resp);
+    scoreboard.check(read_resp === OKAY && data === 32'h0 && link_stops == stops + 1,
+                     $sformatf("read presented during the third relock returns DROP_SUMMARY %08h (%b)", data, read_resp));
+    wait_ready(20_000, "after the third relock");
+    cycles(100);
+    reset_allowed = 0;
+    check_drops("after the third relock");
   endtask
 
 
@@ -1503,8 +1667,8 @@
     longint second_ar;
     longint first_r;
     int stops;
-    logic [11:0] unmapped[$] = '{12'h00c, 12'h01c, 12'h02c, 12'h030, 12'h03c, 12'h08c, 12'h090, 12'h100, 12'h800, 12'hffc};
-    logic [11:0] read_only[$] = '{ID, STATUS, CELLS, PLL_STATUS};
+    logic [11:0] unmapped[$] = '{12'h00c, 12'h01c, 12'h030, 12'h03c, 12'h08c, 12'h090, 12'h100, 12'h800, 12'hffc};
+    logic [11:0] read_only[$] = '{ID, STATUS, CELLS, DROP_SUMMARY, PLL_STATUS};
     int order[$];
     int want[$];
     bit same;
@@ -1522,6 +1686,7 @@
     for (int p = 0; p < ports; p++) begin
       reg_expect(DROP + 12'(4 * p), 32'h0, $sformatf("DROP[%0d]", p));
     end
+    reg_expect(DROP_SUMMARY, 32'h0, "DROP_SUMMARY");
     reg_expect(PLL_CFG, PLL_DEFAULT, "PLL_CFG");
     reg_expect(PLL_CMD, 32'h0, "PLL_CMD");
     reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK, "PLL_STATUS");
@@ -1709,6 +1874,11 @@
     cycles(100);
     scoreboard.check(scoreboard.received_count[7][4] == 8, "output 4 sent the 8 cells its link took");
     check_drops("EG_LIMIT 2 and VOQ_LIMIT 5");
+
+    // A write to DROP_SUMMARY clears no counter
+    axi.write(DROP_SUMMARY, 32'hffff_ffff, resp);
+    scoreboard.check(resp === OKAY, $sformatf("write to DROP_SUMMARY with drops on port 7 answered %b", resp));
+    check_drops("after a write to DROP_SUMMARY");
     egress.set_link(4, 8, 1);
     reg_write(EG_LIMIT, 32'd16);
     reg_write(VOQ_LIMIT, 32'(cells - 16));
