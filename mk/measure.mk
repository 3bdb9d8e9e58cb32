# the project's own measurements of the targets that the sign-off command does not judge
# MEASURE_LEVEL picks the level, and every database, SPEF and netlist can be named on the command line
MEASURE_CPU_LIST ?= 13-14
MEASURE_LEVEL ?= scc_partition
MEASURE_RESULTS ?= build/$(MEASURE_LEVEL)/results/asap7/$(MEASURE_LEVEL)/base
MEASURE_OUT ?= build/measure/$(MEASURE_LEVEL)
MEASURE_PLACE_ODB ?= $(MEASURE_RESULTS)/3_place.odb
MEASURE_CTS_ODB ?= $(MEASURE_RESULTS)/4_cts.odb
MEASURE_GRT_ODB ?= $(MEASURE_RESULTS)/5_1_grt.odb
# the partition's final database is its ECO's (flow variant eco)
# the final databases are the partition's ECO and the top's threshold ECO
MEASURE_FINAL_RESULTS ?= $(if $(filter scc_partition,$(MEASURE_LEVEL)),build/scc_partition/results/asap7/scc_partition/eco,build/scc_top/results/asap7/scc_top/eco_vt)
MEASURE_FINAL_ODB ?= $(MEASURE_FINAL_RESULTS)/6_final.odb
MEASURE_SPEF ?= $(MEASURE_FINAL_RESULTS)/6_final.spef
MEASURE_SDC ?= constraints/$(MEASURE_LEVEL)_func.sdc
MEASURE_RC ?= $(if $(filter scc_top,$(MEASURE_LEVEL)),flow/kit/rc_top.tcl,flow/kit/rc.tcl)

# the top reads each partition as its timing view
MEASURE_VIEWS ?= build/scc_partition_views
ifeq ($(MEASURE_LEVEL),scc_top)
export MEASURE_LIBS_SLOW = $(MEASURE_VIEWS)/scc_partition_slow.lib
export MEASURE_LIBS_FAST = $(MEASURE_VIEWS)/scc_partition_fast.lib
endif

# limits of the specification
UTILIZATION_TARGET_scc_partition = 54
UTILIZATION_TOLERANCE = 3
SLVT_LIMIT = 35
RC_PATHS = 500
RC_MEAN_LIMIT = 5
RC_MAX_LIMIT = 10
STAGE_MARGIN_PS = 20
STAGE_JUDGED ?= grt
LATENCY_LIMIT = 9

# flat timing of the top with every partition as its routed netlist
FLAT_TOP_NETLIST ?= build/scc_top/results/asap7/scc_top/eco_vt/6_final.v
FLAT_TOP_SPEF ?= build/scc_top/results/asap7/scc_top/eco_vt/6_final.spef
FLAT_PARTITION_NETLIST ?= build/scc_partition/results/asap7/scc_partition/eco/6_final.v
FLAT_PARTITION_SPEF ?= build/scc_partition/results/asap7/scc_partition/eco/6_final.spef
FLAT_OUT ?= build/measure/flat
# the top's and the partition's extraction joined into one file at the partition pins
FLAT_SPEF_ARGS ?=
FLAT_SPEF_MAKE = python3 flow/measure/flat_spef.py $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) $(FLAT_OUT)/flat.spef $(FLAT_SPEF_ARGS)

MEASURE_TCL = TMPDIR=/tmp taskset -c $(MEASURE_CPU_LIST) openroad -no_init -no_splash -threads 1 -exit
MEASURE_STA = TMPDIR=/tmp taskset -c $(MEASURE_CPU_LIST) sta -no_init -no_splash -threads 1 -exit
MEASURE_SHOW = grep -h -v -E '^\[(INFO|WARNING) |^  fakeregfile_128x64$$|STA-1212|^OpenROAD |^Features|^This program|^Copyright|^license'

.PHONY: measure measure-utilization measure-vt measure-clock-skew measure-rc measure-stage-margin measure-flat measure-latency
.PHONY: measure-damaged measure-utilization-damaged measure-vt-damaged measure-clock-skew-damaged measure-rc-damaged
.PHONY: measure-stage-margin-damaged measure-flat-damaged measure-latency-damaged

# flat timing spans both levels, so it is measured with the top
MEASURE_STEPS = measure-utilization measure-vt measure-clock-skew measure-rc measure-stage-margin measure-latency
MEASURE_STEPS_scc_top = measure-flat

