# Aligner partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_128x64 = 2.0

# Outline at the specification's 54% utilization (bounding box), with room for a
# scorer that prices the deletion against the passes that hold the deleted base
[[goal]]
figure = "die_area_um2"
max = 31000
