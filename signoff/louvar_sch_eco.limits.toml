# Louvar-SCH plane top after a functional ECO: the specification's limits, as for the top
kind = "block"
kit = "asap7"
# Size ceiling: twice the specification's estimate of 18,000 cells of the top's own logic,
# because synthesis settings alone move the count by half
cells = 36000

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_ref"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_test"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

# Ingress link layers
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Egress link layers
[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

# AXI4-Lite, on the divided clock
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Scan shift, from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
# Static drop: 2.5% of the 3% per core rail at this level, VDDA included
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.louvar_pll = 8.0

# Throughput of the plane at line rate
[[goal]]
figure = "bench_plane_gbps"
min = 435.0

# Latency without contention, last ingress word to first egress word
[[goal]]
figure = "bench_latency_cycles"
max = 38

# Outline fixed at RTL freeze: 576 x 230 um
[[goal]]
figure = "die_area_um2"
max = 132480
