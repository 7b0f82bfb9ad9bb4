# erratum tests and the receive FIFO's unit bench of release 4.0, at the grade's periods (G156_PERIODS)
ERRATA_40 := $(ERRATA)/4.0
ERRATA_40_ROUTE = $(G156_ROUTE)
ERRATA_40_PARASITICS = $(G156_PARASITICS)
ERRATA_40_CORNERS := slow typ fast
G156_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the grade's copy with the erratum runs as its bench runs
$(ERRATA_40)/src/design.json: $(G156_SRC)/design.json tests/cases/errata/design.py $(ERRATA_RUNS)
	rm -rf $(ERRATA_40)/src
	mkdir -p $(ERRATA_40)/src
	cp -r $(G156_SRC)/rtl $(G156_SRC)/tb $(G156_SRC)/design.json $(ERRATA_40)/src/
	python3 tests/cases/errata/design.py $(ERRATA_40)/src $(ERRATA_RUNS)

# zero delay: every erratum run must pass
.PHONY: g156-errata-rtl g156-errata g156-check-fifo
g156-errata-rtl: $(ERRATA_40)/src/design.json
	@rm -rf $(ERRATA_40)/rtl; mkdir -p $(ERRATA_40)/rtl; \
	files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $<) \
		|| { echo "CHECK FAIL errata 4.0: no sources in $<"; exit 1; }; \
	grep -v '^#' $(ERRATA_RUNS) | grep . > $(ERRATA_40)/rtl/runs.txt; \
	[ "$$(wc -l < $(ERRATA_40)/rtl/runs.txt)" -eq 4 ] || { echo "CHECK FAIL errata 4.0: $(ERRATA_RUNS) does not list four runs"; exit 1; }; \
	missed=0; index=0; \
	while IFS="$$(printf '\t')" read -r erratum plusargs rest; do \
		index=$$((index + 1)); status=0; \
		$(CHECK_TOOLS) $(G156_PERIODS) sh -c 'timeout 1800 $$SIMULATE --top ocotillo_tb --untimed "$$@" +period_ns=$${CHECK_WORD_NS:?}' \
			run $(G156_CELL_MODELS) $$files $$plusargs < /dev/null > $(ERRATA_40)/rtl/run$$index.log 2>&1 || status=$$?; \
		result=$$(grep '^BENCH ' $(ERRATA_40)/rtl/run$$index.log | tail -n 1); \
		echo "$$erratum $$plusargs zero delay: $${result:-no bench result} (status $$status)"; \
		[ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || missed=$$((missed + 1)); \
	done < $(ERRATA_40)/rtl/runs.txt; \
	if [ $$missed -eq 0 ]; then echo "CHECK PASS errata 4.0 zero delay"; \
	else echo "CHECK FAIL errata 4.0 zero delay: $$missed of 4 erratum runs failed"; exit 1; fi

# zero delay and the routed netlist with delays; the route and parasitics can be given on the command line
g156-errata: $(ERRATA_40)/src/design.json
	$(CHECK_TOOLS) $(G156_PERIODS) CHECK_DESIGN=$< CHECK_NETLIST=$(ERRATA_40_ROUTE)/6_final.v \
		CHECK_DEF=$(ERRATA_40_ROUTE)/6_final.def PARASITICS=$(ERRATA_40_PARASITICS) CHECK_CORNERS="$(ERRATA_40_CORNERS)" \
		CHECK_JOBS=$(ERRATA_JOBS) CHECK_OUT=$(ERRATA_40) tests/cases/errata/errata.sh 4.0 pass

# the receive FIFO's unit bench alone, three seeds
g156-check-fifo: g156-src
	@mkdir -p $(ERRATA_40)/fifo_unit; status=0; for seed in 1 2 3; do \
		$(CHECK_TOOLS) $(G156_PERIODS) sh -c 'timeout 600 $$SIMULATE --top fifo_unit_tb $(G156_SRC)/rtl/sync_2ff.v \
			$(G156_SRC)/rtl/async_fifo.v $(G156_SRC)/tb/fifo_unit_tb.sv +seed='$$seed' +period_ns=$${CHECK_WORD_NS:?}' > $(ERRATA_40)/fifo_unit/seed$$seed.log 2>&1; \
		result=$$(grep '^BENCH' $(ERRATA_40)/fifo_unit/seed$$seed.log | tail -n 1); \
		echo "seed $$seed: $${result:-no bench result}"; \
		case "$$result" in "BENCH PASS"*) ;; *) status=1 ;; esac; done; \
	if [ $$status = 0 ]; then echo "CHECK PASS fifo_unit 4.0"; else echo "CHECK FAIL fifo_unit 4.0"; fi; exit $$status
