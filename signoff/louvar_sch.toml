include = "signoff/louvar_sch.limits.toml"
design = "designs/louvar_sch.json"
related_clocks = [["clk_core", "clk_axi"]]
patience = 3

[files]
synth = "build/louvar_sch/synth/synth.v"
def = "build/louvar_sch/7_final.def"
gds = "build/louvar_sch/7_final.gds"

# Macros

[[macro]]
name = "louvar_pg"
lef = "build/louvar_pg/abstract/louvar_pg.lef"
gds = "build/louvar_pg/7_final.gds"
lib = { slow = "build/louvar_pg/abstract/louvar_pg_ss.lib", typical = "build/louvar_pg/abstract/louvar_pg_tt.lib", fast = "build/louvar_pg/abstract/louvar_pg_ff.lib" }

[[macro]]
name = "louvar_pll"
lef = "macros/louvar_pll/louvar_pll.lef"
lib = { slow = "macros/louvar_pll/louvar_pll_ss.lib", typical = "macros/louvar_pll/louvar_pll_tt.lib", fast = "macros/louvar_pll/louvar_pll_ff.lib" }
model = ["macros/louvar_pll/louvar_pll_model.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/louvar_sch/views/fakeregfile_128x64.lef"
model = ["macros/sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/sram/fakeram_256x128.v"]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/louvar_sch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/louvar_sch.sdc"]

# Scan ports in functional mode, quiet and timed like the partitions' own scan ports
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Structure

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, so bit 0 of each response code is always low"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[3]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "address bits 1 and 0 are ignored, and no register field lies above bit 17, so write data bits 31 to 18 and the strobe of byte 3 are never stored"

# Crossings

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ctrl.u_resets.axi_reset_taken*"]
modes = ["func"]
reason = "the flag is cleared by rst_n alone and set only on a clk_axi edge at which the AXI reset synchronizer, which rst_n also clears, has released, so at the release of rst_n its input is still 0"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ctrl.u_regs.soft_reset*", "u_ctrl.u_regs.cfg_refdiv*", "u_ctrl.u_regs.cfg_fbdiv*", "u_ctrl.u_regs.cfg_bandwidth*", "u_ctrl.u_regs.relock_toggle*", "u_ctrl.u_pll_seq.pll_refdiv*", "u_ctrl.u_pll_seq.pll_fbdiv*", "u_ctrl.u_pll_seq.pll_bandwidth*", "u_ctrl.u_pll_seq.reset_q*"]
modes = ["func"]
reason = "the soft reset, the staged PLL setting, the relock toggle and the flops that drive the PLL are cleared by rst_n (the soft reset by the AXI reset too); at its release the AXI domain and the sequencer are still held in their clocked resets, so these flops load nothing then"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ctrl.u_axi.awready_q*", "u_ctrl.u_axi.wready_q*", "u_ctrl.u_axi.arready_q*", "u_ctrl.u_axi.bvalid_q*", "u_ctrl.u_axi.rvalid_q*", "u_ctrl.u_axi.aw_held*", "u_ctrl.u_axi.w_held*", "u_ctrl.u_axi.read_held*", "u_ctrl.u_axi.write_error*", "u_ctrl.u_axi.relock_hold*", "u_ctrl.u_axi.relock_sent*", "u_ctrl.u_axi.wr_addr*", "u_ctrl.u_axi.wr_data*", "u_ctrl.u_axi.wr_strb*", "u_ctrl.u_axi.rd_addr*", "u_ctrl.u_regs.cfg_priority*", "u_ctrl.u_regs.cfg_fixed*", "u_ctrl.u_regs.cfg_in_enable*", "u_ctrl.u_regs.cfg_out_enable*", "u_ctrl.u_regs.cfg_voq_limit*", "u_ctrl.u_regs.cfg_eg_limit*", "u_ctrl.u_regs.drop_clear*"]
modes = ["func"]
reason = "the fall of rst_n clears the AXI domain's live flag at once, which masks the slave's handshakes and writes; it asserts the AXI reset synchronizer at the same moment, so the clocked AXI reset clears these flops on the next clk_axi edges, before the divider stops clk_axi, and the held address and data are read only after a new handshake. The release of rst_n does not reach them, because the flag rises only on a clk_axi edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
to = ["u_ctrl.u_resets.u_sync_core*", "u_ctrl.u_resets.u_sync_axi*", "u_ctrl.u_resets.u_sync_div*", "u_ctrl.u_resets.u_sync_ref*"]
modes = ["func"]
reason = "outside resets, each asserted in the reset synchronizers of its domains and released on their own clocks"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.u_pll_seq.pll_ready*"]
to = ["u_ctrl.u_resets.u_sync_core*", "u_ctrl.u_resets.u_sync_axi*", "u_ctrl.u_resets.u_sync_div*"]
modes = ["func"]
reason = "pll_ready asserts the core, AXI and divider resets through their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_pll_seq.pll_ready*"]
reason = "PLL_READY status bit, read on clk_axi"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll/lock"]
reason = "the PLL's lock is asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_regs.relock_toggle*"]
reason = "relock command, a toggle on clk_axi passed to the sequencer on clk_ref"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_regs.cfg_refdiv*", "u_ctrl.u_regs.cfg_fbdiv*", "u_ctrl.u_regs.cfg_bandwidth*"]
reason = "the staged PLL setting is loaded by the sequencer only after the relock toggle has passed its synchronizer, and the AXI slave takes no write from the relock write until that load"

