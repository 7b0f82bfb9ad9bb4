#!/bin/sh
set -eu

name=${1:?configuration name}
: "${LAYOUT:?}" "${SIMULATE:?}" "${CHECK_NETLIST:?}" "${CHECK_DEF:?}"
corners=${CHECK_CORNERS:-slow fast}
rates=${CHECK_RATES:-full half}
offsets=${CHECK_OFFSETS:-512}
jobs=${CHECK_JOBS:-4}
known=${CHECK_KNOWN-checks/gate_sim_known.txt}
out=${CHECK_OUT:-build/checks/reset_sweep/$name}
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=${FLOW_HOME:?}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

fail() {
  echo "CHECK FAIL reset_sweep $name: $*"
  exit 1
}

# word-clock period and shortest phase, which a faster grade sets
word=${CHECK_WORD_NS:-7.142}
phase=${CHECK_PHASE_NS:-3.5}
for value in "$word" "$phase"; do
  echo "$value" | grep -E -q '^[0-9]+(\.[0-9]+)?$' || fail "period or phase '$value' is not a number of ns"
done
export CHECK_WORD_NS=$word

started=$(date +%s)
mkdir -p "$out"

# the gate-level check's delay files, written again only when their inputs change
CHECK_OUT=$out CHECK_CORNERS=$corners CHECK_DELAYS_ONLY=1 sh checks/gate_sim.sh "$name" > "$out/delays.log" 2>&1 \
  || { tail -n 5 "$out/delays.log"; fail "no delay files, see $out/delays.log"; }
[ -z "${CHECK_DELAYS_ONLY:-}" ] || { echo "delay files written to $out"; exit 0; }
rm -rf "$out"/*/sweep_*

if [ -n "$known" ]; then
  [ -f "$known" ] || fail "no known-fault list $known"
  cp "$known" "$out/known.txt"
else
  : > "$out/known.txt"
fi
echo "known faults: ${known:-none}"
echo "word-clock period $word ns, shortest phase $phase ns"

python3 checks/gate_sim.py stages "$liberty" "$CHECK_NETLIST" > "$out/first_stages.txt" || fail "no first stages"
python3 checks/gate_sim.py probe "$CHECK_NETLIST" "$out/reset_probe.sv" "$out/reset_nets.txt" reset_sweep_tb.dut \
  || fail "no reset probe"

# a run for each corner and rate, with twice the offsets at half rate to keep their spacing
for corner in $corners; do
  for rate in $rates; do
    case $rate in
      full) plusargs="+offsets=$offsets" ;;
      half) plusargs="+offsets=$((offsets * 2)) +half" ;;
      *) fail "unknown rate $rate" ;;
    esac
    run=$out/$corner/sweep_$rate
    # bus inputs after the block's own bus outputs have changed at this corner, as in the gate-level runs
    bus=$(awk '$1 == "outputs" && $2 == "bus" { printf "+bus_skew_ns=%.3f", $3 - 0.5 }' "$out/$corner/sdf.log")
    [ -n "$bus" ] || fail "no bus output arrival at $corner, see $out/$corner/sdf.log"
    cat > "$run.sh" <<EOF
begun=\$(date +%s)
status=0
timeout 1800 $SIMULATE --top reset_sweep_tb --top reset_probe --sdf reset_sweep_tb.dut=$out/$corner/$corner.sdf \\
  --violations $run.viol $CHECK_NETLIST $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \\
  $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \\
  checks/reset_sweep.v tests/cases/clock_switch/clock_phase_monitor.v $out/reset_probe.sv $plusargs $bus \\
  +period_ns=$word +phase_least_ns=$phase > $run.log 2>&1 || status=\$?
echo "status \$status seconds \$(( \$(date +%s) - begun ))" > $run.status
EOF
  done
done
ls "$out"/*/sweep_*.sh > "$out/jobs.txt"
xargs -P "$jobs" -n 1 sh < "$out/jobs.txt"

# verdict of each run
printf 'corner\trate\tresult\tseconds\tepisodes\tfailed\tclock_gate\toutside\tshortest_phase\n' > "$out/summary.tsv"
failed=0
for script in $(cat "$out/jobs.txt"); do
  run=${script%.sh}
  corner=$(basename "$(dirname "$run")")
  rate=${run##*/sweep_}
  result=pass
  read -r word status word seconds < "$run.status" || { status=none; seconds=0; }
  if [ "$status" = 124 ]; then
    result="time-out"
  elif [ "$status" != 0 ]; then
    result="exit $status"
  fi
  python3 checks/reset_sweep.py judge "$run.log" "$run.viol" "$out/first_stages.txt" "$out/reset_nets.txt" \
    "$out/known.txt" > "$run.verdict" 2>&1 || { [ "$result" = pass ] && result=fail; }
  grep -q '^CHECK PASS' "$run.verdict" || { [ "$result" = pass ] && result=fail; }
  figure() { awk -v key="FIGURE $1" 'index($0, key " ") == 1 { print $NF }' "$run.verdict"; }
  shortest=$(awk '$1 == "FIGURE" && $2 ~ /^phase_/ { if (low == "" || $3 < low) low = $3 } END { print low }' "$run.verdict")
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$corner" "$rate" "$result" "$seconds" "$(figure sweep_episodes)" \
    "$(figure sweep_failed_episodes)" "$(figure violations_clock_gate)" "$(figure violations_outside)" \
    "$shortest" >> "$out/summary.tsv"
  if [ "$result" != pass ]; then
    failed=$((failed + 1))
    echo "$corner $rate: $result"
    grep -E '^(CHECK FAIL|failed:)' "$run.verdict" | head -n 40 || true
  fi
done

column -t -s "$(printf '\t')" "$out/summary.tsv"
runs=$(wc -l < "$out/jobs.txt")
echo "FIGURE reset_sweep_${name}_runs $runs"
echo "FIGURE reset_sweep_${name}_failed $failed"
echo "FIGURE reset_sweep_${name}_seconds $(( $(date +%s) - started ))"
[ "$failed" -eq 0 ] || fail "$failed of $runs runs failed"
echo "CHECK PASS reset_sweep $name"
