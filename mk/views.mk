# hand-off views of both levels, written from each level's final database into VIEWS_OUT/LEVEL
# needs mk/flow.mk and mk/flow_top.mk for the work folders
VIEWS_OUT ?= build/views
VIEWS_CPU_LIST ?= $(CPU_LIST)
VIEWS_NUM_CORES ?= $(NUM_CORES)
VIEWS_DIR = $(abspath $(VIEWS_OUT))
VIEWS_CORNERS = slow fast typical
VIEWS_MODES = func shift

# final databases
# the partition's is its ECO's, and the top's is its threshold ECO's
VIEWS_TOP_WORK ?= $(TOP_WORK)
VIEWS_RESULTS_scc_partition = $(PARTITION_WORK)/results/asap7/scc_partition/eco
VIEWS_RESULTS_scc_top = $(VIEWS_TOP_WORK)/results/asap7/scc_top/eco_vt

# the top reads the partition through the views written here, so both levels come from one partition
VIEWS_ARGS_scc_partition = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	VIEW_INPUT_TRANSITION_PS=$(PARTITION_INPUT_TRANSITION_PS)
VIEWS_ARGS_scc_top = PARTITION_VIEWS=$(VIEWS_DIR)/scc_partition \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(VIEWS_DIR)/scc_partition/scc_partition_typical.lib'

VIEWS_FLOW = TMPDIR=/tmp taskset -c $(VIEWS_CPU_LIST) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(VIEWS_NUM_CORES) WORK_HOME=$(VIEWS_DIR)/work

.PHONY: views views-scc_partition views-scc_top

views: views-scc_partition views-scc_top

# GDS and netlist as the flow wrote them, the netlist without fill and tap cells
# each corner in a session of its own, since with several corners loaded every timing model gets the
# slow corner's clock-to-output, and from constraints less set_driving_cell, which write_timing_model
# would count into every arc
# one SDC per mode, resolved on the extractions of all corners
define views_level
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/work
	cp $(VIEWS_RESULTS_$(1))/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(VIEWS_RESULTS_$(1))/6_final.v $(VIEWS_DIR)/$(1)/$(1).v
	grep -v '^ *set_driving_cell' constraints/$(1).sdc > $(VIEWS_DIR)/work/$(1)_view.sdc
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk $(VIEWS_ARGS_$(1)) run CORNERS=$$corner \
			RUN_LOG_NAME_STEM=views_$$corner RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl VIEWS_DIR=$(VIEWS_DIR)/$(1) \
			VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEWS_SDC=$(VIEWS_DIR)/work/$(1)_view.sdc > /dev/null \
			|| { tail -20 $(VIEWS_DIR)/work/logs/asap7/$(1)/base/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEWS_MODES); do \
		$(VIEWS_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk $(VIEWS_ARGS_$(1)) run CORNERS='$(VIEWS_CORNERS)' \
			RUN_LOG_NAME_STEM=views_$$mode RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl VIEWS_DIR=$(VIEWS_DIR)/$(1) \
			VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEWS_MODE=$$mode VIEWS_MODE_SDC=$(CURDIR)/constraints/$(1)_$$mode.sdc \
			> /dev/null || { tail -20 $(VIEWS_DIR)/work/logs/asap7/$(1)/base/views_$$mode.log; exit 1; }; \
	done
	grep -h '^views:' $(VIEWS_DIR)/work/logs/asap7/$(1)/base/views_*.log
	ls -l $(VIEWS_DIR)/$(1)
endef

views-scc_partition:
	$(call views_level,scc_partition)

views-scc_top: views-scc_partition
	$(call views_level,scc_top)
