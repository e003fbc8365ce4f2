# Engine top, base revision: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "res_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cns_*"]
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.292]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 4.0

[[goal]]
figure = "bench_round_cycles"
max = 2750

# L outline from the partitions at the specification's 54% utilization and
# channels of at most 12 um (bounding box), for partitions of up to 31,000 um2
[[goal]]
figure = "die_area_um2"
max = 208000
