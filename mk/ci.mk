CI_OUT := build/ci
PARTITION_PLACED = build/scc_partition/results/asap7/scc_partition/base/3_place.odb

.PHONY: ci ci-groups ci-docs ci-function-partition ci-function-top ci-partition-place ci-partition-early ci-top-place ci-top-early

ci:
	bash mk/ci_groups.sh

# groups run side by side
ci-groups:
	@echo partition top flow docs

ci-group-partition:
	@echo ci-function-partition

ci-group-top:
	@echo ci-function-top

ci-group-flow:
	@echo ci-partition-place partition-check ci-partition-early ci-top-place top-check ci-top-early

ci-group-docs:
	@echo ci-docs model-reference four-state four-state-damaged

ci-docs:
	python3 -c "import docutils.core, sys; [docutils.core.publish_doctree(open(f).read(), source_path=f, settings_overrides={'halt_level': 2, 'report_level': 2}) for f in sys.argv[1:]]" doc/*.rst runs/*.rst

ci-function-partition: $(REGISTER_FILE_LIB)
	signoff run signoff/scc_partition.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_partition

ci-function-top: $(REGISTER_FILE_LIB)
	signoff run signoff/scc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top

ci-partition-place:
	$(MAKE) partition

ci-partition-early:
	signoff run signoff/scc_partition.toml --early $(PARTITION_PLACED) --out $(CI_OUT)/partition_early

ci-top-place:
	$(MAKE) partition-abstract PARTITION_STAGE=3_place
	$(MAKE) top-synth
	$(MAKE) top-floorplan
	$(MAKE) top-place

ci-top-early:
	signoff run signoff/scc_top.toml --early build/scc_top/results/asap7/scc_top/base/3_place.odb --out $(CI_OUT)/top_early
