# release 4.0: the 156.25 MHz grade of revision 3.0, revision 3.0's sources with the patches in g156/ on top,
# in a copy under build/, with the grade's constraints
G156 := build/g156
G156_SRC := $(G156)/src
G156_FLOW := $(G156)/flow
G156_PATCHES := $(REV3_PATCHES) g156/rtl.patch g156/mend.patch g156/tb.patch
G156_SDC := constraints/func_full_156.sdc
$(G156)/src.sum: FORCE
	@$(call stamp,$@,$(G156_PATCHES) eco/design.py design.json $(RTL) $(wildcard tb/*.sv))
$(G156_SRC)/design.json: $(G156)/src.sum
	rm -rf $(G156_SRC)
	mkdir -p $(G156_SRC)
	cp -r rtl tb design.json $(G156_SRC)/
	for patch in $(G156_PATCHES); do patch -s -d $(G156_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design.py $(G156_SRC)

G156_SIGNOFF := signoff/$(TOP)_156.toml
.PHONY: g156-src g156-bench g156-coverage g156-mutants
g156-src: $(G156_SRC)/design.json
g156-bench: g156-src
	signoff run $(G156_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/g156-bench
g156-coverage: g156-src
	signoff run $(G156_SIGNOFF) -j $(THREADS) --only coverage --out build/signoff/g156-coverage
g156-mutants: g156-src
	signoff run $(G156_SIGNOFF) -j $(THREADS) --only mutants --out build/signoff/g156-mutants

# trial: revision 3.0's sources unchanged, synthesized and placed with revision 3.0's flow at the grade's clocks,
# for the map of the paths that miss
G156_TRIAL := $(G156)/trial
G156_TRIAL_ENV := FLOW_VARIANT=rev3 FLOW_GRADE=_156 FLOW_BUILD=$(G156_TRIAL) FLOW_SDC=$(G156_SDC)
$(G156_TRIAL)/synth.sum: FORCE
	@$(call stamp,$@,tools/synth.tcl tools/tools.mk $(SDC_FILES) $(REV3_PATCHES) $(RTL))
$(G156_TRIAL)/1_synth.v: $(G156_TRIAL)/synth.sum | $(REV3_SRC)/design.json
	mkdir -p $(G156_TRIAL)/synth
	$(call synthesize,$(TOP),$(G156_TRIAL)/synth,$(G156_SDC),$(REV3_RTL))
	cp $(G156_TRIAL)/synth/synth.v $@

# placement stages: name, script, stage before, file of the stage before, scripts that it sources
define g156_trial_stage
$(G156_TRIAL)/$(1).sum: $(G156_TRIAL)/$(3).sum FORCE
	@$$(call stamp,$$@,$(REV3_SETTINGS) flow/$(2).tcl $(5) $(SDC_FILES) $(G156_TRIAL)/$(3).sum)
$(G156_TRIAL)/$(1).odb: $(G156_TRIAL)/$(1).sum | $(G156_TRIAL)/$(4)
	$(G156_TRIAL_ENV) $$(call layout,flow/$(2).tcl,$(G156_TRIAL)/$(1).log)
endef
$(eval $(call g156_trial_stage,2_1_floorplan,floorplan,synth,1_synth.v))
$(eval $(call g156_trial_stage,2_2_scan_swap,compact/scan_swap,2_1_floorplan,2_1_floorplan.odb,flow/scan_swap.tcl flow/compact/spares.tcl))
$(eval $(call g156_trial_stage,2_3_grid,grid,2_2_scan_swap,2_2_scan_swap.odb))
$(eval $(call g156_trial_stage,3_1_global_place,global_place,2_3_grid,2_3_grid.odb))
$(eval $(call g156_trial_stage,3_2_scan_stitch,scan_stitch,3_1_global_place,3_1_global_place.odb))
$(eval $(call g156_trial_stage,3_3_detail_place,detail_place,3_2_scan_stitch,3_2_scan_stitch.odb))

.PHONY: g156-trial
g156-trial: $(G156_TRIAL)/3_3_detail_place.odb

# the trial's clock tree and global route, with revision 3.0's route settings, for the map with the tree in
G156_TRIAL_ROUTE := $(G156)/trial_route
define g156_trial_route_stage
$(G156_TRIAL_ROUTE)/$(1).sum: $(3).sum FORCE
	@$$(call stamp,$$@,$(REV3_ROUTE_SETTINGS) flow/$(2).tcl $(SDC_FILES) $(3).sum)
$(G156_TRIAL_ROUTE)/$(1).odb: $(G156_TRIAL_ROUTE)/$(1).sum | $(3).odb
	$(G156_TRIAL_ENV) ROUTE_BUILD=$(G156_TRIAL_ROUTE) $$(call layout,flow/$(2).tcl,$(G156_TRIAL_ROUTE)/$(1).log)
endef
$(eval $(call g156_trial_route_stage,4_1_clock_tree,clock_tree,$(G156_TRIAL)/3_3_detail_place))
$(eval $(call g156_trial_route_stage,5_1_global_route,global_route,$(G156_TRIAL_ROUTE)/4_1_clock_tree))
.PHONY: g156-trial-route
g156-trial-route: $(G156_TRIAL_ROUTE)/5_1_global_route.odb

# equivalence of the placed netlist with the grade's RTL, and the early sign-off of its placement
.PHONY: g156-equivalence g156-early
g156-equivalence: $(G156_FLOW)/3_3_detail_place.odb
	$(call equivalence,$(TOP),$(G156_FLOW)/3_3_detail_place.v,$(G156)/equivalence,$(G156_FLOW)/synth/stages,$(G156_RTL))
g156-early: $(G156_FLOW)/3_3_detail_place.odb
	signoff run $(G156_SIGNOFF) --early $(G156_FLOW)/3_3_detail_place.def --out build/signoff/g156-early
