# revision 3.0 layout
# the patched copy synthesized again and laid out afresh in release 1.0's floorplan, with the derivative's
# spare-cell grid, by the flow's rev3 variant in a build folder of its own
REV3_FLOW := $(REV3)/flow
REV3_ROUTE := $(REV3)/route
REV3_RTL := $(addprefix $(REV3_SRC)/,$(RTL))
REV3_SETTINGS := flow/settings.tcl flow/rev3/settings.tcl
REV3_ENV := FLOW_VARIANT=rev3 FLOW_BUILD=$(REV3_FLOW) ROUTE_BUILD=$(REV3_ROUTE)

# synthesis of the patched copy, with the release's script and constraints
$(REV3_FLOW)/synth.sum: FORCE
	@$(call stamp,$@,tools/synth.tcl tools/tools.mk $(SDC_FILES) eco/rtl.patch eco2/rtl.patch rev3/rtl.patch $(RTL))
$(REV3_FLOW)/1_synth.v: $(REV3_FLOW)/synth.sum | $(REV3_SRC)/design.json
	mkdir -p $(REV3_FLOW)/synth
	$(call synthesize,$(TOP),$(REV3_FLOW)/synth,$(SDC),$(REV3_RTL))
	cp $(REV3_FLOW)/synth/synth.v $@

# placement stages: name, script, stage before, file of the stage before, scripts that it sources
define rev3_stage
$(REV3_FLOW)/$(1).sum: $(REV3_FLOW)/$(3).sum FORCE
	@$$(call stamp,$$@,$(REV3_SETTINGS) flow/$(2).tcl $(5) $(SDC_FILES) $(REV3_FLOW)/$(3).sum)
$(REV3_FLOW)/$(1).odb: $(REV3_FLOW)/$(1).sum | $(REV3_FLOW)/$(4)
	$(REV3_ENV) $$(call layout,flow/$(2).tcl,$(REV3_FLOW)/$(1).log)
endef
$(eval $(call rev3_stage,2_1_floorplan,floorplan,synth,1_synth.v))
$(eval $(call rev3_stage,2_2_scan_swap,compact/scan_swap,2_1_floorplan,2_1_floorplan.odb,flow/scan_swap.tcl flow/compact/spares.tcl))
$(eval $(call rev3_stage,2_3_grid,grid,2_2_scan_swap,2_2_scan_swap.odb))
$(eval $(call rev3_stage,3_1_global_place,global_place,2_3_grid,2_3_grid.odb))
$(eval $(call rev3_stage,3_2_scan_stitch,scan_stitch,3_1_global_place,3_1_global_place.odb))
$(eval $(call rev3_stage,3_3_detail_place,detail_place,3_2_scan_stitch,3_2_scan_stitch.odb))

.PHONY: rev3-synth rev3-floorplan rev3-place
rev3-synth: $(REV3_FLOW)/1_synth.v
rev3-floorplan: $(REV3_FLOW)/2_3_grid.odb
rev3-place: $(REV3_FLOW)/3_3_detail_place.odb

# routing stages: name, script, stage before (its stamp and its file)
REV3_ROUTE_SETTINGS := $(REV3_SETTINGS) flow/route_settings.tcl flow/rev3/route_settings.tcl flow/rev3/roots.tcl \
	flow/compact/parasitics.tcl \
	tools/extraction.tcl
define rev3_route_stage
$(REV3_ROUTE)/$(1).sum: $(3).sum FORCE
	@$$(call stamp,$$@,$(REV3_ROUTE_SETTINGS) flow/$(2).tcl $(SDC_FILES) $(3).sum)
$(REV3_ROUTE)/$(1).odb: $(REV3_ROUTE)/$(1).sum | $(3).odb
	$(REV3_ENV) $$(call layout,flow/$(2).tcl,$(REV3_ROUTE)/$(1).log)
endef
$(eval $(call rev3_route_stage,4_1_clock_tree,clock_tree,$(REV3_FLOW)/3_3_detail_place))
$(eval $(call rev3_route_stage,5_1_global_route,global_route,$(REV3_ROUTE)/4_1_clock_tree))
$(eval $(call rev3_route_stage,5_2_detail_route,detail_route,$(REV3_ROUTE)/5_1_global_route))

.PHONY: rev3-clock-tree rev3-global-route rev3-detail-route
rev3-clock-tree: $(REV3_ROUTE)/4_1_clock_tree.odb
rev3-global-route: $(REV3_ROUTE)/5_1_global_route.odb
rev3-detail-route: $(REV3_ROUTE)/5_2_detail_route.odb

