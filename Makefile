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

.PHONY: mutants unit ci all synth floorplan place timing-placed ci-flow check-flow eqcheck early picture bench model signoff FORCE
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

eqcheck: $(FLOW)/3_3_detail_place.odb
	$(call equivalence,$(TOP),$(FLOW)/3_3_detail_place.v,$(FLOW)/eqcheck,$(FLOW)/synth/stages,$(RTL))

early: $(FLOW)/3_3_detail_place.odb
	signoff run $(SIGNOFF) --early $(FLOW)/3_3_detail_place.def

ci-flow: check-flow eqcheck early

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

# unit tests of the RTL owners and the reference models
unit:
	bash tests/unit/rx_dsp/run.sh
	bash tests/unit/datapath/run.sh
	bash tests/unit/clocking/run.sh
	bash tests/unit/rx_frame/run.sh
	bash tests/unit/tx_engine/run.sh
	python3 tests/model/test_link.py
	python3 model/reference.py --selftest

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# landing check
ci: bench mutants ci-flow

# whole sign-off
signoff:
	signoff run $(SIGNOFF) -j $(THREADS)
