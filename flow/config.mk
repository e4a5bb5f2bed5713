# kilgore_rfo ORFS settings

export DESIGN_NAME = kilgore_rfo
export DESIGN_NICKNAME = kilgore_rfo
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/kilgore_rfo_flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Libraries: map at the slow corner, LVT first, SLVT where timing needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Macros
MACROS = fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Timing corners, with the macros' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) and yosys's own ABC pass both give slow
# logic at 800 MHz, so adders go through the ABC speed script like the rest.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Keep the units and collars as modules, so their cells carry the unit's name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export SKIP_REPORT_METRICS = 1
# Keep each RTL register as one register of the netlist, under its own name.
# The memory pass otherwise widens arrays (request[0..7] became
# request[0..1] of four words each) and twin registers are merged, so the
# RTL comparison could not pair them.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_registers.tcl

# Clock tree and later stages
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
