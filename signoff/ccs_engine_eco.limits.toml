# Engine top, floorplan ECO: the ECO revision's port budgets, then the locked limits
#
# The first port entry that matches a port binds, so the ECO revision's budgets from the
# specification (Timing budgets) stand here ahead of the base revision's, which the
# locked file keeps. Every other limit is the locked file's.
include = "signoff/ccs_engine.limits.toml"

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
