# erratum tests of revision 3.0: each of E5 to E8 fails on revision 2.1 and passes on revision 3.0, at zero
# delay and on the routed netlist with delays; tests/cases/errata/runs.txt gives the runs and what revision
# 2.1 must show
ERRATA := build/checks/errata
ERRATA_RUNS := tests/cases/errata/runs.txt
ERRATA_JOBS := 4
ERRATA_21_ROUTE := $(ECO2_ROUTE)
ERRATA_21_PARASITICS := $(ECO2_PARASITICS)
ERRATA_21_CORNERS := slow fast
ERRATA_30_ROUTE := $(REV3_ROUTE)
ERRATA_30_PARASITICS := $(REV3_PARASITICS)
ERRATA_30_CORNERS := slow typ fast

# each release's patched copy with the erratum runs as its bench runs; revision 2.1's bench takes the tests
# as a patch, revision 3.0's has them already
$(ERRATA)/2.1/src/design.json: $(ECO2_SRC)/design.json tests/cases/errata/bench.patch tests/cases/errata/design.py \
		$(ERRATA_RUNS)
	rm -rf $(ERRATA)/2.1/src
	mkdir -p $(ERRATA)/2.1/src
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/design.json $(ERRATA)/2.1/src/
	patch -s -d $(ERRATA)/2.1/src -p1 < tests/cases/errata/bench.patch
	python3 tests/cases/errata/design.py $(ERRATA)/2.1/src $(ERRATA_RUNS)
$(ERRATA)/3.0/src/design.json: $(REV3_SRC)/design.json tests/cases/errata/design.py $(ERRATA_RUNS)
	rm -rf $(ERRATA)/3.0/src
	mkdir -p $(ERRATA)/3.0/src
	cp -r $(REV3_SRC)/rtl $(REV3_SRC)/tb $(REV3_SRC)/design.json $(ERRATA)/3.0/src/
	python3 tests/cases/errata/design.py $(ERRATA)/3.0/src $(ERRATA_RUNS)

.PHONY: errata-2.1 errata-3.0
errata-2.1: $(ERRATA)/2.1/src/design.json
	$(CHECK_TOOLS) CHECK_DESIGN=$< CHECK_NETLIST=$(ERRATA_21_ROUTE)/6_final.v CHECK_DEF=$(ERRATA_21_ROUTE)/6_final.def \
		PARASITICS=$(ERRATA_21_PARASITICS) CHECK_CORNERS="$(ERRATA_21_CORNERS)" CHECK_JOBS=$(ERRATA_JOBS) \
		CHECK_OUT=$(ERRATA)/2.1 tests/cases/errata/errata.sh 2.1 fail
errata-3.0: $(ERRATA)/3.0/src/design.json
	$(CHECK_TOOLS) CHECK_DESIGN=$< CHECK_NETLIST=$(ERRATA_30_ROUTE)/6_final.v CHECK_DEF=$(ERRATA_30_ROUTE)/6_final.def \
		PARASITICS=$(ERRATA_30_PARASITICS) CHECK_CORNERS="$(ERRATA_30_CORNERS)" CHECK_JOBS=$(ERRATA_JOBS) \
		CHECK_OUT=$(ERRATA)/3.0 tests/cases/errata/errata.sh 3.0 pass
