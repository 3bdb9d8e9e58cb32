# four-state, reset skew and scan shift simulations, one thread each
TESTS_CPU_LIST ?= 10-13
TESTS_OUT = build/tests
TESTS_RUN = TMPDIR=/tmp taskset -c $(TESTS_CPU_LIST)

.PHONY: four-state four-state-damaged reset-skew reset-skew-damaged scan-shift scan-shift-damaged

four-state:
	$(TESTS_RUN) tests/four_state/run.sh rtl $(TESTS_OUT)/four_state

# the damaged targets pass only when the check fails on a broken copy
four-state-damaged:
	$(TESTS_RUN) tests/four_state/damage.sh $(TESTS_OUT)/four_state_damaged

reset-skew:
	$(TESTS_RUN) tests/reset_skew/run.sh rtl $(TESTS_OUT)/reset_skew

reset-skew-damaged:
	$(TESTS_RUN) tests/reset_skew/damage.sh $(TESTS_OUT)/reset_skew_damaged

scan-shift:
	$(TESTS_RUN) tests/scan_shift/run.sh $(TESTS_OUT)/scan_shift

scan-shift-damaged:
	$(TESTS_RUN) tests/scan_shift/damage.sh $(TESTS_OUT)/scan_shift_damaged
