#!/bin/sh
set -eu

level=${1:-rtl}
: "${SIMULATE:?}"
cases=tests/cases/four_state
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${CHECK_OUT:-build/checks/four_state/$level}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "CHECK FAIL four_state $level: $*"
  exit 1
}

case $level in
  rtl)
    description=${CHECK_DESIGN:-design.json}
    [ -z "${CHECK_DESIGN:-}" ] || [ -f "$description" ] || fail "no design description $description"
    folder=rtl
    [ "$(dirname "$description")" = . ] || folder=$(dirname "$description")/rtl
    rtl=$folder
    if [ -n "${CHECK_PATCH:-}" ]; then
      rtl=$out/patched/rtl
      mkdir -p "$out/patched"
      cp -r "$folder" "$rtl"
      patch -s -d "$out/patched" -p1 < "$CHECK_PATCH" || fail "patch $CHECK_PATCH does not apply"
    fi
    if [ -f "$description" ]; then
      sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$description")
    else
      sources=$(ls rtl/*.v)
    fi
    design=$(echo "$sources" | tr ' ' '\n' | sed "s#^$folder/#$rtl/#")
    ;;
  netlist)
    [ -z "${CHECK_PATCH:-}" ] || fail "a netlist takes no source patch"
    design=${CHECK_NETLIST:-build/flow/1_synth.v}
    ;;
  *)
    fail "unknown level"
    ;;
esac
for file in $design; do
  [ -f "$file" ] || fail "no source $file"
done

# each case is a run of its own from the unknown start
failed=""
for name in ${CHECK_CASES:-running stopped_all stopped_each half_all half_core}; do
  log=$out/$name.log
  start=$(date +%s)
  status=0
  timeout 900 $SIMULATE --top reset_x_tb --untimed $cases/reset_x_tb.v $cases/mux_probe_$level.v $design \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" +case=$name ${CHECK_WORD_NS:+"+period_ns=$CHECK_WORD_NS"} > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  echo "case $name ($seconds s)"
  if [ $status -ne 0 ]; then
    tail -n 20 "$log"
    failed="$failed $name"
    continue
  fi
  grep -E '^(FIGURE|CHECK|  )' "$log" | head -n 40 || true
  if grep -q '^CHECK FAIL' "$log" || ! tail -n 5 "$log" | grep -q '^CHECK PASS'; then
    failed="$failed $name"
  fi
done

[ -z "$failed" ] || fail "cases$failed, see $out"
echo "CHECK PASS four_state $level"
