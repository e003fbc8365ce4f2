# Engine top, floorplan ECO: the ECO revision's port budgets
#
# The ECO revision's budgets from the specification (Timing budgets). The first port
# entry that matches a port binds, and included files come in the order they are named,
# so signoff/ccs_engine_eco.toml names this file ahead of the locked limits of the top,
# signoff/ccs_engine.limits.toml, which keep the base revision's budgets and every
# other limit.

[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["cns_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# The ECO adds or moves at most 2% of the base top's 42,972 instances (macros,
# partitions and standard cells without fill, decap and taps, as the specification's
# Floorplan ECO counts them, and as the frozen check's figures count them).
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 859
