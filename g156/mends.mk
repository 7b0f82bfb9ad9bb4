# tests of the grade's five mends (errata E9 to E13), three seeds each in the simulator and in Verilator: every
# run must pass on the grade's sources and end in its own BENCH FAIL on a copy made without g156/mend.patch
MENDS_OUT := build/checks/mends
MENDS_UNMENDED := $(MENDS_OUT)/unmended
MENDS_PATCHES := $(filter-out g156/mend.patch,$(G156_PATCHES))
MENDS_TESTS := quiet_line bus_reset_events receive_bank snapshot_again lock_slot
MENDS_SEEDS := 1 2 3
MENDS_RUNS := $(words $(MENDS_SEEDS) $(MENDS_SEEDS))
.PHONY: g156-check-mends
g156-check-mends: g156-src
	@status=0; rm -rf $(MENDS_OUT); mkdir -p $(MENDS_UNMENDED)/src; \
	cp -r rtl tb design.json $(MENDS_UNMENDED)/src/; \
	for patch in $(MENDS_PATCHES); do \
		patch -s -d $(MENDS_UNMENDED)/src -p1 < $$patch || { echo "$$patch does not apply to the unmended copy"; status=1; }; \
	done; \
	$(CHECK_TOOLS) sh tests/unit/mends/run.sh $(G156_SRC) $(MENDS_OUT)/mended $(MENDS_SEEDS) > $(MENDS_OUT)/mended.txt 2>&1; \
	$(CHECK_TOOLS) sh tests/unit/mends/run.sh $(MENDS_UNMENDED)/src $(MENDS_UNMENDED)/runs $(MENDS_SEEDS) \
		> $(MENDS_OUT)/unmended.txt 2>&1; \
	for test in $(MENDS_TESTS); do \
		passed=$$(grep -c "^mends [a-z]* $$test seed [0-9]*: BENCH PASS" $(MENDS_OUT)/mended.txt); \
		caught=$$(grep -c "^mends [a-z]* $$test seed [0-9]*: BENCH FAIL mends $$test:" $(MENDS_OUT)/unmended.txt); \
		echo "$$test: passes $$passed of $(MENDS_RUNS) runs on the grade, fails $$caught of $(MENDS_RUNS) on the unmended copy"; \
		[ $$passed = $(MENDS_RUNS) ] && [ $$caught = $(MENDS_RUNS) ] || status=1; \
	done; \
	grep -h "build failed" $(MENDS_OUT)/mended.txt $(MENDS_OUT)/unmended.txt; \
	if [ $$status = 0 ]; then echo "CHECK PASS mends"; else echo "CHECK FAIL mends"; fi; exit $$status
