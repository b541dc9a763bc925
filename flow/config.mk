export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = apricot
export DESIGN_NICKNAME = apricot
export PLATFORM = asap7

# every stage
# The macro has only a typical view, so it stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export APRICOT_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# synthesis
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang

# Rows per half of each matrix staging buffer. Depth 3 comes nearest the
# planned 48,000 cells (27,423, 32,927 and 38,902 cells at depths 1 to 3).
export STAGE_DEPTH ?= 3
export VERILOG_TOP_PARAMS = STAGE_DEPTH $(STAGE_DEPTH)

# The first flavour named gives the flops, ties, taps and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow
# carry chains at this clock, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export POST_SYNTH_TCL = $(FLOW_DIR)/registers.tcl

# floorplan
# Sized from the depth 3 netlist as it enters placement: 5,500.2 um2 of
# standard cells (4,999.8 from synthesis and 499.9 for 6,858 flops made
# scan flops, 0.5 from the floorplan stage's sizing) and eight macros of
# 16.72 x 84 um (11,235.8 um2), 16,736.0 um2 in all. At 46% the core needs
# 36,383 um2, or 155.7 x 233.6 um at 1.5 to 1. It is 576 rows (155.52 um)
# by 233.28 um, 46.1%. Margins of 3.24 and 2.16 um keep the die at 1.5 to
# 1 too. The macro row (4 x 51.44 um) ends 27.5 um short of the east edge.
export DIE_AREA = 0 0 239.76 159.84
export CORE_AREA = 3.24 2.16 236.52 157.68

export FOOTPRINT_TCL = $(FLOW_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/floorplan.tcl

# Rows stop 2 um short of each macro, which leaves rows of 13.9 um in the
# bank channels. The end caps are tap cells on this kit, so each channel
# row is tapped at both ends.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# Repair aims 20% under the slew limit: in route-02, detailed routing
# lengthened nets that repair had judged on global-route parasitics, and
# 297 pins ended over the limit at the slow corner (worst 494 ps against
# 320 ps).
export SLEW_MARGIN = 20

# clock tree
# Clock wires go on M5 to M7, whose resistance is the one the tree was
# estimated with (setup.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export MIN_CLK_ROUTING_LAYER = M5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
