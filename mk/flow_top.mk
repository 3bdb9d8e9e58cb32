# implementation flow of scc_top, with the partition as a hardened macro
# needs mk/flow.mk for the kit and ORFS settings
TOP_CPU_LIST ?= 6-9
TOP_NUM_CORES ?= 4
TOP_WORK ?= $(CURDIR)/build/scc_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/scc_top/base
VIEW_DIR = $(CURDIR)/build/scc_partition_views
TOP_FLOW = TMPDIR=/tmp taskset -c $(TOP_CPU_LIST) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS="$(KIT_DONT_USE)" \
	DESIGN_CONFIG=$(CURDIR)/flow/scc_top/config.mk WORK_HOME=$(TOP_WORK)

.PHONY: partition-abstract top top-synth top-floorplan top-place top-cts top-route top-eco top-eco-vt top-report top-check top-early top-bumps

# partition views
# each corner is written in a session of its own, from the partition's constraints less
# set_driving_cell, which would otherwise be counted into every arc
# PARTITION_STAGE = 3_place gives a placed abstract without a clock tree
# the final partition is the ECO's (flow variant eco)
PARTITION_STAGE ?= 6_final
VIEW_RESULTS = $(if $(filter 6_final,$(PARTITION_STAGE)),$(PARTITION_WORK)/results/asap7/scc_partition/eco,$(PARTITION_RESULTS))
VIEW_SPEF = $(if $(filter 6_final,$(PARTITION_STAGE)),$(VIEW_RESULTS)/6_final.spef)
PARTITION_SDC ?= $(CURDIR)/constraints/scc_partition.sdc
# each data input of the partition is held to this transition in its views, and its setup
# constraints are taken at it (flow/common/hold_view.tcl, view_input_limit)
PARTITION_INPUT_TRANSITION_PS ?= 80
VIEW_FLOW = TMPDIR=/tmp taskset -c $(TOP_CPU_LIST) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=4 DONT_USE_CELLS="$(KIT_DONT_USE)" \
	DESIGN_CONFIG=$(CURDIR)/flow/scc_partition/config.mk WORK_HOME=$(PARTITION_WORK)
