# ORFS settings shared by scc_partition and scc_top
# a level's config.mk sets DESIGN_NAME and its own files, then includes this file

export REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export COMMON_DIR = $(REPO_ROOT)/flow/common
export KIT_DIR = $(REPO_ROOT)/flow/kit

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export NUM_CORES ?= 6

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(REPO_ROOT)/rtl/*.sv))
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SDC_FILE = $(REPO_ROOT)/constraints/$(DESIGN_NAME).sdc
export FLOW_SDC = $(SDC_FILE)

# the first Vt gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# corners
# synthesis maps at the slow corner, and the later stages repair setup at slow and hold at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(KIT_DIR)/rc.tcl

# floorplan
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_ENABLE = scan_en
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_DETACHED_MASTERS = fakeregfile_*
export CTS_BUF_LIST = $(shell grep -E '^BUFx(4|8|12f|16f)_' $(KIT_DIR)/clock_cells.txt)
export CTS_BUF_DISTANCE = 60

# global route
# repair leaves 15% of the slew limit spare, since extraction read a few nets 4% slower than the estimate
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/pre_global_route.tcl
export SLEW_MARGIN = 15

# finishing
export GDS_ALLOW_EMPTY = fake.*
