# unit benches of the clock monitors and of the receive equalizer's hold, on the grade's sources at its period,
# three seeds each in the simulator and in Verilator
MONITOR_OUT := build/checks/monitor
MONITOR_ARGS := +period_ns=6.4
MONITOR_BENCHES := clock_monitor rx_reset
.PHONY: g156-check-monitor g156-check-monitor-faults
g156-check-monitor: g156-src
	@status=0; for bench in $(MONITOR_BENCHES); do \
		$(CHECK_TOOLS) BENCH_ARGS=$(MONITOR_ARGS) sh tests/unit/$$bench/run.sh $(G156_SRC) $(MONITOR_OUT)/$$bench || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS monitor"; else echo "CHECK FAIL monitor"; fi; exit $$status

# Revision 3.0's mutant survivors, made by hand in a copy of the grade's sources: each bench must fail on its
# own in both simulators.
MONITOR_FAULTS := clock_monitor:half_view_bit_stuck clock_monitor:full_counter_test_reset_stuck \
	rx_reset:hold_without_opening
g156-check-monitor-faults: g156-src
	@status=0; for fault in $(MONITOR_FAULTS); do \
		bench=$${fault%%:*}; name=$${fault#*:}; copy=$(MONITOR_OUT)/faults/$$name; \
		rm -rf $$copy; mkdir -p $$copy; cp -r $(G156_SRC)/rtl $$copy/; \
		if ! patch -s -d $$copy -p1 < tests/unit/$$bench/$$name.patch; then \
			echo "$$name: the fault does not apply"; status=1; continue; fi; \
		$(CHECK_TOOLS) BENCH_ARGS=$(MONITOR_ARGS) sh tests/unit/$$bench/run.sh $$copy $$copy/runs 1 > $$copy/runs.txt 2>&1; \
		cat $$copy/runs.txt; \
		if [ $$(grep -c 'seed 1: BENCH FAIL' $$copy/runs.txt) != 2 ]; then echo "$$name: not caught"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK PASS monitor faults"; else echo "CHECK FAIL monitor faults"; fi; exit $$status
