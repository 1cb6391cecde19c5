include = "signoff/louvar_pg.limits.toml"
design = "designs/louvar_pg.json"

[files]
synth = "build/louvar_pg/synth/synth.v"
def = "build/louvar_pg/7_final.def"
gds = "build/louvar_pg/7_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/sram/fakeram_256x128.v"]

# Macros of the top, which the bench around the partition needs
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/sram/fakeregfile_128x64.v"]

[[macro]]
name = "louvar_pll"
lef = "macros/louvar_pll/louvar_pll.lef"
lib = { slow = "macros/louvar_pll/louvar_pll_ss.lib", typical = "macros/louvar_pll/louvar_pll_tt.lib", fast = "macros/louvar_pll/louvar_pll_ff.lib" }
model = ["macros/louvar_pll/louvar_pll_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/louvar_pg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/louvar_pg.sdc"]

# Port budgets, derived from the top's floorplan

[[timing.port]]
name = ["in_valid", "in_sop", "in_eop", "in_data", "in_credit", "in_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["gnt_valid", "gnt_port", "req_vector"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["dep_valid", "dep_data"]
modes = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["cfg_voq_limit", "evt_drop", "rst", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow; the RTL only declares the ports"
