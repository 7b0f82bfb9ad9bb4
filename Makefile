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

# checks
check-flow: $(FLOW)/3_3_detail_place.odb
	FLOW_DEF=$(FLOW)/3_3_detail_place.def openroad -no_splash -exit checks/flow_check.tcl

equivalence: $(FLOW)/3_3_detail_place.odb
	$(call equivalence,$(TOP),$(FLOW)/3_3_detail_place.v,$(FLOW)/equivalence,$(FLOW)/synth/stages,$(RTL))

early: $(FLOW)/3_3_detail_place.odb
	signoff run $(SIGNOFF) --early $(FLOW)/3_3_detail_place.def

ci-flow: check-flow equivalence early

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

# whole sign-off: the command on the routed layout, then the project's own checks
signoff:
	signoff run $(SIGNOFF) -j $(THREADS); status=$$?; \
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

check-clock-tree: $(ROUTE)/6_final.odb
	$(CHECK_TOOLS) checks/clock_report.sh $(ROUTE)/6_final.def

signoff: $(ROUTE)/6_final.gds

# own checks: clock switching, four-state reset, scan shift, clock insertion and skew
.PHONY: check-clock-switch check-clock-switch-top check-clock-switch-routed check-four-state \
	check-four-state-netlist check-scan own-checks
check-clock-switch:
	$(CHECK_TOOLS) checks/clock_switch.sh unit
check-clock-switch-top: $(FLOW)/1_synth.v
	$(CHECK_TOOLS) CHECK_NETLIST=$(FLOW)/1_synth.v checks/clock_switch.sh top
check-clock-switch-routed: $(ROUTE)/6_final.odb
	$(CHECK_TOOLS) CHECK_NETLIST=$(ROUTE)/6_final.v CHECK_DEF=$(ROUTE)/6_final.def \
		CHECK_SPEF=$(ROUTE)/6_final.spef checks/clock_switch.sh top
check-four-state:
	$(CHECK_TOOLS) checks/four_state.sh rtl
check-four-state-netlist: $(ROUTE)/6_final.odb
	$(CHECK_TOOLS) CHECK_NETLIST=$(ROUTE)/6_final.v checks/four_state.sh netlist
check-scan: $(ROUTE)/6_final.odb
	$(CHECK_TOOLS) checks/scan_shift.sh $(ROUTE)/6_final.def $(ROUTE)/6_final.v

# every own check runs, and the target fails if any of them failed
OWN_CHECKS := check-clock-switch-routed check-four-state check-four-state-netlist check-scan check-clock-tree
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

$(VIEWS)/$(TOP)_%.lib: $(ROUTE)/6_final.odb flow/views.tcl $(SDC_FILES)
	mkdir -p $(VIEWS)
	VIEW_MODE=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) VIEW_CORNER=$(word 3,$(subst _, ,$*)) \
		$(call layout,flow/views.tcl,$(VIEWS)/$*.log)

$(VIEWS)/$(TOP).lef: $(ROUTE)/6_final.odb flow/abstract.tcl
	mkdir -p $(VIEWS)
	$(call layout,flow/abstract.tcl,$(VIEWS)/abstract.log)

.PHONY: views
views: $(VIEW_LIBS) $(VIEWS)/$(TOP).lef $(ROUTE)/6_final.gds
	cp $(ROUTE)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(ROUTE)/6_final.v $(VIEWS)/$(TOP).v
	cp $(ROUTE)/6_final.spef $(VIEWS)/$(TOP).spef
	cp constraints/*.sdc $(VIEWS)/
	ls -l $(VIEWS)
