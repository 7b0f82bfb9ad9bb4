#!/bin/sh
set -eu

revision=${1:?revision}
expect=${2:?fail or pass}
: "${SIMULATE:?}" "${LAYOUT:?}" "${CHECK_DESIGN:?}" "${CHECK_NETLIST:?}" "${CHECK_DEF:?}" "${PARASITICS:?}"
corners=${CHECK_CORNERS:-slow fast}
word=${CHECK_WORD_NS:-7.142}
runs=tests/cases/errata/runs.txt
known=checks/gate_sim_known.txt
out=${CHECK_OUT:-build/checks/errata/$revision}
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "CHECK FAIL errata $revision: $*"
  exit 1
}

for file in "$CHECK_DESIGN" "$runs" "$known"; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
grep -v '^#' "$runs" | grep . > "$out/runs.txt" || fail "no runs in $runs"
[ "$(wc -l < "$out/runs.txt")" -eq 4 ] || fail "$runs does not list four runs"

# zero delay: the bench of the copy in the simulator without delays
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$CHECK_DESIGN") \
  || fail "no sources in $CHECK_DESIGN"
index=0
while IFS="$(printf '\t')" read -r erratum plusargs where kind pattern; do
  index=$((index + 1))
  begun=$(date +%s)
  status=0
  timeout 1800 $SIMULATE --top ocotillo_tb --untimed "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $files \
    $plusargs +period_ns=$word > "$out/rtl/run$index.log" 2>&1 || status=$?
  result=$(grep '^BENCH ' "$out/rtl/run$index.log" | tail -n 1 || true)
  echo "$erratum zero delay: ${result:-no bench result} (status $status, $(( $(date +%s) - begun )) s)"
done < "$out/runs.txt"

# with delays: every run on the routed netlist, with no fault known
gate=0
CHECK_KNOWN= CHECK_OUT=$out/gate CHECK_CORNERS="$corners" CHECK_RUNS= checks/gate_sim.sh "errata-$revision" \
  > "$out/gate.log" 2>&1 || gate=$?
[ -s "$out/gate/summary.tsv" ] || fail "no gate-level summary, see $out/gate.log"
column -t -s "$(printf '\t')" "$out/gate/summary.tsv"
[ "$(grep -c -E '^(slow|typ|fast)' "$out/gate/summary.tsv")" -eq $((4 * $(echo $corners | wc -w))) ] \
  || fail "the gate-level check did not run every run at every corner, see $out/gate.log"

# a run's timing checks judged again with one erratum's line alone as a known fault
erratum_checks() {
  grep "^$erratum " "$known" > "$1.known" || fail "no line for $erratum in $known"
  python3 checks/gate_sim.py judge "$1.log" "$1.viol" "$out/gate/first_stages.txt" "$out/gate/reset_nets.txt" \
    "$1.known" | awk -v e="$erratum:" '$1 == "known" && $3 == e { print $4 }'
}

# each erratum's verdict
missed=0
index=0
while IFS="$(printf '\t')" read -r erratum plusargs where kind pattern; do
  index=$((index + 1))
  rtl=$(grep '^BENCH ' "$out/rtl/run$index.log" | tail -n 1 || true)
  if [ "$expect" = pass ]; then
    problems=""
    [ "$rtl" = "BENCH PASS" ] || problems="zero delay: ${rtl:-no bench result};"
    for corner in $corners; do
      result=$(awk -F '\t' -v c="$corner" -v r="$index" '$1 == c && $2 == r { print $4 }' "$out/gate/summary.tsv")
      [ "$result" = pass ] || problems="$problems $corner: ${result:-not run};"
      [ "$kind" = timing ] && [ -f "$out/gate/$corner/run$index.viol" ] || continue
      count=$(erratum_checks "$out/gate/$corner/run$index")
      echo "$erratum $corner: ${count:-0} timing checks of $erratum"
      [ "${count:-0}" -eq 0 ] || problems="$problems $corner: timing checks of $erratum;"
    done
  else
    problems=""
    for place in $(echo "$where" | tr ',' ' '); do
      if [ "$place" = rtl ]; then
        echo "$rtl" | grep -q -E "^BENCH FAIL .*($pattern)" || problems="$problems zero delay: ${rtl:-no bench result};"
        continue
      fi
      run=$out/gate/$place/run$index
      [ -f "$run.verdict" ] || { problems="$problems $place: not run;"; continue; }
      grep -q '^CHECK FAIL' "$run.verdict" || { problems="$problems $place: passed;"; continue; }
      if [ "$kind" = bench ]; then
        grep -q -E "^CHECK FAIL gate_sim: BENCH FAIL .*($pattern)" "$run.verdict" \
          || problems="$problems $place: $(grep -m 1 '^CHECK FAIL' "$run.verdict");"
      else
        count=$(erratum_checks "$run")
        [ "${count:-0}" -gt 0 ] || problems="$problems $place: no timing check of $erratum;"
        grep -q '^BENCH PASS' "$run.log" || problems="$problems $place: the bench did not finish;"
        [ -z "$count" ] || echo "$erratum $place: $count timing checks of $erratum"
      fi
    done
    # a timing race passes at zero delay
    if [ "$kind" = timing ] && [ "$rtl" != "BENCH PASS" ]; then
      problems="$problems zero delay: ${rtl:-no bench result};"
    fi
  fi
  if [ -n "$problems" ]; then
    echo "$erratum $plusargs: expected to $expect, but$problems"
    missed=$((missed + 1))
  else
    echo "$erratum $plusargs: as expected"
  fi
done < "$out/runs.txt"

[ "$missed" -eq 0 ] || fail "$missed of 4 erratum tests not as expected"
[ "$expect" = fail ] || [ "$gate" -eq 0 ] || fail "the gate-level check failed, see $out/gate.log"
echo "CHECK PASS errata $revision: every erratum test as expected ($expect)"
