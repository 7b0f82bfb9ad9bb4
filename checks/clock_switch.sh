#!/bin/sh
# checks/clock_switch.sh unit|top
set -eu

level=${1:-unit}
: "${SYNTHESIZE:?}" "${LAYOUT:?}" "${SIMULATE:?}"
cases=tests/cases/clock_switch
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
out=build/checks/clock_switch/$level
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "CHECK FAIL clock_switch $level: $*"
  exit 1
}

# sources, or a patched copy of them
rtl=rtl
if [ -n "${CHECK_PATCH:-}" ]; then
  rtl=$out/patched/rtl
  mkdir -p "$out/patched"
  cp -r rtl "$rtl"
  patch -s -d "$out/patched" -p1 < "$CHECK_PATCH" || fail "patch $CHECK_PATCH does not apply"
fi

case $level in
  unit)
    top=xcvr_clocking
    bench=clocking_switch_tb
    sdc=$cases/clocking.sdc
    netlist=$out/synth/synth.v
    mkdir -p "$out/synth"
    timeout 600 $SYNTHESIZE $top "$out/synth" "$sdc" \
      $rtl/xcvr_clocking.v $rtl/clk_mux.v $rtl/clk_gate.v $rtl/clk_test_mux.v \
      $rtl/sync_reset.v $rtl/sync_2ff.v > "$out/synth.log" 2>&1 || fail "synthesis, see $out/synth.log"
    ;;
  top)
    top=ocotillo_xcvr
    bench=xcvr_switch_tb
    sdc=constraints/func_full.sdc
    netlist=${CHECK_NETLIST:-build/flow/1_synth.v}
    [ -f "$netlist" ] || fail "no netlist $netlist"
    ;;
  *)
    fail "unknown level"
    ;;
esac

# slow-corner delays
CHECK_NETLIST=$netlist CHECK_TOP=$top CHECK_SDC=$sdc CHECK_SDF=$out/slow.sdf \
  timeout 600 $LAYOUT checks/write_sdf.tcl > "$out/sdf.log" 2>&1 || fail "delay file, see $out/sdf.log"
[ -s "$out/slow.sdf" ] || fail "no delay file"

# switching simulation
timeout 1800 $SIMULATE --top $bench --sdf $bench.dut=$out/slow.sdf --violations "$out/violations.txt" \
  $cases/$bench.v $cases/clock_phase_monitor.v "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram" > "$out/sim.log" 2>&1 || fail "simulation ended with an error, see $out/sim.log"

grep -E '^(FIGURE|CHECK)' "$out/sim.log" || true
grep -q '^CHECK FAIL' "$out/sim.log" && fail "see $out/sim.log"
tail -n 5 "$out/sim.log" | grep -q '^CHECK PASS' || fail "no pass line, see $out/sim.log"
grep -q 'cells [0-9]*/[0-9]* matched' "$out/sim.log" || fail "delays not annotated, see $out/sim.log"

# Only a synchronizer's first stage may see its data change inside the setup and hold window.
[ -f "$out/violations.txt" ] || fail "no timing check report"
awk -F '\t' 'NR > 1 && $2 !~ /stage1/' "$out/violations.txt" > "$out/violations_outside.txt"
if [ -s "$out/violations_outside.txt" ]; then
  head -n 5 "$out/violations_outside.txt"
  fail "timing check violations outside synchronizer first stages"
fi

echo "CHECK PASS clock_switch $level"
