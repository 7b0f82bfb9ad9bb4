TOP := ocotillo_xcvr
FLOW := build/flow
SDC := constraints/func_full.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
RTL := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
	$(wildcard rtl/*.v))
SIGNOFF := signoff/$(TOP).toml

export FLOW_TOP := $(TOP)
export FLOW_BUILD := $(FLOW)
export FLOW_SDC := $(SDC)

include tools/tools.mk

.PHONY: coverage mutants unit ci all synth floorplan place timing-placed ci-flow check-flow equivalence early picture bench model signoff FORCE
all: timing-placed

# A stage reruns when the content of its inputs changes. Each stage keeps a stamp of its scripts, the
# constraints and the stamp of the stage before, and the stamp file is only replaced when it differs.
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) | sha256sum > $(1).new \
	&& { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# synthesis
$(FLOW)/synth.sum: FORCE
	@$(call stamp,$@,tools/synth.tcl tools/tools.mk $(SDC_FILES) $(RTL))
$(FLOW)/1_synth.v: $(FLOW)/synth.sum
	mkdir -p $(FLOW)/synth
	$(call synthesize,$(TOP),$(FLOW)/synth,$(SDC),$(RTL))
	cp $(FLOW)/synth/synth.v $@

# layout stages: name, script, stage before, file of the stage before
define stage
$(FLOW)/$(1).sum: $(FLOW)/$(3).sum FORCE
	@$$(call stamp,$$@,flow/settings.tcl flow/$(2).tcl $(SDC_FILES) $(FLOW)/$(3).sum)
$(FLOW)/$(1).odb: $(FLOW)/$(1).sum | $(FLOW)/$(4)
	$$(call layout,flow/$(2).tcl,$(FLOW)/$(1).log)
endef
$(eval $(call stage,2_1_floorplan,floorplan,synth,1_synth.v))
$(eval $(call stage,2_2_scan_swap,scan_swap,2_1_floorplan,2_1_floorplan.odb))
$(eval $(call stage,2_3_grid,grid,2_2_scan_swap,2_2_scan_swap.odb))
$(eval $(call stage,3_1_global_place,global_place,2_3_grid,2_3_grid.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,3_1_global_place,3_1_global_place.odb))
$(eval $(call stage,3_3_detail_place,detail_place,3_2_scan_stitch,3_2_scan_stitch.odb))

$(FLOW)/timing_placed.sum: $(FLOW)/3_3_detail_place.sum FORCE
	@$(call stamp,$@,flow/settings.tcl flow/timing_placed.tcl $(SDC_FILES) $(FLOW)/3_3_detail_place.sum)
$(FLOW)/timing_placed.rpt: $(FLOW)/timing_placed.sum | $(FLOW)/3_3_detail_place.odb
	$(call layout,flow/timing_placed.tcl,$(FLOW)/timing_placed.log)

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_3_grid.odb
place: $(FLOW)/3_3_detail_place.odb
timing-placed: $(FLOW)/timing_placed.rpt
	head -30 $<

# checks. A check reads the built files as they stand and fails if one is missing; the targets that run
# them in the flow build those files first.
check-flow:
	FLOW_DEF=$(FLOW)/3_3_detail_place.def openroad -no_splash -exit checks/flow_check.tcl

equivalence: $(FLOW)/3_3_detail_place.odb
	$(call equivalence,$(TOP),$(FLOW)/3_3_detail_place.v,$(FLOW)/equivalence,$(FLOW)/synth/stages,$(RTL))

early: $(FLOW)/3_3_detail_place.odb
	signoff run $(SIGNOFF) --early $(FLOW)/3_3_detail_place.def

ci-flow: $(FLOW)/3_3_detail_place.odb
	$(MAKE) --no-print-directory check-flow equivalence early

PICTURE ?= $(FLOW)/3_3_detail_place.def
picture: $(PICTURE)
	FLOW_DEF=$(PICTURE) FLOW_IMAGE=$(abspath $(FLOW))/$(basename $(notdir $(PICTURE))).png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# function: sign-off's design and bench groups, mutants once the bench passes
THREADS ?= 8
bench:
	signoff run $(SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF) -j $(THREADS) --only mutants --out build/signoff/mutants

# the same groups on the patched copy of engineering change 1
ECO_SIGNOFF := signoff/$(TOP)_eco1.toml
.PHONY: eco-bench
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/eco-bench

coverage:
	signoff run $(SIGNOFF) -j $(THREADS) --only coverage --out build/signoff/coverage

# unit tests of the RTL owners and the reference models
unit:
	bash tests/unit/rx_dsp/run.sh
	bash tests/unit/datapath/run.sh
	bash tests/unit/clocking/run.sh
	bash tests/unit/rx_frame/run.sh
	bash tests/unit/tx_engine/run.sh
	bash tests/unit/link/run.sh
	python3 tests/model/test_link.py
	python3 model/reference.py --selftest

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# landing check
ci: bench coverage mutants eco-bench ci-flow compact-bench compact-ci-flow eco2-bench rev3-bench rev3-coverage \
	rev3-mutants rev3-place rev3-check-flow rev3-equivalence rev3-early

# whole sign-off of release 1.0, of engineering change 1, of the compact derivative, of its metal-only change, of
# revision 3.0 and of the 156.25 MHz grade: for each, the command on its routed layout, the hand-off views from
# its extraction, then the project's own checks
signoff:
	signoff run $(SIGNOFF) -j $(THREADS); status=$$?; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(ECO_SIGNOFF) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	signoff run $(COMPACT_SIGNOFF) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory compact-views || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	signoff run $(ECO2_SIGNOFF) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory eco2-views || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	signoff run $(REV3_SIGNOFF) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory rev3-views || status=1; \
	$(MAKE) --no-print-directory rev3-own-checks || status=1; \
	signoff run $(G156_SIGNOFF) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory g156-views || status=1; \
	$(MAKE) --no-print-directory g156-own-checks || status=1; exit $$status

# clock tree, routing and finishing, from the detailed placement on
ROUTE := build/route
export ROUTE_BUILD := $(ROUTE)
ROUTE_SETTINGS := flow/settings.tcl flow/route_settings.tcl
include tools/checks.mk

# routing stages: name, script, stage before (its stamp and its file)
define route_stage
$(ROUTE)/$(1).sum: $(3).sum FORCE
	@$$(call stamp,$$@,$(ROUTE_SETTINGS) flow/$(2).tcl $(SDC_FILES) $(3).sum)
$(ROUTE)/$(1).odb: $(ROUTE)/$(1).sum | $(3).odb
	$$(call layout,flow/$(2).tcl,$(ROUTE)/$(1).log)
endef
$(eval $(call route_stage,4_1_clock_tree,clock_tree,$(FLOW)/3_3_detail_place))
$(eval $(call route_stage,5_1_global_route,global_route,$(ROUTE)/4_1_clock_tree))
$(eval $(call route_stage,5_2_detail_route,detail_route,$(ROUTE)/5_1_global_route))
$(eval $(call route_stage,5_3_eco,eco,$(ROUTE)/5_2_detail_route))
$(eval $(call route_stage,6_final,finish,$(ROUTE)/5_3_eco))

KIT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

$(ROUTE)/6_final.gds: $(ROUTE)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(ROUTE)/6_final.def -rd top=$(TOP) -rd out=$@ \
		-rd lefs="$(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
		-rd cells="$(KIT_VIEWS)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
		-rd layer_map=$(KIT_VIEWS)/sg13g2.map

$(ROUTE)/6_final.png: $(ROUTE)/6_final.odb flow/picture.tcl
	FLOW_DEF=$(ROUTE)/6_final.def FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(ROUTE)/picture.log 2>&1

.PHONY: clock-tree global-route route check-clock-tree
clock-tree: $(ROUTE)/4_1_clock_tree.odb
global-route: $(ROUTE)/5_1_global_route.odb
route: $(ROUTE)/6_final.gds $(ROUTE)/6_final.png

# the clock report reads sign-off's extraction where CLOCK_PARASITICS names it, else the router's own
check-clock-tree:
	$(CHECK_TOOLS) $(if $(CLOCK_PARASITICS),CHECK_PARASITICS=$(CLOCK_PARASITICS)) checks/clock_report.sh $(CHECK_ROUTE)/6_final.def

signoff: $(ROUTE)/6_final.gds

# engineering change 1: the released sources with the patches in eco/, in a copy under build/
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
$(ECO)/src.sum: FORCE
	@$(call stamp,$@,$(ECO_PATCHES) eco/design.py design.json $(RTL) $(wildcard tb/*.sv))
$(ECO_SRC)/design.json: $(ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# synthesis of the patched copy, with the release's script and constraints
ECO_FLOW := $(ECO)/flow
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
$(ECO_FLOW)/synth.sum: FORCE
	@$(call stamp,$@,tools/synth.tcl tools/tools.mk $(SDC_FILES) eco/rtl.patch $(RTL))
$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/synth.sum | $(ECO_SRC)/design.json
	mkdir -p $(ECO_FLOW)/synth
	$(call synthesize,$(TOP),$(ECO_FLOW)/synth,$(SDC),$(ECO_RTL))
	cp $(ECO_FLOW)/synth/synth.v $@

# the changed registers' cones, copied from that netlist into release 1.0's routed database
ECO_ROUTE := $(ECO)/route
$(ECO_ROUTE)/patch.tcl: $(ECO_FLOW)/1_synth.v $(ROUTE)/6_final.odb eco/cones.py eco/endpoints.txt
	mkdir -p $(ECO_ROUTE)
	python3 eco/cones.py --new $(ECO_FLOW)/1_synth.v --old $(ROUTE)/6_final.v --def $(ROUTE)/6_final.def \
		--endpoints eco/endpoints.txt --liberty $(SLOW_LIBS) --tcl $@.new --summary $(ECO_ROUTE)/patch.json
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(ECO_ROUTE)/6_final.sum: $(ROUTE)/6_final.sum $(ECO_ROUTE)/patch.tcl FORCE
	@$(call stamp,$@,$(ROUTE_SETTINGS) eco/eco1.tcl eco/resize.txt $(SDC_FILES) $(ROUTE)/6_final.sum $(ECO_ROUTE)/patch.tcl)
$(ECO_ROUTE)/6_final.odb: $(ECO_ROUTE)/6_final.sum | $(ROUTE)/6_final.odb
	ROUTE_BUILD=$(ECO_ROUTE) ECO_START=$(ROUTE) ECO_PATCH=$(ECO_ROUTE)/patch.tcl ECO_RESIZE=eco/resize.txt \
		$(call layout,eco/eco1.tcl,$(ECO_ROUTE)/6_final.log)
$(ECO_ROUTE)/6_final.gds: $(ECO_ROUTE)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(ECO_ROUTE)/6_final.def -rd top=$(TOP) -rd out=$@ \
		-rd lefs="$(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
		-rd cells="$(KIT_VIEWS)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
		-rd layer_map=$(KIT_VIEWS)/sg13g2.map
$(ECO_ROUTE)/6_final.png: $(ECO_ROUTE)/6_final.odb flow/picture.tcl
	FLOW_DEF=$(ECO_ROUTE)/6_final.def FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(ECO_ROUTE)/picture.log 2>&1

signoff: $(ECO_ROUTE)/6_final.gds $(ECO_ROUTE)/6_final.png $(ECO_SRC)/design.json

# the new cells highlighted where they were placed
$(ECO_ROUTE)/cells.png: $(ECO_ROUTE)/6_final.odb eco/picture.tcl
	FLOW_DEF=$(ECO_ROUTE)/6_final.def FLOW_IMAGE=$(abspath $@) ECO_PATCH=$(ECO_ROUTE)/patch.tcl QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -exit eco/picture.tcl > $(ECO_ROUTE)/cells_picture.log 2>&1

.PHONY: eco-synth eco-route eco-equivalence
eco-synth: $(ECO_FLOW)/1_synth.v
eco-route: $(ECO_ROUTE)/6_final.gds $(ECO_ROUTE)/6_final.png $(ECO_ROUTE)/cells.png
eco-equivalence: $(ECO_ROUTE)/6_final.odb
	$(call equivalence,$(TOP),$(ECO_ROUTE)/6_final.v,$(ECO)/equivalence,$(ECO_FLOW)/synth/stages,$(ECO_RTL))

# own checks: clock switching, four-state reset, scan shift, clock insertion and skew
# The checks and the views read release 1.0's layout unless these name another one.
CHECK_ROUTE := $(ROUTE)
CHECK_DESIGN := design.json
SWITCH_SLOW_SPEF := $(CHECK_ROUTE)/6_final.spef
.PHONY: check-clock-switch check-clock-switch-top check-clock-switch-routed check-four-state \
	check-four-state-netlist check-scan own-checks
check-clock-switch:
	$(CHECK_TOOLS) checks/clock_switch.sh unit
check-clock-switch-top: $(FLOW)/1_synth.v
	$(CHECK_TOOLS) CHECK_NETLIST=$(FLOW)/1_synth.v checks/clock_switch.sh top
check-clock-switch-routed:
	$(CHECK_TOOLS) CHECK_NETLIST=$(CHECK_ROUTE)/6_final.v CHECK_DEF=$(CHECK_ROUTE)/6_final.def \
		CHECK_SPEF=$(SWITCH_SLOW_SPEF) CHECK_DESIGN=$(CHECK_DESIGN) checks/clock_switch.sh top
# the fast and typical corners take sign-off's extraction of that corner, which a sign-off run leaves behind
PARASITICS := build/signoff/$(TOP)/parasitics
.PHONY: check-clock-switch-fast check-clock-switch-typ check-clock-phase
check-clock-switch-fast:
	$(CHECK_TOOLS) CHECK_CORNER=fast CHECK_NETLIST=$(CHECK_ROUTE)/6_final.v CHECK_DEF=$(CHECK_ROUTE)/6_final.def \
		CHECK_SPEF=$(PARASITICS)/fast_1p32V_m40C.spef CHECK_DESIGN=$(CHECK_DESIGN) checks/clock_switch.sh top
check-clock-switch-typ:
	$(CHECK_TOOLS) CHECK_CORNER=typ CHECK_NETLIST=$(CHECK_ROUTE)/6_final.v CHECK_DEF=$(CHECK_ROUTE)/6_final.def \
		CHECK_SPEF=$(PARASITICS)/typ_1p20V_25C.spef CHECK_DESIGN=$(CHECK_DESIGN) checks/clock_switch.sh top
# steady-state phases at the mux outputs by the timer, one session for each corner
check-clock-phase:
	@mkdir -p build/checks/clock_phase; status=0; \
	for view in slow_1p08V_125C fast_1p32V_m40C; do corner=$${view%%_*}; \
		$(CHECK_TOOLS) CHECK_CORNER=$$corner CHECK_ODB=$(CHECK_ROUTE)/6_final.odb CHECK_SPEF=$(PARASITICS)/$$view.spef \
			sh -c '$$LAYOUT checks/clock_phase.tcl' > build/checks/clock_phase/$$corner.log 2>&1 || status=1; \
		grep -E '^(corner|mode|func|under|CHECK)' build/checks/clock_phase/$$corner.log \
			|| echo "CHECK FAIL clock_phase: no result at the $$corner corner"; done; exit $$status
check-four-state:
	$(CHECK_TOOLS) CHECK_DESIGN=$(CHECK_DESIGN) checks/four_state.sh rtl
check-four-state-netlist:
	$(CHECK_TOOLS) CHECK_NETLIST=$(CHECK_ROUTE)/6_final.v checks/four_state.sh netlist
# passes only when the four-state check fails on the unreset stage of the core mux
.PHONY: check-four-state-fault
check-four-state-fault:
	! $(CHECK_TOOLS) CHECK_PATCH=tests/cases/four_state/core_mux_half_stage2_unreset.patch \
		CHECK_OUT=build/checks/four_state/fault checks/four_state.sh rtl
	grep -q '^CHECK FAIL core mux state' build/checks/four_state/fault/stopped_all.log
	@echo "four-state check failed on the unreset core mux stage, as it must"
CHECK_UNCHAINED :=
CHECK_SPARES :=
check-scan:
	$(CHECK_TOOLS) CHECK_UNCHAINED=$(CHECK_UNCHAINED) CHECK_SPARES=$(CHECK_SPARES) \
		checks/scan_shift.sh $(CHECK_ROUTE)/6_final.def $(CHECK_ROUTE)/6_final.v

# spare cells of the compact layout against their committed list. The fault target passes only when the
# check fails on a copy of the layout with one spare input left open.
CHECK_DEF := build/compact/route/6_final.def
SPARE_LIST := flow/compact/spares.csv
.PHONY: check-spares check-spares-fault
SPARES_USED :=
check-spares:
	CHECK_DEF=$(CHECK_DEF) CHECK_SPARES=$(SPARE_LIST) CHECK_SPARES_USED=$(SPARES_USED) \
		openroad -no_splash -exit checks/spare_cells.tcl
check-spares-fault:
	mkdir -p build/checks/spares
	cp $(CHECK_DEF) build/checks/spares/open_input.def
	sh tests/cases/spares/open_input.sh build/checks/spares/open_input.def
	! CHECK_DEF=build/checks/spares/open_input.def CHECK_SPARES=$(SPARE_LIST) \
		openroad -no_splash -exit checks/spare_cells.tcl > build/checks/spares/open_input.log 2>&1
	grep '^CHECK FAIL spare_cells: input A of spare_.*_nand2 is on no net' build/checks/spares/open_input.log
	@echo "spare check failed on the open spare input, as it must"

# gate-level simulation with delays: every run of the release's bench on its routed netlist, at the slow and
# fast corners, with the bench patch for a layout's reset delays
GATE_NAME := 1.0
GATE_JOBS := 8
GATE_CORNERS := slow fast
GATE_RUNS :=
GATE_SPEF :=
.PHONY: check-gate-sim check-gate-sim-delays check-reset-reach
check-gate-sim:
	$(CHECK_TOOLS) CHECK_NETLIST=$(CHECK_ROUTE)/6_final.v CHECK_DEF=$(CHECK_ROUTE)/6_final.def \
		PARASITICS=$(PARASITICS) CHECK_DESIGN=$(CHECK_DESIGN) CHECK_JOBS=$(GATE_JOBS) \
		CHECK_CORNERS="$(GATE_CORNERS)" CHECK_RUNS="$(GATE_RUNS)" CHECK_SPEF=$(GATE_SPEF) checks/gate_sim.sh $(GATE_NAME)
# delay files alone, for a planted fault to change
check-gate-sim-delays:
	$(CHECK_TOOLS) CHECK_NETLIST=$(CHECK_ROUTE)/6_final.v CHECK_DEF=$(CHECK_ROUTE)/6_final.def \
		PARASITICS=$(PARASITICS) CHECK_DESIGN=$(CHECK_DESIGN) CHECK_CORNERS="$(GATE_CORNERS)" CHECK_DELAYS_ONLY=1 \
		CHECK_SPEF=$(GATE_SPEF) checks/gate_sim.sh $(GATE_NAME)
# latest arrival of each reset pin's assertion at its domain's outputs, against one cycle of the domain's clock
REACH_SPEF :=
.PHONY: check-reset-reach-slow
check-reset-reach-slow:
	$(CHECK_TOOLS) CHECK_CORNER=slow CHECK_DEF=$(CHECK_ROUTE)/6_final.def CHECK_SPEF=$(REACH_SPEF) \
		sh -c '$$LAYOUT checks/reset_reach.tcl'
check-reset-reach:
	@mkdir -p build/checks/reset_reach; status=0; \
	for view in slow_1p08V_125C fast_1p32V_m40C; do corner=$${view%%_*}; \
		$(CHECK_TOOLS) CHECK_CORNER=$$corner CHECK_DEF=$(CHECK_ROUTE)/6_final.def CHECK_SPEF=$(PARASITICS)/$$view.spef \
			sh -c '$$LAYOUT checks/reset_reach.tcl' > build/checks/reset_reach/$$corner.log 2>&1 || status=1; \
		grep -E '^(FIGURE|CHECK|rst|hresetn|reset pairs)' build/checks/reset_reach/$$corner.log \
			|| echo "CHECK FAIL reset_reach: no result at the $$corner corner"; done; exit $$status

# every own check runs, and the target fails if any of them failed
OWN_CHECKS := check-clock-switch-routed check-clock-switch-fast check-clock-phase check-four-state \
	check-four-state-netlist check-scan check-clock-tree check-liberty-views check-abstract check-view-constraints \
	check-reset-reach check-gate-sim
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# hand-off views: abstract, a timing view for each mode at the slow and the fast corner, and copies of the
# layout, netlist, parasitics and constraints
VIEWS := build/views
export VIEWS_BUILD := $(VIEWS)
VIEW_MODES := func_full func_half scan_shift
VIEW_CORNERS := slow fast
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)

view_corner = $(word 3,$(subst _, ,$(1)))
.SECONDEXPANSION:
$(VIEWS)/$(TOP)_%.lib: $(CHECK_ROUTE)/6_final.odb flow/views.tcl $(SDC_FILES) $(VIEWS)/$(TOP)_$$(call view_corner,$$*).spef
	mkdir -p $(VIEWS)
	VIEW_MODE=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) VIEW_CORNER=$(call view_corner,$*) \
		ROUTE_BUILD=$(CHECK_ROUTE) VIEW_SPEF=$(VIEWS)/$(TOP)_$(call view_corner,$*).spef $(call layout,flow/views.tcl,$(VIEWS)/$*.log)

# sign-off's extraction of each corner, from which the timing views and the hand-off constraints are written.
# A sign-off run of the routed layout must come first.
$(VIEWS)/$(TOP)_slow.spef: $(PARASITICS)/slow_1p08V_125C.spef
	mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(TOP)_fast.spef: $(PARASITICS)/fast_1p32V_m40C.spef
	mkdir -p $(VIEWS)
	cp $< $@

# constraints of each mode with the port budgets resolved at both corners, one session a corner
$(VIEWS)/$(TOP)_%.sdc: $(CHECK_ROUTE)/6_final.odb flow/view_constraints.tcl $(SDC_FILES) $(VIEW_SPEFS)
	rm -f $@.slow $@.fast
	VIEW_MODE=$* VIEW_CORNER=fast VIEW_SPEF=$(VIEWS)/$(TOP)_fast.spef ROUTE_BUILD=$(CHECK_ROUTE) \
		$(call layout,flow/view_constraints.tcl,$(VIEWS)/$*_constraints_fast.log)
	VIEW_MODE=$* VIEW_CORNER=slow VIEW_SPEF=$(VIEWS)/$(TOP)_slow.spef ROUTE_BUILD=$(CHECK_ROUTE) \
		$(call layout,flow/view_constraints.tcl,$(VIEWS)/$*_constraints_slow.log)

$(VIEWS)/$(TOP).lef: $(CHECK_ROUTE)/6_final.odb flow/abstract.tcl
	mkdir -p $(VIEWS)
	ROUTE_BUILD=$(CHECK_ROUTE) $(call layout,flow/abstract.tcl,$(VIEWS)/abstract.log)

.PHONY: views
views: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/$(TOP).lef $(CHECK_ROUTE)/6_final.gds
	cp $(CHECK_ROUTE)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(CHECK_ROUTE)/6_final.v $(VIEWS)/$(TOP).v
	cp $(PARASITICS)/typ_1p20V_25C.spef $(VIEWS)/$(TOP)_typ.spef
	ls -l $(VIEWS)

# hand-off views against the routed layout, read as they stand in $(VIEWS)
.PHONY: check-liberty-views check-abstract
check-liberty-views:
	$(CHECK_TOOLS) CHECK_VIEWS=$(VIEWS) CHECK_ROUTE=$(CHECK_ROUTE) CHECK_PARASITICS=$(VIEWS) \
		sh -c 'exec $$LAYOUT checks/liberty_views.tcl'
check-abstract:
	$(CHECK_TOOLS) CHECK_LEF=$(VIEWS)/$(TOP).lef CHECK_ROUTE=$(CHECK_ROUTE) sh -c 'exec $$LAYOUT checks/abstract.tcl'

# hand-off constraints against the project's on the routed layout, each mode and corner in sessions of their own
VIEW_CHECK = $(CHECK_TOOLS) CHECK_VIEWS=$(VIEWS) CHECK_ROUTE=$(CHECK_ROUTE) CHECK_MODE=$$mode CHECK_CORNER=$$corner
.PHONY: check-view-constraints
check-view-constraints:
	@mkdir -p build/checks/view_constraints; status=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		log=build/checks/view_constraints/$${mode}_$$corner; rm -f $$log.log; \
		$(VIEW_CHECK) CHECK_SIDE=project sh -c 'timeout 600 $$LAYOUT checks/view_constraints.tcl' > $$log.project.log 2>&1 \
		&& $(VIEW_CHECK) CHECK_SIDE=hand-off sh -c 'timeout 600 $$LAYOUT checks/view_constraints.tcl' > $$log.log 2>&1 \
		|| status=1; \
		grep -hsE '^(hand-off|  |not met|CHECK)' $$log.project.log $$log.log \
			|| echo "CHECK FAIL view_constraints $$mode $$corner: no result, see $$log.project.log"; \
	done; done; exit $$status

# the ECO's abstract against release 1.0's, which may differ only in the items that checks/abstract_eco1.txt
# lists with a reason, and the hand-off files that differ, reported and not judged
RELEASE_VIEWS := build/views
ABSTRACT_CHANGES := checks/abstract_eco1.txt
.PHONY: check-abstract-change views-changed
check-abstract-change:
	CHECK_LEF=$(VIEWS)/$(TOP).lef CHECK_RELEASE_LEF=$(RELEASE_VIEWS)/$(TOP).lef CHECK_CHANGES=$(ABSTRACT_CHANGES) \
		tclsh checks/abstract_change.tcl
views-changed:
	@sh checks/views_changed.sh $(RELEASE_VIEWS) $(VIEWS)

# views and own checks of engineering change 1, on its layout with sign-off's extraction of it and the patched
# sources. The clock switch check runs at all three corners there, each on sign-off's extraction of the corner.
ECO_PARASITICS := build/signoff/$(TOP)_eco1/parasitics
ECO_CHECKS = CHECK_ROUTE=$(ECO_ROUTE) PARASITICS=$(ECO_PARASITICS) VIEWS=$(ECO)/views GATE_NAME=1.1 \
	CHECK_DESIGN=$(ECO_SRC)/design.json SWITCH_SLOW_SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef \
	CHECK_UNCHAINED=eco/unchained.txt
ECO_OWN_CHECKS := $(OWN_CHECKS) check-clock-switch-typ check-abstract-change
.PHONY: eco-views eco-own-checks
eco-views:
	$(MAKE) --no-print-directory views $(ECO_CHECKS)
eco-own-checks: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) OWN_CHECKS="$(ECO_OWN_CHECKS)"; status=$$?; \
	$(MAKE) --no-print-directory views-changed $(ECO_CHECKS); exit $$status

# compact derivative, release 2.0: the patched copy of revision 1.1 synthesized again and laid out afresh in
# a smaller outline, by the flow's compact variant in a build folder of its own
COMPACT := build/compact
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_ROUTE := $(COMPACT)/route
COMPACT_SETTINGS := flow/settings.tcl flow/compact/settings.tcl
COMPACT_ROUTE_SETTINGS := $(COMPACT_SETTINGS) flow/route_settings.tcl flow/compact/route_settings.tcl \
	flow/compact/parasitics.tcl tools/extraction.tcl
COMPACT_ENV := FLOW_VARIANT=compact FLOW_BUILD=$(COMPACT_FLOW) ROUTE_BUILD=$(COMPACT_ROUTE)

$(COMPACT_FLOW)/synth.sum: $(ECO_FLOW)/synth.sum FORCE
	@$(call stamp,$@,$(ECO_FLOW)/synth.sum)
$(COMPACT_FLOW)/1_synth.v: $(COMPACT_FLOW)/synth.sum | $(ECO_FLOW)/1_synth.v
	cp $(ECO_FLOW)/1_synth.v $@

# compact stages: name, script, stage before, file of the stage before, scripts that it sources
define compact_stage
$(COMPACT_FLOW)/$(1).sum: $(COMPACT_FLOW)/$(3).sum FORCE
	@$$(call stamp,$$@,$(COMPACT_SETTINGS) flow/$(2).tcl $(5) $(SDC_FILES) $(COMPACT_FLOW)/$(3).sum)
$(COMPACT_FLOW)/$(1).odb: $(COMPACT_FLOW)/$(1).sum | $(COMPACT_FLOW)/$(4)
	$(COMPACT_ENV) $$(call layout,flow/$(2).tcl,$(COMPACT_FLOW)/$(1).log)
endef
$(eval $(call compact_stage,2_1_floorplan,compact/floorplan,synth,1_synth.v))
$(eval $(call compact_stage,2_2_scan_swap,compact/scan_swap,2_1_floorplan,2_1_floorplan.odb,flow/scan_swap.tcl flow/compact/spares.tcl))
$(eval $(call compact_stage,2_3_grid,grid,2_2_scan_swap,2_2_scan_swap.odb))
$(eval $(call compact_stage,3_1_global_place,global_place,2_3_grid,2_3_grid.odb))
$(eval $(call compact_stage,3_2_scan_stitch,scan_stitch,3_1_global_place,3_1_global_place.odb))
$(eval $(call compact_stage,3_3_detail_place,detail_place,3_2_scan_stitch,3_2_scan_stitch.odb))

define compact_route_stage
$(COMPACT_ROUTE)/$(1).sum: $(3).sum FORCE
	@$$(call stamp,$$@,$(COMPACT_ROUTE_SETTINGS) flow/$(2).tcl $(SDC_FILES) $(3).sum)
$(COMPACT_ROUTE)/$(1).odb: $(COMPACT_ROUTE)/$(1).sum | $(3).odb
	$(COMPACT_ENV) $$(call layout,flow/$(2).tcl,$(COMPACT_ROUTE)/$(1).log)
endef
$(eval $(call compact_route_stage,4_1_clock_tree,clock_tree,$(COMPACT_FLOW)/3_3_detail_place))
$(eval $(call compact_route_stage,5_1_global_route,global_route,$(COMPACT_ROUTE)/4_1_clock_tree))
$(eval $(call compact_route_stage,5_2_detail_route,detail_route,$(COMPACT_ROUTE)/5_1_global_route))
$(eval $(call compact_route_stage,5_3_eco,eco,$(COMPACT_ROUTE)/5_2_detail_route))
$(eval $(call compact_route_stage,6_final,finish,$(COMPACT_ROUTE)/5_3_eco))

.PHONY: compact-floorplan compact-place compact-clock-tree compact-global-route compact-route
compact-floorplan: $(COMPACT_FLOW)/2_3_grid.odb
compact-place: $(COMPACT_FLOW)/3_3_detail_place.odb
compact-clock-tree: $(COMPACT_ROUTE)/4_1_clock_tree.odb
compact-global-route: $(COMPACT_ROUTE)/5_1_global_route.odb
compact-route: $(COMPACT_ROUTE)/6_final.odb

$(COMPACT_ROUTE)/6_final.gds: $(COMPACT_ROUTE)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(COMPACT_ROUTE)/6_final.def -rd top=$(TOP) -rd out=$@ \
		-rd lefs="$(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
		-rd cells="$(KIT_VIEWS)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
		-rd layer_map=$(KIT_VIEWS)/sg13g2.map
$(COMPACT_ROUTE)/6_final.png: $(COMPACT_ROUTE)/6_final.odb flow/picture.tcl
	FLOW_DEF=$(COMPACT_ROUTE)/6_final.def FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(COMPACT_ROUTE)/picture.log 2>&1
compact-route: $(COMPACT_ROUTE)/6_final.gds $(COMPACT_ROUTE)/6_final.png $(COMPACT_ROUTE)/corner_timing.txt

# the routed layout's worst setup and hold of each mode and corner, one session each as sign-off times them
$(COMPACT_ROUTE)/corner_timing.txt: $(COMPACT_ROUTE)/6_final.odb flow/compact/corner_timing.tcl
	rm -rf $(COMPACT_ROUTE)/corner_timing
	for mode in func_full func_half scan_shift; do for corner in slow typ fast; do \
		TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_BUILD=$(COMPACT_ROUTE)/corner_timing $(COMPACT_ENV) \
			openroad -no_splash -exit flow/compact/corner_timing.tcl > $(COMPACT_ROUTE)/corner_timing_$${mode}_$$corner.log \
			2>&1 || { tail -5 $(COMPACT_ROUTE)/corner_timing_$${mode}_$$corner.log; exit 1; }; done; done
	cp $(COMPACT_ROUTE)/corner_timing/corner_timing.txt $@
	cat $@

# the derivative's flow check, on its placement and on its routed layout
COMPACT_FLOW_DEF := $(COMPACT_FLOW)/3_3_detail_place.def
.PHONY: compact-check-flow compact-ci-flow
compact-check-flow:
	FLOW_VARIANT=compact FLOW_DEF=$(COMPACT_FLOW_DEF) CHECK_ORDER_DEF=$(FLOW)/3_3_detail_place.def \
		openroad -no_splash -exit checks/flow_check.tcl
compact-ci-flow: $(COMPACT_FLOW)/3_3_detail_place.odb
	$(MAKE) --no-print-directory compact-check-flow

# views and own checks of the derivative, on its layout with sign-off's extraction of it and the patched
# sources. The clock switch check runs at all three corners.
COMPACT_SIGNOFF := signoff/$(TOP)_compact.toml
COMPACT_PARASITICS := build/signoff/$(TOP)_compact/parasitics
COMPACT_CHECKS = CHECK_ROUTE=$(COMPACT_ROUTE) PARASITICS=$(COMPACT_PARASITICS) VIEWS=$(COMPACT)/views GATE_NAME=2.0 \
	CHECK_DESIGN=$(ECO_SRC)/design.json SWITCH_SLOW_SPEF=$(COMPACT_PARASITICS)/slow_1p08V_125C.spef \
	CHECK_SPARES=flow/compact/spares.csv COMPACT_FLOW_DEF=$(COMPACT_ROUTE)/6_final.def
COMPACT_OWN_CHECKS := $(OWN_CHECKS) check-clock-switch-typ compact-check-flow check-spares
.PHONY: compact-bench compact-views compact-own-checks compact-check-scan
compact-bench: eco-src
	signoff run $(COMPACT_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/compact-bench
compact-views:
	$(MAKE) --no-print-directory views $(COMPACT_CHECKS)
compact-own-checks: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory own-checks $(COMPACT_CHECKS) OWN_CHECKS="$(COMPACT_OWN_CHECKS)"
compact-check-scan:
	$(MAKE) --no-print-directory check-scan $(COMPACT_CHECKS)

signoff: $(COMPACT_ROUTE)/6_final.gds $(COMPACT_ROUTE)/6_final.png $(COMPACT_ROUTE)/corner_timing.txt

# metal-only change 2 on the derivative (revision 2.1): engineering change 1's sources with the patches in
# eco2/ on top, in a copy under build/
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) eco2/rtl.patch eco2/tb.patch
$(ECO2)/src.sum: FORCE
	@$(call stamp,$@,$(ECO2_PATCHES) eco/design.py design.json $(RTL) $(wildcard tb/*.sv))
$(ECO2_SRC)/design.json: $(ECO2)/src.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design.py $(ECO2_SRC)

# synthesis of revision 2.1, the reference of sign-off's equivalence
ECO2_FLOW := $(ECO2)/flow
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))
$(ECO2_FLOW)/synth.sum: FORCE
	@$(call stamp,$@,tools/synth.tcl tools/tools.mk $(SDC_FILES) eco/rtl.patch eco2/rtl.patch $(RTL))
$(ECO2_FLOW)/1_synth.v: $(ECO2_FLOW)/synth.sum | $(ECO2_SRC)/design.json
	mkdir -p $(ECO2_FLOW)/synth
	$(call synthesize,$(TOP),$(ECO2_FLOW)/synth,$(SDC),$(ECO2_RTL))
	cp $(ECO2_FLOW)/synth/synth.v $@

ECO2_SIGNOFF := signoff/$(TOP)_compact_eco2.toml
.PHONY: eco2-src eco2-synth eco2-bench
eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_FLOW)/1_synth.v
eco2-bench: eco2-src
	signoff run $(ECO2_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/eco2-bench

# the metal-only stage on release 2.0's routed database: the change on the spares, a routing session that
# holds every other net, the touched nets' wiring spliced into the patched layout, then its checks and timing.
# A neighbour whose wire stands in the way of the touched nets is released for another round, at most three.
ECO2_ROUTE := $(ECO2)/route
ECO2_ENV := FLOW_VARIANT=compact FLOW_BUILD=$(COMPACT_FLOW) ROUTE_BUILD=$(ECO2_ROUTE)
ECO2_SCRIPTS := eco2/eco2.tcl eco2/route.tcl eco2/splice.py eco2/finish.tcl
# the stamp stays outside the route folder, which the stage empties
$(ECO2)/route.sum: $(COMPACT_ROUTE)/6_final.sum FORCE
	@$(call stamp,$@,$(COMPACT_ROUTE_SETTINGS) $(ECO2_SCRIPTS) flow/compact/spares.csv $(SDC_FILES) $(COMPACT_ROUTE)/6_final.sum)
$(ECO2_ROUTE)/6_final.odb: $(ECO2)/route.sum | $(COMPACT_ROUTE)/6_final.odb
	rm -rf $(ECO2_ROUTE)
	mkdir -p $(ECO2_ROUTE)
	$(ECO2_ENV) ECO_START=$(COMPACT_ROUTE) ECO_SPARES=flow/compact/spares.csv \
		$(call layout,eco2/eco2.tcl,$(ECO2_ROUTE)/6_0_patched.log)
	for round in 1 2 3; do \
		$(ECO2_ENV) $(call layout,eco2/route.tcl,$(ECO2_ROUTE)/6_1_route_$$round.log) || exit 1; \
		test -f $(ECO2_ROUTE)/6_1_touched.def && break; \
	done; test -f $(ECO2_ROUTE)/6_1_touched.def || { echo "eco2: touched nets not routed in three rounds"; exit 1; }
	python3 eco2/splice.py $(ECO2_ROUTE)/6_0_patched.def $(ECO2_ROUTE)/6_1_touched.def $(ECO2_ROUTE)/6_final.def \
		$(ECO2_ROUTE)/nets_touched.txt $(ECO2_ROUTE)/nets_released.txt
	$(ECO2_ENV) $(call layout,eco2/finish.tcl,$(ECO2_ROUTE)/6_final.log)
$(ECO2_ROUTE)/6_final.gds: $(ECO2_ROUTE)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(ECO2_ROUTE)/6_final.def -rd top=$(TOP) -rd out=$@ \
		-rd lefs="$(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
		-rd cells="$(KIT_VIEWS)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
		-rd layer_map=$(KIT_VIEWS)/sg13g2.map
$(ECO2_ROUTE)/6_final.png: $(ECO2_ROUTE)/6_final.odb flow/picture.tcl
	FLOW_DEF=$(ECO2_ROUTE)/6_final.def FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(ECO2_ROUTE)/picture.log 2>&1

# the corner timing of release 2.0's stage on the changed layout; no mode and corner may lose more than 10 ps
# of worst setup or hold slack against release 2.0
$(ECO2_ROUTE)/corner_timing.txt: $(ECO2_ROUTE)/6_final.odb flow/compact/corner_timing.tcl $(COMPACT_ROUTE)/corner_timing.txt \
		eco2/slack_lost.tcl
	rm -rf $(ECO2_ROUTE)/corner_timing
	for mode in func_full func_half scan_shift; do for corner in slow typ fast; do \
		TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_BUILD=$(ECO2_ROUTE)/corner_timing $(ECO2_ENV) \
			TIMING_THROUGH=$(ECO2_ROUTE)/spares_used.csv \
			openroad -no_splash -exit flow/compact/corner_timing.tcl > $(ECO2_ROUTE)/corner_timing_$${mode}_$$corner.log \
			2>&1 || { tail -5 $(ECO2_ROUTE)/corner_timing_$${mode}_$$corner.log; exit 1; }; done; done
	tclsh eco2/slack_lost.tcl $(COMPACT_ROUTE)/corner_timing.txt $(ECO2_ROUTE)/corner_timing/corner_timing.txt
	for mode in func_full func_half scan_shift; do for corner in slow typ fast; do \
		sed "s/^/$$mode $$corner /" $(ECO2_ROUTE)/corner_timing/$${mode}_$${corner}_through.txt; done; done \
		> $(ECO2_ROUTE)/new_paths.txt
	cp $(ECO2_ROUTE)/corner_timing/corner_timing.txt $@

.PHONY: eco2-route eco2-equivalence
eco2-route: $(ECO2_ROUTE)/6_final.gds $(ECO2_ROUTE)/6_final.png $(ECO2_ROUTE)/corner_timing.txt
eco2-equivalence: $(ECO2_ROUTE)/6_final.odb $(ECO2_FLOW)/1_synth.v
	$(call equivalence,$(TOP),$(ECO2_ROUTE)/6_final.v,$(ECO2)/equivalence,$(ECO2_FLOW)/synth/stages,$(ECO2_RTL))

# the free and used spare lists are generated by the stage and committed; the committed copies must be the
# ones that the stage wrote
.PHONY: eco2-lists
eco2-lists:
	@cmp $(ECO2_ROUTE)/spares.csv eco2/spares.csv && cmp $(ECO2_ROUTE)/spares_used.csv eco2/spares_used.csv \
		|| { echo "CHECK FAIL eco2 lists: eco2/spares.csv or eco2/spares_used.csv differs from the stage's"; exit 1; }
	@echo "CHECK PASS eco2 lists"

# views and own checks of revision 2.1, on its layout with sign-off's extraction of it and its patched
# sources, with the views and abstract of release 2.0 as the reference
ECO2_PARASITICS := build/signoff/$(TOP)_compact_eco2/parasitics
ECO2_CHECKS = CHECK_ROUTE=$(ECO2_ROUTE) PARASITICS=$(ECO2_PARASITICS) VIEWS=$(ECO2)/views GATE_NAME=2.1 \
	CHECK_DESIGN=$(ECO2_SRC)/design.json SWITCH_SLOW_SPEF=$(ECO2_PARASITICS)/slow_1p08V_125C.spef \
	CHECK_SPARES=eco2/spares.csv CHECK_UNCHAINED=eco2/unchained.txt COMPACT_FLOW_DEF=$(ECO2_ROUTE)/6_final.def \
	CHECK_DEF=$(ECO2_ROUTE)/6_final.def SPARE_LIST=eco2/spares.csv SPARES_USED=eco2/spares_used.csv \
	RELEASE_VIEWS=$(COMPACT)/views ABSTRACT_CHANGES=eco2/abstract_changes.txt
ECO2_OWN_CHECKS := $(COMPACT_OWN_CHECKS) check-abstract-change eco2-lists eco2-masks
.PHONY: eco2-views eco2-own-checks eco2-check-scan eco2-masks
eco2-views:
	$(MAKE) --no-print-directory views $(ECO2_CHECKS)
eco2-own-checks: $(ECO2_SRC)/design.json
	@$(MAKE) --no-print-directory own-checks $(ECO2_CHECKS) OWN_CHECKS="$(ECO2_OWN_CHECKS)"; status=$$?; \
	$(MAKE) --no-print-directory views-changed $(ECO2_CHECKS); exit $$status
eco2-check-scan:
	$(MAKE) --no-print-directory check-scan $(ECO2_CHECKS)

# masks to make again: the layers whose GDS differs from release 2.0's
eco2-masks: $(ECO2_ROUTE)/6_final.gds $(COMPACT_ROUTE)/6_final.gds
	$(PYTHON_EXE) eco2/masks.py $(COMPACT_ROUTE)/6_final.gds $(ECO2_ROUTE)/6_final.gds $(KIT_TECH)/sg13g2.lyp \
		| tee $(ECO2_ROUTE)/masks.txt

signoff: $(ECO2_ROUTE)/6_final.gds $(ECO2_ROUTE)/6_final.png $(ECO2_ROUTE)/corner_timing.txt $(ECO2_SRC)/design.json \
	$(ECO2_FLOW)/1_synth.v

# the stage's slack rule on its committed table, for the planted fault
.PHONY: eco2-check-slack
eco2-check-slack:
	tclsh eco2/slack_lost.tcl $(COMPACT_ROUTE)/corner_timing.txt $(ECO2_ROUTE)/corner_timing.txt

# the spares in use and the nets routed again, highlighted where they lie
$(ECO2_ROUTE)/cells.png: $(ECO2_ROUTE)/6_final.odb eco2/picture.tcl
	cat $(ECO2_ROUTE)/nets_touched.txt $$(ls $(ECO2_ROUTE)/nets_released.txt 2>/dev/null) > $(ECO2_ROUTE)/nets_picture.txt
	FLOW_DEF=$(ECO2_ROUTE)/6_final.def FLOW_IMAGE=$(abspath $@) ECO_USED=$(ECO2_ROUTE)/spares_used.csv \
		ECO_NETS=$(ECO2_ROUTE)/nets_picture.txt QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -exit eco2/picture.tcl > $(ECO2_ROUTE)/cells_picture.log 2>&1
eco2-route: $(ECO2_ROUTE)/cells.png

include rev3/rev3.mk rev3/layout.mk rev3/checks.mk rev3/errata.mk
include g156/g156.mk g156/layout.mk g156/checks.mk g156/errata.mk g156/monitor.mk g156/mends.mk
