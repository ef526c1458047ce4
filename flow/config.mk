export DESIGN_NAME = ixia_sfp
export DESIGN_NICKNAME = ixia_sfp
export PLATFORM = sky130hd

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HOOKS = $(PROJECT_DIR)/flow
export VIEWS = $(WORK_HOME)/views

NUM_SLOPES ?= 8
export NUM_SLOPES
export NUM_CORES ?= 8
export OPENROAD_EXE ?= $(shell command -v openroad)
export OPENSTA_EXE ?= $(shell command -v sta)
export YOSYS_EXE ?= $(shell command -v yosys)

# libraries
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS)/$(SRAM).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# the SRAM has a typical view only, so it stands in both corners
override export LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)
export VERILOG_TOP_PARAMS = NUM_SLOPES $(NUM_SLOPES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 12500

# floorplan
export SRAM_MASTER = $(SRAM)
export SRAM_GAP = 60
export SRAM_END_MARGIN = 40
# strips to the north and south edges wide enough for one VDD and one VSS
# strap of the chip's met5 grid, which their met4 straps need
export SRAM_EDGE_MARGIN = 48
export SRAM_KEEPOUT = 4
export TARGET_UTILIZATION = 48
export DIE_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(HOOKS)/floorplan.tcl
export FOOTPRINT_TCL = $(HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export TAPCELL_TCL = $(HOOKS)/tapcell.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export MAX_ROUTING_LAYER = met4
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export TIE_SEPARATION = 20

# the floorplan's own timing repair only meets unbuffered reset and scan
# fanout, and the timing-driven placer strips the synthesis buffers anyway
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/detail_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HOOKS)/pre_cts.tcl
# CLOCK_TRUNK = 1 lays the trunk of the plan along the channel; it is off,
# since its taps' trees came out unbalanced (runs/clock.rst)
export CLOCK_TRUNK ?= 0
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/post_global_route.tcl