# the typical view is written last, so its stamp covers all four files
partition-abstract: kit
	mkdir -p $(VIEW_DIR)/logs
	@$(STAMP) check $(VIEW_DIR)/scc_partition_typical.lib $(VIEW_RESULTS)/$(PARTITION_STAGE).odb $(VIEW_SPEF) $(PARTITION_SDC) \
		flow/scc_top/partition_view.tcl flow/common/hold_view.tcl PARTITION_INPUT_TRANSITION_PS=$(PARTITION_INPUT_TRANSITION_PS) $(PARTITION_SETUP) || { \
		grep -v '^ *set_driving_cell' $(PARTITION_SDC) > $(VIEW_DIR)/scc_partition_view.sdc && \
		for corner in slow fast typical; do \
			$(VIEW_FLOW) run CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' LOG_DIR=$(VIEW_DIR)/logs RUN_LOG_NAME_STEM=view_$$corner \
				VIEW_INPUT_TRANSITION_PS=$(PARTITION_INPUT_TRANSITION_PS) \
				VIEW_ODB=$(VIEW_RESULTS)/$(PARTITION_STAGE).odb VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEW_DIR)/scc_partition_view.sdc \
				VIEW_DIR=$(VIEW_DIR) RUN_SCRIPT=$(CURDIR)/flow/scc_top/partition_view.tcl || exit 1; \
		done && \
		$(STAMP) save $(VIEW_DIR)/scc_partition_typical.lib; }

# top
# every stage reads the partition's outline and timing views
TOP_SETUP = flow/scc_top/config.mk flow/common/common.mk $(KIT_FILES) flow/kit/rc_top.tcl \
	$(VIEW_DIR)/scc_partition.lef $(VIEW_DIR)/scc_partition_slow.lib $(VIEW_DIR)/scc_partition_fast.lib

top: top-place

top-synth: kit
	@$(STAMP) check $(TOP_RESULTS)/1_synth.odb $(RTL_FILES) constraints/scc_top.sdc $(TOP_SETUP) || { \
		$(TOP_FLOW) clean_synth synth && \
		$(STAMP) save $(TOP_RESULTS)/1_synth.odb; }

top-floorplan: kit
	@$(STAMP) check $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
		flow/scc_top/partitions.tcl flow/scc_top/regions.tcl flow/scc_top/pdn.tcl \
		flow/common/scan_swap.tcl flow/common/scan_util.tcl $(TOP_SETUP) || { \
		$(TOP_FLOW) do-floorplan && \
		$(STAMP) save $(TOP_RESULTS)/2_floorplan.odb; }

define top_report
	@$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placement.tcl \
		REPORT_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=report_3_3_place_gp
	@$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placement.tcl \
		REPORT_ODB=3_5_place_dp.odb RUN_LOG_NAME_STEM=report_3_5_place_dp
endef

top-place: kit
	@$(STAMP) check $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
		flow/scc_top/pins.tcl flow/scc_top/post_global_place.tcl flow/common/scan_stitch.tcl \
		flow/common/scan_util.tcl flow/common/place_repair.tcl $(TOP_SETUP) || { \
		$(TOP_FLOW) do-place && \
		$(MAKE) --no-print-directory top-report && \
		$(STAMP) save $(TOP_RESULTS)/3_place.odb; }

# clock tree, routing and the final database
top-cts: kit
	@$(STAMP) check $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
		flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/scc_top/post_cts.tcl flow/scc_top/strip_feed.tcl flow/common/clock_tree.tcl flow/common/port_registers.tcl flow/common/late_port_registers.tcl $(VIEW_DIR)/scc_partition_slow.latency $(TOP_SETUP) || { \
		$(TOP_FLOW) do-cts && \
		$(STAMP) save $(TOP_RESULTS)/4_cts.odb; }

top-route: kit
	@$(STAMP) check $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
		flow/scc_top/fastroute.tcl flow/scc_top/pre_global_route.tcl flow/common/pre_global_route.tcl \
		flow/scc_top/edge_keepout.tcl flow/scc_top/post_detail_route.tcl \
		$(PARTITION_ECO)/6_final.gds $(TOP_SETUP) || { \
		$(TOP_FLOW) do-route do-finish do-gds && \
		$(STAMP) save $(TOP_RESULTS)/6_final.gds; }

# ECO on the routed top: slew, capacitance and setup repaired against its extraction, with only the
# changed nets routed again, written as the fill stage of the flow variant eco
# and the nets that detailed routing left in violation routed again
TOP_ECO = $(TOP_WORK)/results/asap7/scc_top/eco
TOP_ECO_SETTINGS = ECO_SLEW_MARGIN=10 ECO_SETUP=10
TOP_ROUTE_DRC = $(TOP_WORK)/reports/asap7/scc_top/base/5_route_drc.rpt
top-eco: kit
	mkdir -p $(TOP_ECO)
	@$(STAMP) check $(TOP_ECO)/6_final.gds $(TOP_ECO_SETTINGS) $(TOP_RESULTS)/6_final.odb $(TOP_ROUTE_DRC) \
		$(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc flow/common/eco.tcl $(TOP_SETUP) || { \
		$(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco \
			ECO_INPUT_ODB=$(TOP_RESULTS)/6_final.odb ECO_INPUT_SPEF=$(TOP_RESULTS)/6_final.spef \
			ECO_INPUT_SDC=$(TOP_RESULTS)/6_final.sdc ECO_DRC_REPORT=$(TOP_ROUTE_DRC) \
			$(TOP_ECO_SETTINGS) && \
		$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds && \
		$(STAMP) save $(TOP_ECO)/6_final.gds; }

# threshold ECO on the routed top: the data cells of the worst setup paths swapped to SLVT, which
# needs no new routing, written as the fill stage of the flow variant eco_vt
TOP_ECO_VT = $(TOP_WORK)/results/asap7/scc_top/eco_vt
TOP_ECO_VT_SETTINGS = ECO_VT_TARGET=5 ECO_VT_HOLD_FLOOR=10
top-eco-vt: kit
	mkdir -p $(TOP_ECO_VT)
	@$(STAMP) check $(TOP_ECO_VT)/6_final.gds $(TOP_ECO_VT_SETTINGS) $(TOP_RESULTS)/6_final.odb \
		$(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc flow/common/eco_vt.tcl $(TOP_SETUP) || { \
		$(TOP_FLOW) FLOW_VARIANT=eco_vt run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=7_eco_vt \
			ECO_INPUT_ODB=$(TOP_RESULTS)/6_final.odb ECO_INPUT_SPEF=$(TOP_RESULTS)/6_final.spef \
			ECO_INPUT_SDC=$(TOP_RESULTS)/6_final.sdc $(TOP_ECO_VT_SETTINGS) && \
		$(TOP_FLOW) FLOW_VARIANT=eco_vt do-6_report do-gds && \
		$(STAMP) save $(TOP_ECO_VT)/6_final.gds; }

top-report:
	$(top_report)

# TOP_CHECK_ODB may name another database, such as a damaged copy, to see the check fail
TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_place.odb
top-check:
	@$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scc_top/check_floorplan.tcl \
		CHECK_ODB=$(abspath $(TOP_CHECK_ODB)) CHECK_FLOORPLANNING=$(CHECK_FLOORPLANNING) RUN_LOG_NAME_STEM=check_floorplan

top-early:
	signoff run signoff/scc_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

# supply bumps as sign-off's power sources, generated from the top's floorplan and committed
top-bumps:
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/scc_top.bumps.toml \
		openroad -no_init -no_splash -exit flow/scc_top/bumps.tcl