# corner timing of a routed DEF, one mode and corner a session, as sign-off times them: $(call rev3_timing,folder,def,corners)
rev3_timing = mkdir -p $(1); for mode in func_full func_half scan_shift; do for corner in $(3); do \
	TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_BUILD=$(1) TIMING_DEF=$(2) $(REV3_ENV) \
		openroad -threads 4 -no_splash -exit flow/compact/corner_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
		|| { tail -5 $(1)/$${mode}_$$corner.log; exit 1; }; done; done

# ECO stage: each round times the routed layout at the slow and fast corners, and the router repairs what
# misses on the same extraction and routes the changed nets, for at most three rounds
$(REV3_ROUTE)/5_3_eco.sum: $(REV3_ROUTE)/5_2_detail_route.sum FORCE
	@$(call stamp,$@,$(REV3_ROUTE_SETTINGS) flow/rev3/eco.tcl flow/compact/corner_timing.tcl $(SDC_FILES) \
		$(REV3_ROUTE)/5_2_detail_route.sum)
$(REV3_ROUTE)/5_3_eco.odb: $(REV3_ROUTE)/5_3_eco.sum | $(REV3_ROUTE)/5_2_detail_route.odb
	rm -rf $(REV3_ROUTE)/eco $(REV3_ROUTE)/5_3_eco.odb $(REV3_ROUTE)/5_3_eco.def
	start=$(REV3_ROUTE)/5_2_detail_route; for round in 1 2 3 4; do \
		timing=$(REV3_ROUTE)/eco/round_$$round; $(call rev3_timing,$$timing,$$start.def,slow fast); \
		cat $$timing/corner_timing.txt; \
		if [ $$round = 4 ]; then echo "eco: misses left after three rounds"; break; fi; \
		ECO_START=$$start.odb ECO_TIMING=$$timing $(REV3_ENV) $(call layout,flow/rev3/eco.tcl,$(REV3_ROUTE)/5_3_eco_$$round.log); \
		test -f $$timing/met && break; \
		start=$(REV3_ROUTE)/5_3_eco; done; \
	if [ $$start = $(REV3_ROUTE)/5_2_detail_route ]; then cp $$start.odb $(REV3_ROUTE)/5_3_eco.odb; \
		cp $$start.def $(REV3_ROUTE)/5_3_eco.def; fi
$(eval $(call rev3_route_stage,6_final,finish,$(REV3_ROUTE)/5_3_eco))

$(REV3_ROUTE)/6_final.gds: $(REV3_ROUTE)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(REV3_ROUTE)/6_final.def -rd top=$(TOP) -rd out=$@ \
		-rd lefs="$(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
		-rd cells="$(KIT_VIEWS)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
		-rd layer_map=$(KIT_VIEWS)/sg13g2.map
$(REV3_ROUTE)/6_final.png: $(REV3_ROUTE)/6_final.odb flow/picture.tcl
	FLOW_DEF=$(REV3_ROUTE)/6_final.def FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(REV3_ROUTE)/picture.log 2>&1

# the routed layout's worst setup and hold of each mode and corner
$(REV3_ROUTE)/corner_timing.txt: $(REV3_ROUTE)/6_final.odb flow/compact/corner_timing.tcl
	rm -rf $(REV3_ROUTE)/corner_timing
	$(call rev3_timing,$(REV3_ROUTE)/corner_timing,$(REV3_ROUTE)/6_final.def,slow typ fast)
	cp $(REV3_ROUTE)/corner_timing/corner_timing.txt $@
	cat $@

.PHONY: rev3-eco rev3-route
rev3-eco: $(REV3_ROUTE)/5_3_eco.odb
rev3-route: $(REV3_ROUTE)/6_final.gds $(REV3_ROUTE)/6_final.png $(REV3_ROUTE)/corner_timing.txt

signoff: $(REV3_ROUTE)/6_final.gds $(REV3_ROUTE)/6_final.png $(REV3_ROUTE)/corner_timing.txt $(REV3_SRC)/design.json

# the spare list is generated by the scan swap stage and committed; the committed copy must be the one that the
# stage wrote
.PHONY: rev3-lists
rev3-lists:
	@cmp $(REV3_FLOW)/spares.csv rev3/spares.csv \
		|| { echo "CHECK FAIL rev3 lists: rev3/spares.csv differs from the stage's"; exit 1; }
	@echo "CHECK PASS rev3 lists"

