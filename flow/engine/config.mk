# ccs_engine synthesis in OpenROAD-flow-scripts, with ccs_aligner as a hardened block
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ccs_engine
export DESIGN_NICKNAME = ccs_engine
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT)/,$(shell python3 $(PROJECT)/scripts/design_files.py $(PROJECT)/design.json))
export SDC_FILE = $(PROJECT)/constraints/ccs_engine.func.sdc
# ABC maps for core_clk, which clocks all but the result FIFO's read side and its register slice.
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Memories and the hardened partition
# The partition's own wrappers are read with the rest of the RTL, so its subread-buffer
# memory must be known here too, although the partition itself is a black box.
export SYNTH_BLACKBOXES = ccs_aligner
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/engine/synth_canonicalize.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Mapping
# The RTL's packages and typed ports need the slang frontend.
export SYNTH_HDL_FRONTEND = slang
# The stock adder map (FAx1, HAxp5) is slow at this size, so adders are left to ABC.
# Flops are mapped at the slow corner in LVT, which also sets the clock tree's Vt.
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
# Every module keeps its hierarchy. Sizing modules by cost fails on the black box, which
# has no cost.
export SYNTH_MINIMUM_KEEP_SIZE :=
