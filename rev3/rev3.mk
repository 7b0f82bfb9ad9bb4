# revision 3.0: revision 2.1's sources with the patches in rev3/ on top, in a copy under build/, synthesized
# again and laid out afresh in release 1.0's outline
REV3 := build/rev3
REV3_SRC := $(REV3)/src
REV3_PATCHES := $(ECO2_PATCHES) rev3/rtl.patch rev3/tb.patch
$(REV3)/src.sum: FORCE
	@$(call stamp,$@,$(REV3_PATCHES) eco/design.py design.json $(RTL) $(wildcard tb/*.sv))
$(REV3_SRC)/design.json: $(REV3)/src.sum
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r rtl tb design.json $(REV3_SRC)/
	for patch in $(REV3_PATCHES); do patch -s -d $(REV3_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design.py $(REV3_SRC)

REV3_SIGNOFF := signoff/$(TOP)_rev3.toml
.PHONY: rev3-src rev3-bench
rev3-src: $(REV3_SRC)/design.json
rev3-bench: rev3-src
	signoff run $(REV3_SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/rev3-bench

.PHONY: rev3-coverage rev3-mutants
rev3-coverage: rev3-src
	signoff run $(REV3_SIGNOFF) -j $(THREADS) --only coverage --out build/signoff/rev3-coverage
rev3-mutants: rev3-src
	signoff run $(REV3_SIGNOFF) -j $(THREADS) --only mutants --out build/signoff/rev3-mutants

# the four-state check with revision 3.0's cases: its power-up sequence keeps every mux input but pll_full low
# until the clock monitors have cleared their synchronizers, so the released cases that start with those inputs
# running unknown give way to it. The fault target passes only when the check fails with the pll_half monitor off.
REV3_FOUR_STATE_CASES := running half_all half_core rev3_power_up rev3_each
.PHONY: rev3-check-four-state rev3-check-four-state-fault
rev3-check-four-state: rev3-src
	$(MAKE) --no-print-directory check-four-state CHECK_DESIGN=$(REV3_SRC)/design.json \
		CHECK_CASES="$(REV3_FOUR_STATE_CASES)" CHECK_OUT=build/checks/four_state/rev3
rev3-check-four-state-fault: rev3-src
	! $(MAKE) --no-print-directory check-four-state CHECK_DESIGN=$(REV3_SRC)/design.json \
		CHECK_CASES="rev3_power_up rev3_each" CHECK_PATCH=tests/cases/four_state/rev3_monitor_off.patch \
		CHECK_OUT=build/checks/four_state/rev3_fault
	grep -q '^CHECK FAIL .* wrong mux samples' build/checks/four_state/rev3_fault/rev3_each.log
	@echo "four-state check failed with the pll_half monitor off, as it must"

# equivalence of the placed netlist with revision 3.0's RTL, and the early sign-off of its placement
.PHONY: rev3-equivalence rev3-early
rev3-equivalence: $(REV3)/flow/3_3_detail_place.odb
	$(call equivalence,$(TOP),$(REV3)/flow/3_3_detail_place.v,$(REV3)/equivalence,$(REV3)/flow/synth/stages,$(REV3_RTL))
rev3-early: $(REV3)/flow/3_3_detail_place.odb
	signoff run $(REV3_SIGNOFF) --early $(REV3)/flow/3_3_detail_place.def --out build/signoff/rev3-early
