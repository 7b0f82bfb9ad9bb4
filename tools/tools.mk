SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: $(call synthesize,top,folder,sdc,sources)
synthesize = gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# layout stage: $(call layout,script,log)
layout = laypnr -threads 8 -no_splash -exit -log $(2) $(1) > /dev/null \
	|| { grep -E 'ERROR|Error' $(2) | tail -5; exit 1; }

# equivalence of a layout netlist with the RTL: $(call equivalence,top,netlist,folder,stages,sources)
# the checker refuses links in its paths and inputs in its own folder, so it runs in the real folder
# with the inputs one level down. Scan outputs are left out of both sides and scan_en is held at 0.
equivalence = set -e; dir=$$(realpath -m $(3)); rm -rf $$dir; mkdir -p $$dir/in; \
	gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out -o $$dir/in/ref.v $(5) \
		> $$dir/ref.log 2>&1; \
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,//; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
		$(2) > $$dir/in/net.v; \
	cp -r $(4) $$dir/in/stages; \
	tools/eqcheck_job.sh $(1) > $$dir/job.yaml; \
	cd $$dir && eqcheck --config job.yaml > check.log 2>&1 || { tail -30 check.log; exit 1; }

# simulation: $(call simulate,top,files)
simulate = tools/simulate.sh --top $(1) $(2)