measure: $(MEASURE_STEPS) $(MEASURE_STEPS_$(MEASURE_LEVEL))

measure-damaged: measure-utilization-damaged measure-vt-damaged measure-clock-skew-damaged measure-rc-damaged \
	measure-stage-margin-damaged measure-flat-damaged measure-latency-damaged

# utilization at placement and on the final database
measure-utilization:
	@mkdir -p $(MEASURE_OUT)
	@status=0; for odb in $(MEASURE_PLACE_ODB) $(MEASURE_FINAL_ODB); do \
		MEASURE_ODB=$$odb UTILIZATION_TARGET=$(UTILIZATION_TARGET_$(MEASURE_LEVEL)) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
			$(MEASURE_TCL) flow/measure/utilization.tcl > $(MEASURE_OUT)/utilization_$$(basename $$odb .odb).log 2>&1 || status=1; \
		$(MEASURE_SHOW) $(MEASURE_OUT)/utilization_$$(basename $$odb .odb).log; \
	done; exit $$status

# threshold mix of the final database
measure-vt:
	@mkdir -p $(MEASURE_OUT)
	@MEASURE_ODB=$(MEASURE_FINAL_ODB) SLVT_LIMIT=$(SLVT_LIMIT) \
		$(MEASURE_TCL) flow/measure/vt_share.tcl > $(MEASURE_OUT)/vt_share.log 2>&1; status=$$?; \
		$(MEASURE_SHOW) $(MEASURE_OUT)/vt_share.log; exit $$status

# clock arrivals on the routed database, one corner a session
measure-clock-skew:
	@mkdir -p $(MEASURE_OUT)
	@for corner in slow fast; do \
		MEASURE_ODB=$(MEASURE_FINAL_ODB) MEASURE_SPEF=$(MEASURE_SPEF) MEASURE_SDC=$(MEASURE_SDC) MEASURE_CORNER=$$corner \
			$(MEASURE_TCL) flow/measure/clock_skew.tcl > $(MEASURE_OUT)/clock_skew_$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	$(MEASURE_SHOW) $(MEASURE_OUT)/clock_skew_slow.log $(MEASURE_OUT)/clock_skew_fast.log; exit $$status

# estimated against extracted data arrival on the worst setup paths
measure-rc:
	@mkdir -p $(MEASURE_OUT)
	@MEASURE_ODB=$(MEASURE_FINAL_ODB) MEASURE_SPEF=$(MEASURE_SPEF) MEASURE_SDC=$(MEASURE_SDC) MEASURE_OUTPUT=$(MEASURE_OUT)/rc_extracted.tsv \
		$(MEASURE_TCL) flow/measure/rc_paths.tcl > $(MEASURE_OUT)/rc_extracted.log 2>&1 & \
	MEASURE_ODB=$(MEASURE_GRT_ODB) MEASURE_SPEF= MEASURE_RC=$(MEASURE_RC) MEASURE_SDC=$(MEASURE_SDC) MEASURE_OUTPUT=$(MEASURE_OUT)/rc_estimated.tsv \
		$(MEASURE_TCL) flow/measure/rc_paths.tcl > $(MEASURE_OUT)/rc_estimated.log 2>&1 & \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	$(MEASURE_SHOW) $(MEASURE_OUT)/rc_extracted.log $(MEASURE_OUT)/rc_estimated.log; \
	[ $$status -eq 0 ] || { echo "rc correlation: FAIL a timing session failed"; exit 1; }; \
	python3 flow/measure/rc_compare.py $(MEASURE_OUT)/rc_extracted.tsv $(MEASURE_OUT)/rc_estimated.tsv \
		--paths $(RC_PATHS) --mean-limit $(RC_MEAN_LIMIT) --max-limit $(RC_MAX_LIMIT)

