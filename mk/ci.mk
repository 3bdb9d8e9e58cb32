CI_OUT := build/ci
PARTITION_PLACED = $(PARTITION_RESULTS)/3_place.odb
TOP_PINNED = $(TOP_RESULTS)/3_3_place_gp.odb

.PHONY: ci ci-groups ci-docs ci-function-partition ci-function-top ci-partition-early ci-partition-abstract ci-top-place ci-top-check ci-top-early

ci:
	bash mk/ci_groups.sh

# groups run side by side, each one's steps in order
ci-groups:
	@echo flow top partition docs

ci-group-flow:
	@echo partition partition-check ci-partition-early ci-partition-abstract ci-top-place ci-top-check ci-top-early

ci-group-top:
	@echo ci-function-top

ci-group-partition:
	@echo ci-function-partition

ci-group-docs:
	@echo ci-docs model-reference four-state four-state-damaged reset-skew reset-skew-damaged

ci-docs:
	python3 -c "import docutils.core, sys; [docutils.core.publish_doctree(open(f).read(), source_path=f, settings_overrides={'halt_level': 2, 'report_level': 2}) for f in sys.argv[1:]]" doc/*.rst runs/*.rst

ci-function-partition: kit
	signoff run signoff/scc_partition.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_partition

ci-function-top: kit
	signoff run signoff/scc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top

# partition
# it is placed in full, because its check finds globally placed cells in the macro halos and off the rails
ci-partition-early:
	signoff run signoff/scc_partition.toml --early $(PARTITION_PLACED) --out $(CI_OUT)/partition_early

ci-partition-abstract:
	@$(MAKE) --no-print-directory partition-abstract PARTITION_STAGE=3_place

# top through global placement
# the pins are placed and the scan chains stitched, and the cells are placed globally only, so the
# floorplan check leaves the cells out of its supply check
ci-top-place:
	@$(MAKE) --no-print-directory top-synth top-floorplan
	@$(STAMP) check $(TOP_PINNED) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
		flow/scc_top/pins.tcl flow/scc_top/post_global_place.tcl flow/scc_top/regions.tcl \
		flow/common/scan_stitch.tcl flow/common/scan_util.tcl $(TOP_SETUP) || { \
		$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
		$(STAMP) save $(TOP_PINNED); }

ci-top-check:
	@$(MAKE) --no-print-directory top-check TOP_CHECK_ODB=$(TOP_PINNED) CHECK_FLOORPLANNING=1

ci-top-early:
	signoff run signoff/scc_top.toml --early $(TOP_PINNED) --out $(CI_OUT)/top_early
