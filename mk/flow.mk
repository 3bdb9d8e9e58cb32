# implementation flow: kit setup and the partition, run through ORFS
FLOW_HOME ?= /opt/orfs/flow
CPU_LIST ?= 0-5
NUM_CORES ?= 6

KIT_DONT_USE = $(shell grep -v '^\#' flow/kit/dont_use.txt)
ORFS = TMPDIR=/tmp taskset -c $(CPU_LIST) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(KIT_DONT_USE)"

PARTITION_WORK = $(CURDIR)/build/scc_partition
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/scc_partition/base
PARTITION_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/scc_partition/config.mk WORK_HOME=$(PARTITION_WORK)

.PHONY: kit partition partition-synth partition-floorplan partition-place partition-cts partition-route partition-report partition-check

# stage targets run again only when the content of their inputs changes (mk/stamp.sh)
STAMP = bash mk/stamp.sh
KIT_FILES = flow/kit/dont_use.txt flow/kit/clock_cells.txt flow/kit/rc.tcl flow/kit/margins.tcl
RTL_FILES = $(sort $(wildcard rtl/*.sv))

# kit setup
# the cell lists are committed, so their stamp stays in build/kit with the log
REGISTER_FILE_LIB = build/kit/fakeregfile_128x64.lib
REGISTER_FILE_SOURCE = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
kit:
	@mkdir -p build/kit
	@$(STAMP) check build/kit/cells.log flow/kit/cells.tcl || { \
		openroad -no_init -no_splash -exit flow/kit/cells.tcl > build/kit/cells.log 2>&1 && \
		$(STAMP) save build/kit/cells.log; }
	@$(STAMP) check $(REGISTER_FILE_LIB) flow/kit/register_file_lib.py $(REGISTER_FILE_SOURCE) || { \
		python3 flow/kit/register_file_lib.py $(REGISTER_FILE_SOURCE) $(REGISTER_FILE_LIB) && \
		$(STAMP) save $(REGISTER_FILE_LIB); }

# partition
# each stage target starts again from the database that the stage before saved
PARTITION_SETUP = flow/scc_partition/config.mk flow/common/common.mk $(KIT_FILES)

partition:
	@$(MAKE) --no-print-directory partition-synth partition-floorplan partition-place

partition-synth: kit
	@$(STAMP) check $(PARTITION_RESULTS)/1_synth.odb $(RTL_FILES) constraints/scc_partition.sdc $(PARTITION_SETUP) || { \
		$(PARTITION_FLOW) clean_synth synth && \
		$(STAMP) save $(PARTITION_RESULTS)/1_synth.odb; }

partition-floorplan: kit
	@$(STAMP) check $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_RESULTS)/1_synth.odb $(PARTITION_RESULTS)/1_synth.sdc \
		flow/scc_partition/floorplan.tcl flow/common/scan_swap.tcl flow/common/scan_util.tcl flow/common/pdn.tcl $(PARTITION_SETUP) || { \
		$(PARTITION_FLOW) do-floorplan && \
		$(STAMP) save $(PARTITION_RESULTS)/2_floorplan.odb; }

partition-place: kit
	@$(STAMP) check $(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_RESULTS)/2_floorplan.sdc \
		flow/scc_partition/pins.tcl flow/common/scan_stitch.tcl flow/common/scan_util.tcl flow/common/place_repair.tcl $(PARTITION_SETUP) || { \
		$(PARTITION_FLOW) do-place && \
		$(STAMP) save $(PARTITION_RESULTS)/3_place.odb; }

partition-cts: kit
	@$(STAMP) check $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/3_place.sdc \
		flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/clock_tree.tcl flow/common/port_registers.tcl flow/common/late_port_registers.tcl $(PARTITION_SETUP) || { \
		$(PARTITION_FLOW) do-cts && \
		$(STAMP) save $(PARTITION_RESULTS)/4_cts.odb; }

partition-report:
	@$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placement.tcl \
		REPORT_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=report_3_3_place_gp
	@$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placement.tcl \
		REPORT_ODB=3_5_place_dp.odb RUN_LOG_NAME_STEM=report_3_5_place_dp

# CHECK_ODB may name another database, such as a damaged copy, to see the check fail
CHECK_ODB ?= $(PARTITION_RESULTS)/3_place.odb
partition-check:
	@$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_floorplan.tcl \
		CHECK_ODB=$(abspath $(CHECK_ODB)) RUN_LOG_NAME_STEM=check_floorplan

# routing and the final database, from the clock tree on
partition-route: kit
	@$(STAMP) check $(PARTITION_RESULTS)/6_final.gds $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_RESULTS)/4_cts.sdc \
		flow/common/pre_global_route.tcl $(PARTITION_SETUP) || { \
		$(PARTITION_FLOW) do-route do-finish do-gds && \
		$(STAMP) save $(PARTITION_RESULTS)/6_final.gds; }

# layer RC table, refitted by hand from a routed database and not part of the kit target
RC_FIT_ODB ?= $(PARTITION_RESULTS)/6_final.odb
RC_FIT_LOG ?= build/kit/rc_fit.log
.PHONY: rc-fit
rc-fit:
	@mkdir -p $(dir $(RC_FIT_LOG))
	@RC_FIT_ODB=$(RC_FIT_ODB) RC_FIT_TABLE=flow/kit/rc.tcl TMPDIR=/tmp taskset -c $(CPU_LIST) \
		openroad -no_init -no_splash -threads 1 -exit flow/kit/rc_fit.tcl > $(RC_FIT_LOG) 2>&1; status=$$?; \
	grep -v '^\[INFO' $(RC_FIT_LOG); exit $$status

# the top's own table, fitted on the top's final database: the top's routed wire extracts 12% and
# 29% above the partition's table on M4 and M6, which cost the stage margin of releases 1.4 and 1.5
RC_FIT_TOP_ODB ?= build/scc_top/results/asap7/scc_top/eco_vt/6_final.odb
RC_FIT_TOP_LOG ?= build/kit/rc_fit_top.log
.PHONY: rc-fit-top
rc-fit-top:
	@mkdir -p $(dir $(RC_FIT_TOP_LOG))
	@RC_FIT_ODB=$(RC_FIT_TOP_ODB) RC_FIT_TABLE=flow/kit/rc.tcl RC_FIT_OUTPUT=flow/kit/rc_top.tcl TMPDIR=/tmp \
		taskset -c $(CPU_LIST) openroad -no_init -no_splash -threads 1 -exit flow/kit/rc_fit.tcl > $(RC_FIT_TOP_LOG) 2>&1; \
	status=$$?; grep -v '^\[INFO' $(RC_FIT_TOP_LOG); exit $$status

# ECO on the routed partition: slew, capacitance and fanout repaired against its extraction,
# written as the fill stage of the flow variant eco, whose final report and GDS follow
PARTITION_ECO = $(PARTITION_WORK)/results/asap7/scc_partition/eco
PARTITION_ECO_SETTINGS = ECO_SLEW_MARGIN=10 ECO_REROUTE_ALL=1
partition-eco: kit
	mkdir -p $(PARTITION_ECO)
	@$(STAMP) check $(PARTITION_ECO)/6_final.gds $(PARTITION_ECO_SETTINGS) $(PARTITION_RESULTS)/6_final.odb \
		$(PARTITION_RESULTS)/6_final.spef $(PARTITION_RESULTS)/6_final.sdc flow/common/eco.tcl $(PARTITION_SETUP) || { \
		$(PARTITION_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco \
			ECO_INPUT_ODB=$(PARTITION_RESULTS)/6_final.odb ECO_INPUT_SPEF=$(PARTITION_RESULTS)/6_final.spef \
			ECO_INPUT_SDC=$(PARTITION_RESULTS)/6_final.sdc $(PARTITION_ECO_SETTINGS) && \
		$(PARTITION_FLOW) FLOW_VARIANT=eco do-6_report do-gds && \
		$(STAMP) save $(PARTITION_ECO)/6_final.gds; }