# setup WNS at each stage against the extracted WNS, one row of the stage-margin table
measure-stage-margin:
	@mkdir -p $(MEASURE_OUT)
	@run() { MEASURE_STAGE=$$1 MEASURE_ODB=$$2 MEASURE_SPEF=$(MEASURE_SPEF) MEASURE_RC=$(MEASURE_RC) MEASURE_SDC=$(MEASURE_SDC) \
		MEASURE_OUTPUT=$(MEASURE_OUT)/stage_$$1.tsv $(MEASURE_TCL) flow/measure/stage_wns.tcl > $(MEASURE_OUT)/stage_$$1.log 2>&1; }; \
	rm -f $(MEASURE_OUT)/stage_*.tsv; \
	run place $(MEASURE_PLACE_ODB) & run cts $(MEASURE_CTS_ODB) & wait; \
	run grt $(MEASURE_GRT_ODB) & run final $(MEASURE_FINAL_ODB) & wait; \
	$(MEASURE_SHOW) $(MEASURE_OUT)/stage_place.log $(MEASURE_OUT)/stage_cts.log $(MEASURE_OUT)/stage_grt.log $(MEASURE_OUT)/stage_final.log; \
	python3 flow/measure/stage_margin.py $(MEASURE_OUT)/stage_place.tsv $(MEASURE_OUT)/stage_cts.tsv \
		$(MEASURE_OUT)/stage_grt.tsv $(MEASURE_OUT)/stage_final.tsv \
		--judged $(STAGE_JUDGED) --limit $(STAGE_MARGIN_PS) --level $(MEASURE_LEVEL)

# flat timing across both levels, in each mode, setup and hold at one corner a session
measure-flat:
	@mkdir -p $(FLAT_OUT)
	@$(FLAT_SPEF_MAKE)
	@run() { MEASURE_CORNER=$$2 MEASURE_SDC=constraints/scc_top_$$1.sdc FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
		FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_SPEF=$(FLAT_OUT)/flat.spef \
		$(MEASURE_STA) flow/measure/flat_timing.tcl > $(FLAT_OUT)/flat_$$1_$$2.log 2>&1; }; \
	status=0; \
	run func slow & run func fast & for job in $$(jobs -p); do wait $$job || status=1; done; \
	run shift slow & run shift fast & for job in $$(jobs -p); do wait $$job || status=1; done; \
	for log in func_slow func_fast shift_slow shift_fast; do $(MEASURE_SHOW) $(FLAT_OUT)/flat_$$log.log; done; \
	exit $$status

# event port to register-file write, in RTL simulation
measure-latency:
	TMPDIR=/tmp taskset -c $(firstword $(subst -, ,$(MEASURE_CPU_LIST))) tests/latency/run.sh rtl $(MEASURE_OUT)/latency $(LATENCY_LIMIT)

# the damaged targets pass only when the measurement fails on a broken input, for the expected reason
DAMAGED_OUT = $(MEASURE_OUT)/damaged
define expect_failure
	@mkdir -p $(DAMAGED_OUT)
	@if $(MAKE) --no-print-directory $(1) > $(DAMAGED_OUT)/$(2).log 2>&1; then \
		cat $(DAMAGED_OUT)/$(2).log; echo "FAIL: $(1) passed on a damaged input"; exit 1; fi
	@grep -E '$(3)' $(DAMAGED_OUT)/$(2).log || { cat $(DAMAGED_OUT)/$(2).log; echo "FAIL: $(1) failed for another reason"; exit 1; }
	@echo "PASS: $(1) fails on the damaged input"
endef

# the final database less two register files
measure-utilization-damaged:
	@mkdir -p $(DAMAGED_OUT)
	MEASURE_ODB=$(MEASURE_FINAL_ODB) DAMAGE_ODB=$(DAMAGED_OUT)/two_macros_less.odb DAMAGE=macros \
		$(MEASURE_TCL) flow/measure/damage_odb.tcl > $(DAMAGED_OUT)/damage_macros.log 2>&1
	$(call expect_failure,measure-utilization MEASURE_PLACE_ODB=$(DAMAGED_OUT)/two_macros_less.odb MEASURE_FINAL_ODB=$(DAMAGED_OUT)/two_macros_less.odb MEASURE_OUT=$(DAMAGED_OUT)/utilization,utilization,^utilization: FAIL)

# the final database with every logic cell that has one moved to its SLVT twin
measure-vt-damaged:
	@mkdir -p $(DAMAGED_OUT)
	MEASURE_ODB=$(MEASURE_FINAL_ODB) DAMAGE_ODB=$(DAMAGED_OUT)/all_slvt.odb DAMAGE=slvt \
		$(MEASURE_TCL) flow/measure/damage_odb.tcl > $(DAMAGED_OUT)/damage_slvt.log 2>&1
	$(call expect_failure,measure-vt MEASURE_FINAL_ODB=$(DAMAGED_OUT)/all_slvt.odb MEASURE_OUT=$(DAMAGED_OUT)/vt,vt,^vt share: FAIL SLVT)

