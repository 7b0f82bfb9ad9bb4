# revision 3.0 checks

# The gate-level check and the clock switch check's reset runs count timing checks against a
# configuration's own known-fault list. The releases keep checks/gate_sim_known.txt, and an empty
# GATE_KNOWN leaves no fault known.
GATE_KNOWN := checks/gate_sim_known.txt
check-gate-sim check-gate-sim-delays check-clock-switch-routed check-clock-switch-typ check-clock-switch-fast: \
	export CHECK_KNOWN = $(GATE_KNOWN)

# reset-phase sweep: rst_core_n and rst_rx_n each asserted at 512 offsets across a period of its mux's
# selected input at full rate and at 1,024 at half rate, on a routed netlist at the slow and fast corners
SWEEP_NAME := 1.0
SWEEP_CORNERS := slow fast
SWEEP_RATES := full half
SWEEP_OFFSETS := 512
SWEEP_JOBS := 4
.PHONY: check-reset-sweep check-reset-sweep-delays
check-reset-sweep:
	$(CHECK_TOOLS) CHECK_NETLIST=$(CHECK_ROUTE)/6_final.v CHECK_DEF=$(CHECK_ROUTE)/6_final.def \
		PARASITICS=$(PARASITICS) CHECK_CORNERS="$(SWEEP_CORNERS)" CHECK_RATES="$(SWEEP_RATES)" \
		CHECK_OFFSETS=$(SWEEP_OFFSETS) CHECK_JOBS=$(SWEEP_JOBS) CHECK_KNOWN=$(GATE_KNOWN) CHECK_SPEF=$(GATE_SPEF) checks/reset_sweep.sh $(SWEEP_NAME)
# delay files alone, for a planted fault to change
check-reset-sweep-delays:
	$(CHECK_TOOLS) CHECK_NETLIST=$(CHECK_ROUTE)/6_final.v CHECK_DEF=$(CHECK_ROUTE)/6_final.def \
		PARASITICS=$(PARASITICS) CHECK_CORNERS="$(SWEEP_CORNERS)" CHECK_DELAYS_ONLY=1 CHECK_SPEF=$(GATE_SPEF) \
		checks/reset_sweep.sh $(SWEEP_NAME)

# gate-level runs and the sweep on revision 3.0's layout, with sign-off's extraction of it, its patched
# sources and no known faults
REV3_PARASITICS := build/signoff/$(TOP)_rev3/parasitics
REV3_CHECKS = CHECK_ROUTE=$(REV3)/route PARASITICS=$(REV3_PARASITICS) CHECK_DESIGN=$(REV3_SRC)/design.json \
	GATE_NAME="$(GATE_NAME)" SWEEP_NAME="$(SWEEP_NAME)" GATE_KNOWN="$(GATE_KNOWN)" GATE_CORNERS="$(GATE_CORNERS)"
rev3-check-gate-sim rev3-check-reset-sweep: GATE_NAME = 3.0
rev3-check-gate-sim rev3-check-reset-sweep: SWEEP_NAME = 3.0
rev3-check-gate-sim rev3-check-reset-sweep: GATE_KNOWN =
rev3-check-gate-sim: GATE_CORNERS = slow typ fast
.PHONY: rev3-check-gate-sim rev3-check-reset-sweep
rev3-check-gate-sim: $(REV3_SRC)/design.json
	$(MAKE) --no-print-directory check-gate-sim $(REV3_CHECKS)
rev3-check-reset-sweep:
	$(MAKE) --no-print-directory check-reset-sweep $(REV3_CHECKS)

# the receive FIFO's unit bench on its own, three seeds, which the coverage check also runs. At the block's ports
# the frame engine hides a word that the read check should have dropped, so this is where a fault there shows.
.PHONY: rev3-check-fifo
rev3-check-fifo: rev3-src
	@mkdir -p build/checks/fifo_unit; status=0; for seed in 1 2 3; do \
		$(CHECK_TOOLS) sh -c 'timeout 600 $$SIMULATE --top fifo_unit_tb $(REV3_SRC)/rtl/sync_2ff.v $(REV3_SRC)/rtl/async_fifo.v \
			$(REV3_SRC)/tb/fifo_unit_tb.sv +seed='$$seed > build/checks/fifo_unit/seed$$seed.log 2>&1; \
		result=$$(grep '^BENCH' build/checks/fifo_unit/seed$$seed.log | tail -n 1); \
		echo "seed $$seed: $${result:-no bench result}"; \
		case "$$result" in "BENCH PASS"*) ;; *) status=1 ;; esac; done; \
	if [ $$status = 0 ]; then echo "CHECK PASS fifo_unit"; else echo "CHECK FAIL fifo_unit"; fi; exit $$status
