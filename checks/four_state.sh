#!/bin/sh
set -eu

level=${1:-rtl}
: "${SIMULATE:?}"
cases=tests/cases/four_state
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/checks/four_state/$level
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "CHECK FAIL four_state $level: $*"
  exit 1
}

case $level in
  rtl)
    rtl=rtl
    if [ -n "${CHECK_PATCH:-}" ]; then
      rtl=$out/patched/rtl
      mkdir -p "$out/patched"
      cp -r rtl "$rtl"
      patch -s -d "$out/patched" -p1 < "$CHECK_PATCH" || fail "patch $CHECK_PATCH does not apply"
    fi
    if [ -f design.json ]; then
      sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    else
      sources=$(ls rtl/*.v)
    fi
    design=$(echo "$sources" | tr ' ' '\n' | sed "s#^rtl/#$rtl/#")
    ;;
  netlist)
    design=${CHECK_NETLIST:-build/flow/1_synth.v}
    ;;
  *)
    fail "unknown level"
    ;;
esac
for file in $design; do
  [ -f "$file" ] || fail "no source $file"
done

timeout 900 $SIMULATE --top reset_x_tb --untimed $cases/reset_x_tb.v $design \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/sim.log" 2>&1 \
  || { tail -n 20 "$out/sim.log"; fail "simulation ended with an error, see $out/sim.log"; }

grep -E '^(FIGURE|CHECK|  )' "$out/sim.log" | head -n 40 || true
grep -q '^CHECK FAIL' "$out/sim.log" && fail "see $out/sim.log"
tail -n 5 "$out/sim.log" | grep -q '^CHECK PASS' || fail "no pass line, see $out/sim.log"

echo "CHECK PASS four_state $level"