# the SPEF without its clock nets
measure-clock-skew-damaged:
	@mkdir -p $(DAMAGED_OUT)
	python3 flow/measure/damage.py spef $(MEASURE_SPEF) $(DAMAGED_OUT)/no_clock_nets.spef
	$(call expect_failure,measure-clock-skew MEASURE_SPEF=$(DAMAGED_OUT)/no_clock_nets.spef MEASURE_OUT=$(DAMAGED_OUT)/clock_skew,clock_skew,clock nets have no parasitics)

# the layer RC table at one and a half times its resistance and capacitance
measure-rc-damaged:
	@mkdir -p $(DAMAGED_OUT)
	python3 flow/measure/damage.py rc $(MEASURE_RC) $(DAMAGED_OUT)/rc_high.tcl 1.5
	$(call expect_failure,measure-rc MEASURE_RC=$(DAMAGED_OUT)/rc_high.tcl MEASURE_OUT=$(DAMAGED_OUT)/rc,rc,^rc correlation: FAIL$$)

# the extracted parasitics at three times their resistance and capacitance, so the final WNS falls behind the estimates
measure-stage-margin-damaged:
	@mkdir -p $(DAMAGED_OUT)
	python3 flow/measure/damage.py spef-scale $(MEASURE_SPEF) $(DAMAGED_OUT)/spef_high.spef 3
	$(call expect_failure,measure-stage-margin MEASURE_SPEF=$(DAMAGED_OUT)/spef_high.spef MEASURE_OUT=$(DAMAGED_OUT)/stage_margin,stage_margin,^stage margin: FAIL extracted WNS)

# the functional constraints at a 700 ps core_clk period, at the slow corner only; the partitions linked
# to their Liberty view in place of their netlist; the partition SPEF without its clock nets; the
# extraction in two pieces at each partition pin, as read_spef -path reads it
measure-flat-damaged:
	@mkdir -p $(DAMAGED_OUT)
	printf 'set core_period 700\nset mgmt_period 4000\nset scan_enable 0\nsource %s\n' $(CURDIR)/constraints/scc_top.sdc > $(DAMAGED_OUT)/scc_top_fast_clock.sdc
	$(call expect_failure,measure-flat-one FLAT_MODE_SDC=$(DAMAGED_OUT)/scc_top_fast_clock.sdc FLAT_OUT=$(DAMAGED_OUT)/flat,flat,^flat timing: FAIL negative slack)
	$(call expect_failure,measure-flat-one FLAT_EXTRA_LIBERTY=$(CURDIR)/$(MEASURE_VIEWS)/scc_partition_slow.lib FLAT_OUT=$(DAMAGED_OUT)/flat_view,flat_view,^flat timing: FAIL u_part[0-7] is linked to a Liberty cell)
	python3 flow/measure/damage.py spef $(FLAT_PARTITION_SPEF) $(DAMAGED_OUT)/partition_no_clock_nets.spef
	$(call expect_failure,measure-flat-one FLAT_PARTITION_SPEF=$(DAMAGED_OUT)/partition_no_clock_nets.spef FLAT_OUT=$(DAMAGED_OUT)/flat_spef,flat_spef,^flat timing: FAIL [0-9]+ drivers with loads have no or partial parasitics)
	$(call expect_failure,measure-flat-one FLAT_SPEF_ARGS=--pieces FLAT_OUT=$(DAMAGED_OUT)/flat_pieces,flat_pieces,^flat timing: FAIL [0-9]+ drivers with loads have no or partial parasitics)

FLAT_MODE_SDC ?= constraints/scc_top_func.sdc
.PHONY: measure-flat-one
measure-flat-one:
	@mkdir -p $(FLAT_OUT)
	@$(FLAT_SPEF_MAKE)
	@MEASURE_CORNER=slow MEASURE_SDC=$(FLAT_MODE_SDC) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
		FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_SPEF=$(FLAT_OUT)/flat.spef \
		$(MEASURE_STA) flow/measure/flat_timing.tcl > $(FLAT_OUT)/flat_one.log 2>&1; status=$$?; \
	$(MEASURE_SHOW) $(FLAT_OUT)/flat_one.log; exit $$status

# the rtl with two more register stages ahead of the event port registers
measure-latency-damaged:
	TMPDIR=/tmp taskset -c $(firstword $(subst -, ,$(MEASURE_CPU_LIST))) tests/latency/damage.sh $(DAMAGED_OUT)/latency $(LATENCY_LIMIT)
