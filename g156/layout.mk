# layout of the 156.25 MHz grade
# the grade's copy synthesized at 6.4 ns and laid out afresh in release 1.1's outline and pin places, with
# revision 3.0's spare-cell grid, by the flow's g156 variant in a build folder of its own
G156_ROUTE := $(G156)/route
G156_RTL := $(addprefix $(G156_SRC)/,$(RTL))
G156_SETTINGS := flow/settings.tcl flow/rev3/settings.tcl flow/g156/settings.tcl
G156_ENV := FLOW_VARIANT=g156 FLOW_GRADE=_156 FLOW_SDC=$(G156_SDC) FLOW_BUILD=$(G156_FLOW) ROUTE_BUILD=$(G156_ROUTE)

# synthesis of the patched copy, with the release's script and constraints
$(G156_FLOW)/synth.sum: FORCE
	@$(call stamp,$@,tools/synth.tcl tools/tools.mk $(SDC_FILES) $(filter-out %tb.patch,$(G156_PATCHES)) $(RTL))
$(G156_FLOW)/1_synth.v: $(G156_FLOW)/synth.sum | $(G156_SRC)/design.json
	mkdir -p $(G156_FLOW)/synth
	$(call synthesize,$(TOP),$(G156_FLOW)/synth,$(G156_SDC),$(G156_RTL))
	cp $(G156_FLOW)/synth/synth.v $@

# placement stages: name, script, stage before, file of the stage before, scripts that it sources
define g156_stage
$(G156_FLOW)/$(1).sum: $(G156_FLOW)/$(3).sum FORCE
	@$$(call stamp,$$@,$(G156_SETTINGS) flow/$(2).tcl $(5) $(SDC_FILES) $(G156_FLOW)/$(3).sum)
$(G156_FLOW)/$(1).odb: $(G156_FLOW)/$(1).sum | $(G156_FLOW)/$(4)
	$(G156_ENV) $$(call layout,flow/$(2).tcl,$(G156_FLOW)/$(1).log)
endef
$(eval $(call g156_stage,2_1_floorplan,floorplan,synth,1_synth.v))
$(eval $(call g156_stage,2_2_scan_swap,compact/scan_swap,2_1_floorplan,2_1_floorplan.odb,flow/scan_swap.tcl flow/compact/spares.tcl))
$(eval $(call g156_stage,2_3_grid,grid,2_2_scan_swap,2_2_scan_swap.odb))
$(eval $(call g156_stage,3_1_global_place,global_place,2_3_grid,2_3_grid.odb))
$(eval $(call g156_stage,3_2_scan_stitch,scan_stitch,3_1_global_place,3_1_global_place.odb))
$(eval $(call g156_stage,3_3_detail_place,detail_place,3_2_scan_stitch,3_2_scan_stitch.odb))

.PHONY: g156-synth g156-floorplan g156-place
g156-synth: $(G156_FLOW)/1_synth.v
g156-floorplan: $(G156_FLOW)/2_3_grid.odb
g156-place: $(G156_FLOW)/3_3_detail_place.odb

# routing stages: name, script, stage before (its stamp and its file)
G156_ROUTE_SETTINGS := $(G156_SETTINGS) flow/route_settings.tcl flow/rev3/route_settings.tcl flow/g156/route_settings.tcl flow/rev3/roots.tcl flow/g156/roots.tcl \
	flow/compact/parasitics.tcl \
	tools/extraction.tcl
define g156_route_stage
$(G156_ROUTE)/$(1).sum: $(3).sum FORCE
	@$$(call stamp,$$@,$(G156_ROUTE_SETTINGS) flow/$(2).tcl $(SDC_FILES) $(3).sum)
$(G156_ROUTE)/$(1).odb: $(G156_ROUTE)/$(1).sum | $(3).odb
	$(G156_ENV) $$(call layout,flow/$(2).tcl,$(G156_ROUTE)/$(1).log)
endef
$(eval $(call g156_route_stage,4_1_clock_tree,clock_tree,$(G156_FLOW)/3_3_detail_place))
$(eval $(call g156_route_stage,5_1_global_route,global_route,$(G156_ROUTE)/4_1_clock_tree))
$(eval $(call g156_route_stage,5_2_detail_route,detail_route,$(G156_ROUTE)/5_1_global_route))

.PHONY: g156-clock-tree g156-global-route g156-detail-route
g156-clock-tree: $(G156_ROUTE)/4_1_clock_tree.odb
g156-global-route: $(G156_ROUTE)/5_1_global_route.odb
g156-detail-route: $(G156_ROUTE)/5_2_detail_route.odb

# corner timing of a routed DEF, one mode and corner a session, as sign-off times them: $(call g156_timing,folder,def,corners)
g156_timing = mkdir -p $(1); for mode in func_full func_half scan_shift; do for corner in $(3); do \
	TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_BUILD=$(1) TIMING_DEF=$(2) $(G156_ENV) \
		openroad -threads 4 -no_splash -exit flow/compact/corner_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
		|| { tail -5 $(1)/$${mode}_$$corner.log; exit 1; }; done; done

# ECO stage: each round times the routed layout at the slow and fast corners, and the router repairs what
# misses on the same extraction and routes the changed nets, for at most three rounds. A round can leave the
# layout worse than it found it (layout 2 went from -0.014 to -0.416 ns), so the stage keeps the timed layout
# with the best worst setup among those whose hold is met.
$(G156_ROUTE)/5_3_eco.sum: $(G156_ROUTE)/5_2_detail_route.sum FORCE
	@$(call stamp,$@,$(G156_ROUTE_SETTINGS) flow/rev3/eco.tcl flow/compact/corner_timing.tcl $(SDC_FILES) \
		$(G156_ROUTE)/5_2_detail_route.sum)
