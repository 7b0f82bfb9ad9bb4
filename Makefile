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
ci: bench coverage mutants ci-flow

# whole sign-off: the command on the routed layout, the hand-off views from its extraction, then the
# project's own checks
signoff:
	signoff run $(SIGNOFF) -j $(THREADS); status=$$?; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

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

check-clock-tree:
	$(CHECK_TOOLS) checks/clock_report.sh $(ROUTE)/6_final.def

signoff: $(ROUTE)/6_final.gds

# own checks: clock switching, four-state reset, scan shift, clock insertion and skew
.PHONY: check-clock-switch check-clock-switch-top check-clock-switch-routed check-four-state \
	check-four-state-netlist check-scan own-checks
check-clock-switch:
	$(CHECK_TOOLS) checks/clock_switch.sh unit
check-clock-switch-top: $(FLOW)/1_synth.v
	$(CHECK_TOOLS) CHECK_NETLIST=$(FLOW)/1_synth.v checks/clock_switch.sh top
check-clock-switch-routed:
	$(CHECK_TOOLS) CHECK_NETLIST=$(ROUTE)/6_final.v CHECK_DEF=$(ROUTE)/6_final.def \
		CHECK_SPEF=$(ROUTE)/6_final.spef checks/clock_switch.sh top
# the fast and typical corners take sign-off's extraction of that corner, which a sign-off run leaves behind
PARASITICS := build/signoff/$(TOP)/parasitics
.PHONY: check-clock-switch-fast check-clock-switch-typ check-clock-phase
check-clock-switch-fast:
	$(CHECK_TOOLS) CHECK_CORNER=fast CHECK_NETLIST=$(ROUTE)/6_final.v CHECK_DEF=$(ROUTE)/6_final.def \
		CHECK_SPEF=$(PARASITICS)/fast_1p32V_m40C.spef checks/clock_switch.sh top
check-clock-switch-typ:
	$(CHECK_TOOLS) CHECK_CORNER=typ CHECK_NETLIST=$(ROUTE)/6_final.v CHECK_DEF=$(ROUTE)/6_final.def \
		CHECK_SPEF=$(PARASITICS)/typ_1p20V_25C.spef checks/clock_switch.sh top
# steady-state phases at the mux outputs by the timer, one session for each corner
check-clock-phase:
	@mkdir -p build/checks/clock_phase; status=0; \
	for view in slow_1p08V_125C fast_1p32V_m40C; do corner=$${view%%_*}; \
		$(CHECK_TOOLS) CHECK_CORNER=$$corner CHECK_ODB=$(ROUTE)/6_final.odb CHECK_SPEF=$(PARASITICS)/$$view.spef \
			sh -c '$$LAYOUT checks/clock_phase.tcl' > build/checks/clock_phase/$$corner.log 2>&1 || status=1; \
		grep -E '^(corner|mode|func|under|CHECK)' build/checks/clock_phase/$$corner.log \
			|| echo "CHECK FAIL clock_phase: no result at the $$corner corner"; done; exit $$status
check-four-state:
	$(CHECK_TOOLS) checks/four_state.sh rtl
check-four-state-netlist:
	$(CHECK_TOOLS) CHECK_NETLIST=$(ROUTE)/6_final.v checks/four_state.sh netlist
# passes only when the four-state check fails on the unreset stage of the core mux
.PHONY: check-four-state-fault
check-four-state-fault:
	! $(CHECK_TOOLS) CHECK_PATCH=tests/cases/four_state/core_mux_half_stage2_unreset.patch \
		CHECK_OUT=build/checks/four_state/fault checks/four_state.sh rtl
	grep -q '^CHECK FAIL core mux state' build/checks/four_state/fault/stopped_all.log
	@echo "four-state check failed on the unreset core mux stage, as it must"
check-scan:
	$(CHECK_TOOLS) checks/scan_shift.sh $(ROUTE)/6_final.def $(ROUTE)/6_final.v

# every own check runs, and the target fails if any of them failed
OWN_CHECKS := check-clock-switch-routed check-clock-switch-fast check-clock-phase check-four-state \
	check-four-state-netlist check-scan check-clock-tree check-liberty-views check-abstract check-view-constraints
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
$(VIEWS)/$(TOP)_%.lib: $(ROUTE)/6_final.odb flow/views.tcl $(SDC_FILES) $(VIEWS)/$(TOP)_$$(call view_corner,$$*).spef
	mkdir -p $(VIEWS)
	VIEW_MODE=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) VIEW_CORNER=$(call view_corner,$*) \
		VIEW_SPEF=$(VIEWS)/$(TOP)_$(call view_corner,$*).spef $(call layout,flow/views.tcl,$(VIEWS)/$*.log)

# sign-off's extraction of each corner, from which the timing views and the hand-off constraints are written.
# A sign-off run of the routed layout must come first.
$(VIEWS)/$(TOP)_slow.spef: $(PARASITICS)/slow_1p08V_125C.spef
	mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(TOP)_fast.spef: $(PARASITICS)/fast_1p32V_m40C.spef
	mkdir -p $(VIEWS)
	cp $< $@

# constraints of each mode with the port budgets resolved at both corners, one session a corner
$(VIEWS)/$(TOP)_%.sdc: $(ROUTE)/6_final.odb flow/view_constraints.tcl $(SDC_FILES) $(VIEW_SPEFS)
	rm -f $@.slow $@.fast
	VIEW_MODE=$* VIEW_CORNER=fast VIEW_SPEF=$(VIEWS)/$(TOP)_fast.spef \
		$(call layout,flow/view_constraints.tcl,$(VIEWS)/$*_constraints_fast.log)
	VIEW_MODE=$* VIEW_CORNER=slow VIEW_SPEF=$(VIEWS)/$(TOP)_slow.spef \
		$(call layout,flow/view_constraints.tcl,$(VIEWS)/$*_constraints_slow.log)

$(VIEWS)/$(TOP).lef: $(ROUTE)/6_final.odb flow/abstract.tcl
	mkdir -p $(VIEWS)
	$(call layout,flow/abstract.tcl,$(VIEWS)/abstract.log)

.PHONY: views
views: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/$(TOP).lef $(ROUTE)/6_final.gds
	cp $(ROUTE)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(ROUTE)/6_final.v $(VIEWS)/$(TOP).v
	cp $(PARASITICS)/typ_1p20V_25C.spef $(VIEWS)/$(TOP)_typ.spef
	ls -l $(VIEWS)

# hand-off views against the routed layout, read as they stand in $(VIEWS)
.PHONY: check-liberty-views check-abstract
check-liberty-views:
	$(CHECK_TOOLS) CHECK_VIEWS=$(VIEWS) CHECK_ROUTE=$(ROUTE) CHECK_PARASITICS=$(VIEWS) \
		sh -c 'exec $$LAYOUT checks/liberty_views.tcl'
check-abstract:
	$(CHECK_TOOLS) CHECK_LEF=$(VIEWS)/$(TOP).lef CHECK_ROUTE=$(ROUTE) sh -c 'exec $$LAYOUT checks/abstract.tcl'

# hand-off constraints against the project's on the routed layout, each mode and corner in sessions of their own
VIEW_CHECK = $(CHECK_TOOLS) CHECK_VIEWS=$(VIEWS) CHECK_ROUTE=$(ROUTE) CHECK_MODE=$$mode CHECK_CORNER=$$corner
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