[[crossing]]
scheme = "static"
from = ["u_ctrl.u_pll_seq.pll_refdiv*", "u_ctrl.u_pll_seq.pll_fbdiv*", "u_ctrl.u_pll_seq.pll_bandwidth*"]
reason = "the applied PLL setting read back in PLL_STATUS changes only during a relock, while the AXI domain is held in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "in test mode rst_n is every domain's reset, bypassing the synchronizers, and is held still while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan flops and the chains through them are put in by the layout flow; the RTL ties scan_out low"

# Power
# The bump feed points are written by flow/top/pdn.tcl (power_sources.toml in the build folder) and
# copied here. The power grid stage fails when the two differ (scripts/check_power_sources.py).
[power]
sources.VDD = [
  ["M9", 20.360, 12.000],
  ["M9", 20.360, 18.000],
  ["M9", 20.360, 24.000],
  ["M9", 9.560, 12.000],
  ["M9", 9.560, 18.000],
  ["M9", 9.560, 24.000],
  ["M9", 20.360, 84.000],
  ["M9", 20.360, 90.000],
  ["M9", 20.360, 96.000],
  ["M9", 9.560, 84.000],
  ["M9", 9.560, 90.000],
  ["M9", 9.560, 96.000],
  ["M9", 20.360, 156.000],
  ["M9", 9.560, 156.000],
  ["M9", 52.760, 48.000],
  ["M9", 52.760, 54.000],
  ["M9", 52.760, 60.000],
  ["M9", 52.760, 120.000],
  ["M9", 52.760, 126.000],
  ["M9", 52.760, 132.000],
  ["M9", 95.960, 12.000],
  ["M9", 95.960, 18.000],
  ["M9", 95.960, 24.000],
  ["M9", 85.160, 12.000],
  ["M9", 85.160, 18.000],
  ["M9", 85.160, 24.000],
  ["M9", 95.960, 84.000],
  ["M9", 95.960, 90.000],
  ["M9", 95.960, 96.000],
  ["M9", 85.160, 84.000],
  ["M9", 85.160, 90.000],
  ["M9", 85.160, 96.000],
  ["M9", 95.960, 156.000],
  ["M9", 95.960, 162.000],
  ["M9", 95.960, 168.000],
  ["M9", 85.160, 156.000],
  ["M9", 85.160, 162.000],
  ["M9", 85.160, 168.000],
  ["M9", 128.360, 48.000],
  ["M9", 128.360, 54.000],
  ["M9", 128.360, 60.000],
  ["M9", 117.560, 48.000],
  ["M9", 117.560, 54.000],
  ["M9", 117.560, 60.000],
  ["M9", 128.360, 120.000],
  ["M9", 128.360, 126.000],
  ["M9", 128.360, 132.000],
  ["M9", 117.560, 120.000],
  ["M9", 117.560, 126.000],
  ["M9", 117.560, 132.000],
  ["M9", 128.360, 192.000],
  ["M9", 128.360, 198.000],
  ["M9", 128.360, 204.000],
  ["M9", 117.560, 192.000],
  ["M9", 117.560, 198.000],
  ["M9", 117.560, 204.000],
  ["M9", 160.760, 12.000],
  ["M9", 160.760, 18.000],
  ["M9", 160.760, 24.000],
  ["M9", 160.760, 84.000],
  ["M9", 160.760, 90.000],
  ["M9", 160.760, 96.000],
  ["M9", 160.760, 156.000],
  ["M9", 160.760, 162.000],
  ["M9", 160.760, 168.000],
  ["M9", 203.960, 48.000],
  ["M9", 203.960, 54.000],
  ["M9", 203.960, 60.000],
  ["M9", 193.160, 48.000],
  ["M9", 193.160, 54.000],
  ["M9", 193.160, 60.000],
  ["M9", 203.960, 120.000],
  ["M9", 203.960, 126.000],
  ["M9", 203.960, 132.000],
  ["M9", 193.160, 120.000],
  ["M9", 193.160, 126.000],
  ["M9", 193.160, 132.000],
  ["M9", 203.960, 192.000],
  ["M9", 203.960, 198.000],
  ["M9", 203.960, 204.000],
  ["M9", 193.160, 192.000],
  ["M9", 193.160, 198.000],
  ["M9", 193.160, 204.000],
  ["M9", 236.360, 12.000],
  ["M9", 236.360, 18.000],
  ["M9", 236.360, 24.000],
  ["M9", 225.560, 12.000],
  ["M9", 225.560, 18.000],
  ["M9", 225.560, 24.000],
  ["M9", 236.360, 84.000],
  ["M9", 236.360, 90.000],
  ["M9", 236.360, 96.000],
  ["M9", 225.560, 84.000],
  ["M9", 225.560, 90.000],
  ["M9", 225.560, 96.000],
  ["M9", 236.360, 156.000],
  ["M9", 236.360, 162.000],
  ["M9", 236.360, 168.000],
  ["M9", 225.560, 156.000],
  ["M9", 225.560, 162.000],
  ["M9", 225.560, 168.000],
  ["M9", 268.760, 48.000],
  ["M9", 268.760, 54.000],
  ["M9", 268.760, 60.000],
  ["M9", 268.760, 120.000],
  ["M9", 268.760, 126.000],
  ["M9", 268.760, 132.000],
  ["M9", 268.760, 192.000],
  ["M9", 268.760, 198.000],
  ["M9", 268.760, 204.000],
  ["M9", 311.960, 12.000],
  ["M9", 311.960, 18.000],
  ["M9", 311.960, 24.000],
  ["M9", 301.160, 12.000],
  ["M9", 301.160, 18.000],
  ["M9", 301.160, 24.000],
  ["M9", 311.960, 84.000],
  ["M9", 311.960, 90.000],
  ["M9", 311.960, 96.000],
  ["M9", 301.160, 84.000],
  ["M9", 301.160, 90.000],
  ["M9", 301.160, 96.000],
  ["M9", 311.960, 156.000],
  ["M9", 311.960, 162.000],
  ["M9", 311.960, 168.000],
  ["M9", 301.160, 156.000],
  ["M9", 301.160, 162.000],
  ["M9", 301.160, 168.000],
  ["M9", 344.360, 48.000],
  ["M9", 344.360, 54.000],
  ["M9", 344.360, 60.000],
  ["M9", 333.560, 48.000],
  ["M9", 333.560, 54.000],
  ["M9", 333.560, 60.000],
  ["M9", 344.360, 120.000],
  ["M9", 344.360, 126.000],
  ["M9", 344.360, 132.000],
  ["M9", 333.560, 120.000],
  ["M9", 333.560, 126.000],
  ["M9", 333.560, 132.000],
  ["M9", 344.360, 192.000],
  ["M9", 344.360, 198.000],
  ["M9", 344.360, 204.000],
  ["M9", 333.560, 192.000],
  ["M9", 333.560, 198.000],
  ["M9", 333.560, 204.000],
  ["M9", 376.760, 12.000],
  ["M9", 376.760, 18.000],
  ["M9", 376.760, 24.000],
  ["M9", 376.760, 84.000],
  ["M9", 376.760, 90.000],
  ["M9", 376.760, 96.000],
  ["M9", 376.760, 156.000],
  ["M9", 376.760, 162.000],
  ["M9", 376.760, 168.000],
  ["M9", 419.960, 48.000],
  ["M9", 419.960, 54.000],
  ["M9", 419.960, 60.000],
  ["M9", 409.160, 48.000],
  ["M9", 409.160, 54.000],
  ["M9", 409.160, 60.000],
  ["M9", 419.960, 120.000],
  ["M9", 419.960, 126.000],
  ["M9", 419.960, 132.000],
  ["M9", 409.160, 120.000],
  ["M9", 409.160, 126.000],
  ["M9", 409.160, 132.000],
  ["M9", 419.960, 192.000],
  ["M9", 419.960, 198.000],
  ["M9", 419.960, 204.000],
  ["M9", 409.160, 192.000],
  ["M9", 409.160, 198.000],
  ["M9", 409.160, 204.000],
  ["M9", 452.360, 12.000],
  ["M9", 452.360, 18.000],
  ["M9", 452.360, 24.000],
  ["M9", 441.560, 12.000],
  ["M9", 441.560, 18.000],
  ["M9", 441.560, 24.000],
  ["M9", 452.360, 84.000],
  ["M9", 452.360, 90.000],
  ["M9", 452.360, 96.000],
  ["M9", 441.560, 84.000],
  ["M9", 441.560, 90.000],
  ["M9", 441.560, 96.000],
  ["M9", 452.360, 156.000],
  ["M9", 452.360, 162.000],
  ["M9", 452.360, 168.000],
  ["M9", 441.560, 156.000],
  ["M9", 441.560, 162.000],
  ["M9", 441.560, 168.000],
  ["M9", 484.760, 48.000],
  ["M9", 484.760, 54.000],
  ["M9", 484.760, 60.000],
  ["M9", 484.760, 120.000],
  ["M9", 484.760, 126.000],
  ["M9", 484.760, 132.000],
  ["M9", 484.760, 192.000],
  ["M9", 484.760, 198.000],
  ["M9", 484.760, 204.000],
  ["M9", 527.960, 12.000],
  ["M9", 527.960, 18.000],
  ["M9", 527.960, 24.000],
  ["M9", 517.160, 12.000],
  ["M9", 517.160, 18.000],
  ["M9", 517.160, 24.000],
  ["M9", 527.960, 84.000],
  ["M9", 527.960, 90.000],
  ["M9", 527.960, 96.000],
  ["M9", 517.160, 84.000],
  ["M9", 517.160, 90.000],
  ["M9", 517.160, 96.000],
  ["M9", 527.960, 156.000],
  ["M9", 527.960, 162.000],
  ["M9", 527.960, 168.000],
  ["M9", 517.160, 156.000],
  ["M9", 517.160, 162.000],
  ["M9", 517.160, 168.000],
  ["M9", 560.360, 48.000],
  ["M9", 560.360, 54.000],
  ["M9", 560.360, 60.000],
  ["M9", 549.560, 48.000],
  ["M9", 549.560, 54.000],
  ["M9", 549.560, 60.000],
  ["M9", 560.360, 120.000],
  ["M9", 560.360, 126.000],
  ["M9", 560.360, 132.000],
  ["M9", 549.560, 120.000],
  ["M9", 549.560, 126.000],
  ["M9", 549.560, 132.000],
  ["M9", 560.360, 192.000],
  ["M9", 560.360, 198.000],
  ["M9", 560.360, 204.000],
  ["M9", 549.560, 192.000],
  ["M9", 549.560, 198.000],
  ["M9", 549.560, 204.000],
]
sources.VSS = [
  ["M9", 25.760, 48.000],
  ["M9", 25.760, 54.000],
  ["M9", 25.760, 60.000],
  ["M9", 14.960, 48.000],
  ["M9", 14.960, 54.000],
  ["M9", 14.960, 60.000],
  ["M9", 25.760, 120.000],
  ["M9", 25.760, 126.000],
  ["M9", 25.760, 132.000],
  ["M9", 14.960, 120.000],
  ["M9", 14.960, 126.000],
  ["M9", 14.960, 132.000],
  ["M9", 58.160, 12.000],
  ["M9", 58.160, 18.000],
  ["M9", 58.160, 24.000],
  ["M9", 47.360, 12.000],
  ["M9", 47.360, 18.000],
  ["M9", 47.360, 24.000],
  ["M9", 58.160, 84.000],
  ["M9", 58.160, 90.000],
  ["M9", 58.160, 96.000],
  ["M9", 47.360, 84.000],
  ["M9", 47.360, 90.000],
  ["M9", 47.360, 96.000],
  ["M9", 58.160, 156.000],
  ["M9", 47.360, 156.000],
  ["M9", 90.560, 48.000],
  ["M9", 90.560, 54.000],
  ["M9", 90.560, 60.000],
  ["M9", 90.560, 120.000],
  ["M9", 90.560, 126.000],
  ["M9", 90.560, 132.000],
  ["M9", 90.560, 192.000],
  ["M9", 90.560, 198.000],
  ["M9", 90.560, 204.000],
  ["M9", 133.760, 12.000],
  ["M9", 133.760, 18.000],
  ["M9", 133.760, 24.000],
  ["M9", 122.960, 12.000],
  ["M9", 122.960, 18.000],
  ["M9", 122.960, 24.000],
  ["M9", 133.760, 84.000],
  ["M9", 133.760, 90.000],
  ["M9", 133.760, 96.000],
  ["M9", 122.960, 84.000],
  ["M9", 122.960, 90.000],
  ["M9", 122.960, 96.000],
  ["M9", 133.760, 156.000],
  ["M9", 133.760, 162.000],
  ["M9", 133.760, 168.000],
  ["M9", 122.960, 156.000],
  ["M9", 122.960, 162.000],
  ["M9", 122.960, 168.000],
  ["M9", 166.160, 48.000],
  ["M9", 166.160, 54.000],
  ["M9", 166.160, 60.000],
  ["M9", 155.360, 48.000],
  ["M9", 155.360, 54.000],
  ["M9", 155.360, 60.000],
  ["M9", 166.160, 120.000],
  ["M9", 166.160, 126.000],
  ["M9", 166.160, 132.000],
  ["M9", 155.360, 120.000],
  ["M9", 155.360, 126.000],
  ["M9", 155.360, 132.000],
  ["M9", 166.160, 192.000],
  ["M9", 166.160, 198.000],
  ["M9", 166.160, 204.000],
  ["M9", 155.360, 192.000],
  ["M9", 155.360, 198.000],
  ["M9", 155.360, 204.000],
  ["M9", 198.560, 12.000],
  ["M9", 198.560, 18.000],
  ["M9", 198.560, 24.000],
  ["M9", 198.560, 84.000],
  ["M9", 198.560, 90.000],
  ["M9", 198.560, 96.000],
  ["M9", 198.560, 156.000],
  ["M9", 198.560, 162.000],
  ["M9", 198.560, 168.000],
  ["M9", 241.760, 48.000],
  ["M9", 241.760, 54.000],
  ["M9", 241.760, 60.000],
  ["M9", 230.960, 48.000],
  ["M9", 230.960, 54.000],
  ["M9", 230.960, 60.000],
  ["M9", 241.760, 120.000],
  ["M9", 241.760, 126.000],
  ["M9", 241.760, 132.000],
  ["M9", 230.960, 120.000],
  ["M9", 230.960, 126.000],
  ["M9", 230.960, 132.000],
  ["M9", 241.760, 192.000],
  ["M9", 241.760, 198.000],
  ["M9", 241.760, 204.000],
  ["M9", 230.960, 192.000],
  ["M9", 230.960, 198.000],
  ["M9", 230.960, 204.000],
  ["M9", 274.160, 12.000],
  ["M9", 274.160, 18.000],
  ["M9", 274.160, 24.000],
  ["M9", 263.360, 12.000],
  ["M9", 263.360, 18.000],
  ["M9", 263.360, 24.000],
  ["M9", 274.160, 84.000],
  ["M9", 274.160, 90.000],
  ["M9", 274.160, 96.000],
  ["M9", 263.360, 84.000],
  ["M9", 263.360, 90.000],
  ["M9", 263.360, 96.000],
  ["M9", 274.160, 156.000],
  ["M9", 274.160, 162.000],
  ["M9", 274.160, 168.000],
  ["M9", 263.360, 156.000],
  ["M9", 263.360, 162.000],
  ["M9", 263.360, 168.000],
  ["M9", 306.560, 48.000],
  ["M9", 306.560, 54.000],
  ["M9", 306.560, 60.000],
  ["M9", 306.560, 120.000],
  ["M9", 306.560, 126.000],
  ["M9", 306.560, 132.000],
  ["M9", 306.560, 192.000],
  ["M9", 306.560, 198.000],
  ["M9", 306.560, 204.000],
  ["M9", 349.760, 12.000],
  ["M9", 349.760, 18.000],
  ["M9", 349.760, 24.000],
  ["M9", 338.960, 12.000],
  ["M9", 338.960, 18.000],
  ["M9", 338.960, 24.000],
  ["M9", 349.760, 84.000],
  ["M9", 349.760, 90.000],
  ["M9", 349.760, 96.000],
  ["M9", 338.960, 84.000],
  ["M9", 338.960, 90.000],
  ["M9", 338.960, 96.000],
  ["M9", 349.760, 156.000],
  ["M9", 349.760, 162.000],
  ["M9", 349.760, 168.000],
  ["M9", 338.960, 156.000],
  ["M9", 338.960, 162.000],
  ["M9", 338.960, 168.000],
  ["M9", 382.160, 48.000],
  ["M9", 382.160, 54.000],
  ["M9", 382.160, 60.000],
  ["M9", 371.360, 48.000],
  ["M9", 371.360, 54.000],
  ["M9", 371.360, 60.000],
  ["M9", 382.160, 120.000],
  ["M9", 382.160, 126.000],
  ["M9", 382.160, 132.000],
  ["M9", 371.360, 120.000],
  ["M9", 371.360, 126.000],
  ["M9", 371.360, 132.000],
  ["M9", 382.160, 192.000],
  ["M9", 382.160, 198.000],
  ["M9", 382.160, 204.000],
  ["M9", 371.360, 192.000],
  ["M9", 371.360, 198.000],
  ["M9", 371.360, 204.000],
  ["M9", 414.560, 12.000],
  ["M9", 414.560, 18.000],
  ["M9", 414.560, 24.000],
  ["M9", 414.560, 84.000],
  ["M9", 414.560, 90.000],
  ["M9", 414.560, 96.000],
  ["M9", 414.560, 156.000],
  ["M9", 414.560, 162.000],
  ["M9", 414.560, 168.000],
  ["M9", 457.760, 48.000],
  ["M9", 457.760, 54.000],
  ["M9", 457.760, 60.000],
  ["M9", 446.960, 48.000],
  ["M9", 446.960, 54.000],
  ["M9", 446.960, 60.000],
  ["M9", 457.760, 120.000],
  ["M9", 457.760, 126.000],
  ["M9", 457.760, 132.000],
  ["M9", 446.960, 120.000],
  ["M9", 446.960, 126.000],
  ["M9", 446.960, 132.000],
  ["M9", 457.760, 192.000],
  ["M9", 457.760, 198.000],
  ["M9", 457.760, 204.000],
  ["M9", 446.960, 192.000],
  ["M9", 446.960, 198.000],
  ["M9", 446.960, 204.000],
  ["M9", 490.160, 12.000],
  ["M9", 490.160, 18.000],
  ["M9", 490.160, 24.000],
  ["M9", 479.360, 12.000],
  ["M9", 479.360, 18.000],
  ["M9", 479.360, 24.000],
  ["M9", 490.160, 84.000],
  ["M9", 490.160, 90.000],
  ["M9", 490.160, 96.000],
  ["M9", 479.360, 84.000],
  ["M9", 479.360, 90.000],
  ["M9", 479.360, 96.000],
  ["M9", 490.160, 156.000],
  ["M9", 490.160, 162.000],
  ["M9", 490.160, 168.000],
  ["M9", 479.360, 156.000],
  ["M9", 479.360, 162.000],
  ["M9", 479.360, 168.000],
  ["M9", 522.560, 48.000],
  ["M9", 522.560, 54.000],
  ["M9", 522.560, 60.000],
  ["M9", 522.560, 120.000],
  ["M9", 522.560, 126.000],
  ["M9", 522.560, 132.000],
  ["M9", 522.560, 192.000],
  ["M9", 522.560, 198.000],
  ["M9", 522.560, 204.000],
  ["M9", 565.760, 12.000],
  ["M9", 565.760, 18.000],
  ["M9", 565.760, 24.000],
  ["M9", 554.960, 12.000],
  ["M9", 554.960, 18.000],
  ["M9", 554.960, 24.000],
  ["M9", 565.760, 84.000],
  ["M9", 565.760, 90.000],
  ["M9", 565.760, 96.000],
  ["M9", 554.960, 84.000],
  ["M9", 554.960, 90.000],
  ["M9", 554.960, 96.000],
  ["M9", 565.760, 156.000],
  ["M9", 565.760, 162.000],
  ["M9", 565.760, 168.000],
  ["M9", 554.960, 156.000],
  ["M9", 554.960, 162.000],
  ["M9", 554.960, 168.000],
]
sources.VDDA = [["M8", 1.000, 178.496]]
sources.VSSA = [["M8", 1.000, 202.496]]
