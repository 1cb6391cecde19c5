# Louvar-SCH port group partition: the specification's limits
kind = "block"
kit = "asap7"
# Size ceiling: twice the specification's estimate of 25,000 cells for a port group,
# because synthesis settings alone move the count by half
cells = 50000

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_test"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

[limits]
# Static drop: 0.5% of the 3% per core rail inside the partition
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

# Outline fixed at RTL freeze: 115 x 146.88 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16891.2
