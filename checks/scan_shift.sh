#!/bin/sh
set -eu

: "${LAYOUT:?}" "${SIMULATE:?}"
def=${1:-build/flow/3_2_scan_stitch.def}
netlist=${2:-build/flow/3_2_scan_stitch.v}
cases=tests/cases/scan_shift
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/checks/scan_shift
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "CHECK FAIL scan_shift: $*"
  exit 1
}

[ -f "$def" ] || fail "no stitched layout $def"
[ -f "$netlist" ] || fail "no stitched netlist $netlist"
[ -z "${CHECK_SPARES:-}" ] || [ -f "$CHECK_SPARES" ] || fail "no spare list $CHECK_SPARES"

# chains, lengths and domains from the layout
CHECK_DEF=$def CHECK_OUT=$out timeout 600 $LAYOUT checks/scan_chains.tcl > "$out/chains.log" 2>&1 \
  || fail "chain trace ended with an error, see $out/chains.log"
grep -E '^(CHECK|not on|registers|spare)' "$out/chains.log" || true
grep -q '^CHAINS PASS' "$out/chains.log" || fail "see $out/chains.log"

echo "chain domain length inverted first last"
cat "$out/chains.txt"

# shift through every chain
timeout 1800 $SIMULATE --top scan_shift_tb --sdf scan_shift_tb.dut=$out/shift.sdf \
  $cases/scan_shift_tb.v "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -f "$out/lengths.f" > "$out/sim.log" 2>&1 \
  || { tail -n 20 "$out/sim.log"; fail "simulation ended with an error, see $out/sim.log"; }

grep -E '^(chain|FIGURE|CHECK)' "$out/sim.log" || true
grep -q '^CHECK FAIL' "$out/sim.log" && fail "see $out/sim.log"
tail -n 5 "$out/sim.log" | grep -q '^CHECK PASS' || fail "no pass line, see $out/sim.log"
grep -E -q 'cells ([0-9]+)/\1 matched' "$out/sim.log" || fail "register delays not annotated, see $out/sim.log"

echo "CHECK PASS scan_shift"
