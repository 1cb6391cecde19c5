# Louvar-SCH port group partition: the specification's limits
kind = "block"
kit = "asap7"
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
