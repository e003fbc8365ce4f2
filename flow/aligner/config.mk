# ccs_aligner synthesis in OpenROAD-flow-scripts
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ccs_aligner
export DESIGN_NICKNAME = ccs_aligner
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT)/,$(shell python3 $(PROJECT)/scripts/design_files.py $(PROJECT)/designs/ccs_aligner.json))
export SDC_FILE = $(PROJECT)/constraints/ccs_aligner.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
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
