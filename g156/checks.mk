# release 4.0 checks
# the own checks on the grade's layout with sign-off's extraction of it and its patched sources, at the grade's
# periods: word clocks of 6.4 ns, no phase under 3.136 ns (3.5 ns times 6.4/7.142), a reach of 6.4 ns for the
# core and receive resets, an arrival limit of 4.2 ns for the hresetn and rst_rx_n pairs, and the grade's mode
# files (func_full_156.sdc)
G156_PARASITICS = build/signoff/$(TOP)_156/parasitics
G156_PERIODS := CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_ARRIVAL_NS=4.2 CHECK_GRADE=_156 \
	CHECK_BENCH_PATCH="tb_delays.patch g156/tb_delays.patch"
# the grade's gate-level and sweep folders, which a planted fault's command line may name otherwise
g156-%: GATE_NAME = 4.0
g156-%: SWEEP_NAME = 4.0
G156_CHECKS = CHECK_ROUTE=$(G156_ROUTE) PARASITICS=$(G156_PARASITICS) VIEWS=$(G156)/views GATE_NAME=$(GATE_NAME) \
	SWEEP_NAME=$(SWEEP_NAME) GATE_KNOWN= CHECK_DESIGN=$(G156_SRC)/design.json \
	SWITCH_SLOW_SPEF=$(G156_PARASITICS)/slow_1p08V_125C.spef CHECK_SPARES=g156/spares.csv \
	CHECK_DEF=$(G156_ROUTE)/6_final.def SPARE_LIST=g156/spares.csv RELEASE_VIEWS=$(ECO)/views \
	ABSTRACT_CHANGES=g156/abstract_changes.txt $(G156_PERIODS)

.PHONY: g156-check-clock-tree g156-check-flow g156-check-scan g156-check-four-state g156-check-four-state-netlist \
	g156-check-spares g156-check-reset-reach g156-check-clock-phase g156-check-clock-switch g156-check-views \
	g156-check-gate-sim g156-check-reset-sweep g156-own-checks
g156-check-clock-tree:
	$(MAKE) --no-print-directory check-clock-tree $(G156_CHECKS) CLOCK_PARASITICS=$(G156_PARASITICS) CHECK_OUT=build/checks/clock_tree/4.0

# the floorplan and scan targets, on the placement or on the routed layout, with release 1.0's settings and
# pin order, which release 1.1 kept
G156_FLOW_DEF = $(G156_FLOW)/3_3_detail_place.def
g156-check-flow:
	FLOW_DEF=$(G156_FLOW_DEF) CHECK_ORDER_DEF=$(FLOW)/3_3_detail_place.def openroad -no_splash -exit checks/flow_check.tcl
g156-check-scan:
	$(MAKE) --no-print-directory check-scan $(G156_CHECKS)

# four-state reset on the grade's RTL and routed netlist, with revision 3.0's cases
g156-check-four-state: g156-src
	$(MAKE) --no-print-directory check-four-state $(G156_CHECKS) CHECK_CASES="$(REV3_FOUR_STATE_CASES)" \
		CHECK_OUT=build/checks/four_state/4.0
g156-check-four-state-netlist: g156-src
	$(MAKE) --no-print-directory check-four-state-netlist $(G156_CHECKS) CHECK_CASES="$(REV3_FOUR_STATE_CASES)" \
		CHECK_OUT=build/checks/four_state/4.0_netlist
g156-check-spares:
	$(MAKE) --no-print-directory check-spares $(G156_CHECKS)
g156-check-reset-reach:
	$(MAKE) --no-print-directory check-reset-reach $(G156_CHECKS)

# steady-state phases at the mux outputs by the timer, at the slow, typical and fast corners
g156-check-clock-phase:
	@mkdir -p build/checks/clock_phase/4.0; status=0; \
	for view in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do corner=$${view%%_*}; \
		$(CHECK_TOOLS) $(G156_PERIODS) CHECK_CORNER=$$corner CHECK_ODB=$(G156_ROUTE)/6_final.odb \
			CHECK_SPEF=$(G156_PARASITICS)/$$view.spef sh -c '$$LAYOUT checks/clock_phase.tcl' \
			> build/checks/clock_phase/4.0/$$corner.log 2>&1 || status=1; \
		grep -E '^(word|corner|mode|func|under|CHECK)' build/checks/clock_phase/4.0/$$corner.log \
			|| echo "CHECK FAIL clock_phase: no result at the $$corner corner"; done; exit $$status

# clock switching on the routed netlist at the three corners, with the half-rate resets, relock and frames
g156-check-clock-switch: g156-src
	@status=0; for corner in slow typ fast; do \
		check=check-clock-switch-$$corner; [ $$corner = slow ] && check=check-clock-switch-routed; \
		$(MAKE) --no-print-directory $$check $(G156_CHECKS) CHECK_OUT=build/checks/clock_switch/4.0-$$corner \
			|| status=1; done; exit $$status

# the hand-off views against the layout, and the abstract against release 1.1's, whose pins must be the same
g156-check-views:
	@status=0; for check in check-liberty-views check-abstract check-view-constraints check-abstract-change; do \
		$(MAKE) --no-print-directory $$check $(G156_CHECKS) || status=1; done; exit $$status

# every bench run at the slow, typical and fast corners with no known faults, and the reset-phase sweep
g156-check-gate-sim: GATE_CORNERS = slow typ fast
g156-check-gate-sim: g156-src
	$(MAKE) --no-print-directory check-gate-sim $(G156_CHECKS) GATE_CORNERS="$(GATE_CORNERS)"
g156-check-reset-sweep:
	$(MAKE) --no-print-directory check-reset-sweep $(G156_CHECKS)

# every own check of the grade runs, and the target fails if any of them failed. The spare list check comes
# with the layout, and the erratum tests and the receive FIFO's unit bench with the erratum targets.
G156_OWN_CHECKS := g156-check-clock-tree g156-check-flow g156-check-scan g156-check-four-state \
	g156-check-four-state-netlist g156-check-spares g156-check-reset-reach g156-check-clock-phase \
	g156-check-clock-switch g156-check-views g156-lists g156-errata g156-check-fifo g156-check-gate-sim \
	g156-check-reset-sweep g156-check-equal g156-check-monitor g156-check-mends
g156-own-checks: g156-src
	@failed=""; for check in $(G156_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check G156_FLOW_DEF=$(G156_ROUTE)/6_final.def || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "release 4.0 own checks failed:$$failed"; exit 1; fi; \
	echo "release 4.0 own checks passed"

# hand-off views of the grade, from sign-off's extraction of its layout, with the grade's mode files
.PHONY: g156-views
g156-views:
	$(MAKE) --no-print-directory views $(G156_CHECKS) FLOW_GRADE=_156 FLOW_VARIANT=g156 FLOW_SDC=$(G156_SDC) \
		FLOW_BUILD=$(G156_FLOW)