# views and own checks of revision 3.0, on its layout with sign-off's extraction of it and its patched sources,
# with release 1.1's abstract as the reference of the pins
REV3_PARASITICS := build/signoff/$(TOP)_rev3/parasitics
REV3_LAYOUT_CHECKS = CHECK_ROUTE=$(REV3_ROUTE) PARASITICS=$(REV3_PARASITICS) VIEWS=$(REV3)/views GATE_NAME=3.0 \
	CHECK_DESIGN=$(REV3_SRC)/design.json SWITCH_SLOW_SPEF=$(REV3_PARASITICS)/slow_1p08V_125C.spef \
	CHECK_SPARES=rev3/spares.csv CHECK_DEF=$(REV3_ROUTE)/6_final.def SPARE_LIST=rev3/spares.csv \
	RELEASE_VIEWS=$(ECO)/views ABSTRACT_CHANGES=rev3/abstract_changes.txt CHECK_ARRIVAL_NS=5.0
REV3_CHECKS = $(REV3_LAYOUT_CHECKS)

.PHONY: rev3-views rev3-check-clock-tree rev3-check-flow rev3-check-scan rev3-check-four-state-netlist \
	rev3-check-spares rev3-check-reset-reach rev3-check-clock-phase rev3-check-clock-switch rev3-check-views \
	rev3-own-checks
rev3-views:
	$(MAKE) --no-print-directory views $(REV3_LAYOUT_CHECKS)
rev3-check-clock-tree:
	$(MAKE) --no-print-directory check-clock-tree $(REV3_LAYOUT_CHECKS) CLOCK_PARASITICS=$(REV3_PARASITICS)

# the floorplan and scan targets, on the placement or on the routed layout, with release 1.0's settings and
# pin order
REV3_FLOW_DEF := $(REV3_FLOW)/3_3_detail_place.def
REV3_ORDER_DEF := $(FLOW)/3_3_detail_place.def
rev3-check-flow:
	FLOW_DEF=$(REV3_FLOW_DEF) CHECK_ORDER_DEF=$(REV3_ORDER_DEF) openroad -no_splash -exit checks/flow_check.tcl
rev3-check-scan:
	$(MAKE) --no-print-directory check-scan $(REV3_LAYOUT_CHECKS)
rev3-check-four-state-netlist: rev3-src
	$(MAKE) --no-print-directory check-four-state-netlist $(REV3_LAYOUT_CHECKS) CHECK_CASES="$(REV3_FOUR_STATE_CASES)" \
		CHECK_OUT=build/checks/four_state/rev3_netlist
rev3-check-spares:
	$(MAKE) --no-print-directory check-spares $(REV3_LAYOUT_CHECKS)
rev3-check-reset-reach:
	$(MAKE) --no-print-directory check-reset-reach $(REV3_LAYOUT_CHECKS)

# steady-state phases at the mux outputs by the timer, at the slow, typical and fast corners
rev3-check-clock-phase:
	@mkdir -p build/checks/clock_phase/rev3; status=0; \
	for view in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do corner=$${view%%_*}; \
		$(CHECK_TOOLS) CHECK_CORNER=$$corner CHECK_ODB=$(REV3_ROUTE)/6_final.odb CHECK_SPEF=$(REV3_PARASITICS)/$$view.spef \
			sh -c '$$LAYOUT checks/clock_phase.tcl' > build/checks/clock_phase/rev3/$$corner.log 2>&1 || status=1; \
		grep -E '^(corner|mode|func|under|CHECK)' build/checks/clock_phase/rev3/$$corner.log \
			|| echo "CHECK FAIL clock_phase: no result at the $$corner corner"; done; exit $$status

# clock switching on the routed netlist at the three corners
rev3-check-clock-switch: rev3-src
	@status=0; for check in check-clock-switch-routed check-clock-switch-typ check-clock-switch-fast; do \
		$(MAKE) --no-print-directory $$check $(REV3_LAYOUT_CHECKS) GATE_KNOWN= || status=1; done; exit $$status

# the hand-off views against the layout, and the abstract against release 1.1's, whose pins must be the same
rev3-check-views:
	@status=0; for check in check-liberty-views check-abstract check-view-constraints check-abstract-change; do \
		$(MAKE) --no-print-directory $$check $(REV3_LAYOUT_CHECKS) || status=1; done; exit $$status

# every own check of revision 3.0 runs, and the target fails if any of them failed. The gate-level check and
# the reset-phase sweep take the same variables.
REV3_OWN_CHECKS := rev3-check-clock-tree rev3-check-flow rev3-check-scan rev3-check-four-state \
	rev3-check-four-state-netlist rev3-check-spares rev3-check-reset-reach rev3-check-clock-phase \
	rev3-check-clock-switch rev3-check-views rev3-lists rev3-check-fifo rev3-check-gate-sim rev3-check-reset-sweep
rev3-own-checks: rev3-src
	@failed=""; for check in $(REV3_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check REV3_FLOW_DEF=$(REV3_ROUTE)/6_final.def || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "revision 3.0 own checks failed:$$failed"; exit 1; fi; \
	echo "revision 3.0 own checks passed"