$(G156_ROUTE)/5_3_eco.odb: $(G156_ROUTE)/5_3_eco.sum | $(G156_ROUTE)/5_2_detail_route.odb
	rm -rf $(G156_ROUTE)/eco $(G156_ROUTE)/5_3_eco.odb $(G156_ROUTE)/5_3_eco.def
	start=$(G156_ROUTE)/5_2_detail_route; best=""; for round in 1 2 3 4; do \
		timing=$(G156_ROUTE)/eco/round_$$round; $(call g156_timing,$$timing,$$start.def,slow fast); \
		cat $$timing/corner_timing.txt; \
		setup=$$(awk 'NR > 1 && $$3 != "not" { print $$3 }' $$timing/corner_timing.txt | sort -g | head -n 1); \
		hold=$$(awk 'NR > 1 && $$4 != "run" { print $$4 }' $$timing/corner_timing.txt | sort -g | head -n 1); \
		if awk -v setup=$$setup -v hold=$$hold -v best="$$best" 'BEGIN { exit !(hold >= 0 && (best == "" || setup > best)) }'; then \
			best=$$setup; cp $$start.odb $(G156_ROUTE)/eco/best.odb; cp $$start.def $(G156_ROUTE)/eco/best.def; \
			echo "eco: round $$round's layout is the best so far, setup $$setup ns"; fi; \
		if [ $$round = 4 ]; then echo "eco: misses left after three rounds"; break; fi; \
		ECO_START=$$start.odb ECO_TIMING=$$timing $(G156_ENV) $(call layout,flow/rev3/eco.tcl,$(G156_ROUTE)/5_3_eco_$$round.log); \
		test -f $$timing/met && break; \
		start=$(G156_ROUTE)/5_3_eco; done; \
	test -n "$$best" || { echo "eco: no timed layout meets hold"; exit 1; }; \
	cp $(G156_ROUTE)/eco/best.odb $(G156_ROUTE)/5_3_eco.odb; cp $(G156_ROUTE)/eco/best.def $(G156_ROUTE)/5_3_eco.def

$(G156_ROUTE)/6_final.sum: $(G156_ROUTE)/5_3_eco.sum FORCE
	@$(call stamp,$@,$(G156_ROUTE_SETTINGS) flow/finish.tcl $(SDC_FILES) $(G156_ROUTE)/5_3_eco.sum)
$(G156_ROUTE)/6_final.odb: $(G156_ROUTE)/6_final.sum | $(G156_ROUTE)/5_3_eco.odb
	FINISH_FROM=5_3_eco $(G156_ENV) $(call layout,flow/finish.tcl,$(G156_ROUTE)/6_final.log)

$(G156_ROUTE)/6_final.gds: $(G156_ROUTE)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(G156_ROUTE)/6_final.def -rd top=$(TOP) -rd out=$@ \
		-rd lefs="$(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
		-rd cells="$(KIT_VIEWS)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
		-rd layer_map=$(KIT_VIEWS)/sg13g2.map
$(G156_ROUTE)/6_final.png: $(G156_ROUTE)/6_final.odb flow/picture.tcl
	FLOW_DEF=$(G156_ROUTE)/6_final.def FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(G156_ROUTE)/picture.log 2>&1

# the routed layout's worst setup and hold of each mode and corner
$(G156_ROUTE)/corner_timing.txt: $(G156_ROUTE)/6_final.odb flow/compact/corner_timing.tcl
	rm -rf $(G156_ROUTE)/corner_timing
	$(call g156_timing,$(G156_ROUTE)/corner_timing,$(G156_ROUTE)/6_final.def,slow typ fast)
	cp $(G156_ROUTE)/corner_timing/corner_timing.txt $@
	cat $@

.PHONY: g156-eco g156-route
g156-eco: $(G156_ROUTE)/5_3_eco.odb
g156-route: $(G156_ROUTE)/6_final.gds $(G156_ROUTE)/6_final.png $(G156_ROUTE)/corner_timing.txt

signoff: $(G156_ROUTE)/6_final.gds $(G156_ROUTE)/6_final.png $(G156_ROUTE)/corner_timing.txt $(G156_SRC)/design.json

# the spare list is generated by the scan swap stage and committed; the committed copy must be the one that the
# stage wrote
.PHONY: g156-lists
g156-lists:
	@cmp $(G156_FLOW)/spares.csv g156/spares.csv \
		|| { echo "CHECK FAIL g156 lists: g156/spares.csv differs from the stage's"; exit 1; }
	@echo "CHECK PASS g156 lists"

# the grade's sources without the mends, which the proofs compare with revision 3.0's
G156_UNMENDED := $(G156)/unmended
$(G156)/unmended.sum: FORCE
	@$(call stamp,$@,$(REV3_PATCHES) g156/rtl.patch $(RTL) $(wildcard tb/*.sv) design.json)
$(G156_UNMENDED)/rtl/cfg_cdc.v: $(G156)/unmended.sum
	rm -rf $(G156_UNMENDED)
	mkdir -p $(G156_UNMENDED)
	cp -r rtl tb design.json $(G156_UNMENDED)/
	for patch in $(REV3_PATCHES) g156/rtl.patch; do patch -s -d $(G156_UNMENDED) -p1 < $$patch || exit 1; done

# the grade's timing changes against revision 3.0's units, the mends' reach, and the coefficient copies in the
# synthesized netlist
.PHONY: g156-check-equal
g156-check-equal: $(G156_SRC)/design.json $(REV3_SRC)/design.json $(G156_UNMENDED)/rtl/cfg_cdc.v $(G156_FLOW)/1_synth.v
	g156/equal/run.sh $(REV3_SRC) $(G156_UNMENDED) $(G156)/equal $(G156_FLOW)/1_synth.v $(G156_SRC)
