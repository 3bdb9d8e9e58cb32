# pin map and clock latencies of the top's final database, for the integration notes
INTEGRATION_CPU_LIST ?= 13-14
INTEGRATION_FINAL ?= build/scc_top/results/asap7/scc_top/eco_vt
INTEGRATION_ODB ?= $(INTEGRATION_FINAL)/6_final.odb
INTEGRATION_SPEF ?= $(INTEGRATION_FINAL)/6_final.spef
INTEGRATION_VIEWS ?= build/scc_partition_views
INTEGRATION_SDC ?= constraints/scc_top_func.sdc
INTEGRATION_OUT ?= build/integration

INTEGRATION_LIBS = MEASURE_LIBS_SLOW=$(INTEGRATION_VIEWS)/scc_partition_slow.lib \
	MEASURE_LIBS_TYPICAL=$(INTEGRATION_VIEWS)/scc_partition_typical.lib \
	MEASURE_LIBS_FAST=$(INTEGRATION_VIEWS)/scc_partition_fast.lib
INTEGRATION_TCL = TMPDIR=/tmp taskset -c $(INTEGRATION_CPU_LIST) openroad -no_init -no_splash -threads 1 -exit
INTEGRATION_SHOW = grep -h -v -E '^\[(INFO|WARNING) |^  fakeregfile_128x64$$|^OpenROAD |^Features|^This program|^Copyright|^license'

.PHONY: integration-figures

# the clock pins are driven ideally, as in the views, so every constraint file is copied less set_driving_cell
# one corner a session
integration-figures:
	@mkdir -p $(INTEGRATION_OUT)/constraints
	@rm -f $(INTEGRATION_OUT)/*.tsv
	@for file in $(dir $(INTEGRATION_SDC))*.sdc; do \
		grep -v '^ *set_driving_cell' $$file > $(INTEGRATION_OUT)/constraints/$$(basename $$file); \
	done
	@status=0; \
	INTEGRATION_STEP=pins MEASURE_ODB=$(INTEGRATION_ODB) MEASURE_OUT=$(INTEGRATION_OUT) \
		$(INTEGRATION_TCL) flow/measure/integration_figures.tcl > $(INTEGRATION_OUT)/pins.log 2>&1 || status=1; \
	for corner in slow typical fast; do \
		INTEGRATION_STEP=latency MEASURE_CORNER=$$corner MEASURE_ODB=$(INTEGRATION_ODB) MEASURE_SPEF=$(INTEGRATION_SPEF) \
			MEASURE_SDC=$(INTEGRATION_OUT)/constraints/$(notdir $(INTEGRATION_SDC)) $(INTEGRATION_LIBS) MEASURE_OUT=$(INTEGRATION_OUT) \
			$(INTEGRATION_TCL) flow/measure/integration_figures.tcl > $(INTEGRATION_OUT)/latency_$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	$(INTEGRATION_SHOW) $(INTEGRATION_OUT)/pins.log $(INTEGRATION_OUT)/latency_slow.log \
		$(INTEGRATION_OUT)/latency_typical.log $(INTEGRATION_OUT)/latency_fast.log; \
	[ $$status -eq 0 ] || { echo "integration figures: FAIL a session failed, no latency table written"; exit 1; }; \
	INTEGRATION_STEP=table MEASURE_OUT=$(INTEGRATION_OUT) $(INTEGRATION_TCL) flow/measure/integration_figures.tcl
