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
