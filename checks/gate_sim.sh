#!/bin/sh
set -eu

name=${1:?release name}
: "${LAYOUT:?}" "${SIMULATE:?}" "${CHECK_NETLIST:?}" "${CHECK_DEF:?}"
parasitics=${PARASITICS:-}
design=${CHECK_DESIGN:-design.json}
corners=${CHECK_CORNERS:-slow fast}
jobs=${CHECK_JOBS:-8}
bench_patches=${CHECK_BENCH_PATCH:-tb_delays.patch}
known=${CHECK_KNOWN-checks/gate_sim_known.txt}
out=${CHECK_OUT:-build/checks/gate_sim/$name}
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=${FLOW_HOME:?}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

fail() {
  echo "CHECK FAIL gate_sim $name: $*"
  exit 1
}

for file in "$CHECK_NETLIST" "$CHECK_DEF"; do
  [ -f "$file" ] || fail "no file $file"
done

# word-clock period and shortest phase, which a faster grade sets
word=${CHECK_WORD_NS:-7.142}
phase=${CHECK_PHASE_NS:-3.5}
for value in "$word" "$phase"; do
  echo "$value" | grep -E -q '^[0-9]+(\.[0-9]+)?$' || fail "period or phase '$value' is not a number of ns"
done
export CHECK_WORD_NS=$word
started=$(date +%s)
mkdir -p "$out"

# one delay file a corner from sign-off's extraction, written again only when its inputs change
for corner in $corners; do
  case $corner in
    slow) spef=$parasitics/slow_1p08V_125C.spef ;;
    typ) spef=$parasitics/typ_1p20V_25C.spef ;;
    fast) spef=$parasitics/fast_1p32V_m40C.spef ;;
    *) fail "unknown corner $corner" ;;
  esac
  spef=${CHECK_SPEF:-$spef}
  [ -f "$spef" ] || fail "no parasitics $spef"
  mkdir -p "$out/$corner"
  sums=$(cat "$CHECK_NETLIST" "$CHECK_DEF" "$spef" checks/write_sdf.tcl checks/gate_sim.sh checks/gate_sim.py \
    tests/cases/clock_switch/xcvr.sdc | sha256sum)
  if [ ! -s "$out/$corner/sdf.log" ] || [ "$(cat "$out/$corner/sdf.inputs" 2>/dev/null)" != "$sums" ]; then
    rm -f "$out/$corner/sdf.inputs"
    begun=$(date +%s)
    # The timer leaves the registers' clear arcs at 0 unless it times them, and timing them moves the port
    # arrivals that set the bench's port points. A second file is written with them timed, for those arcs alone.
    printf 'source checks/write_sdf.tcl\nset sta_preset_clear_arcs_enabled 1\nwrite_sdf -digits 4 %s\n' \
      "$out/$corner/clear.sdf" > "$out/$corner/write_sdf.tcl"
    CHECK_NETLIST=$CHECK_NETLIST CHECK_DEF=$CHECK_DEF CHECK_SPEF=$spef CHECK_TOP=ocotillo_xcvr \
      CHECK_SDC=tests/cases/clock_switch/xcvr.sdc CHECK_SDF=$out/$corner/timer.sdf CHECK_CORNER=$corner \
      timeout 900 $LAYOUT "$out/$corner/write_sdf.tcl" > "$out/$corner/sdf.log" 2>&1 || fail "delay file, see $out/$corner/sdf.log"
    [ -s "$out/$corner/timer.sdf" ] && [ -s "$out/$corner/clear.sdf" ] || fail "no delay file at $corner"
    # scan_en is low in every run, so the scan inputs' setup and hold checks are left out
    python3 checks/gate_sim.py functional "$out/$corner/timer.sdf" "$out/$corner/$corner.sdf" "$out/$corner/clear.sdf" \
      >> "$out/$corner/sdf.log" || fail "no functional delay file at $corner, see $out/$corner/sdf.log"
    rm -f "$out/$corner/timer.sdf" "$out/$corner/clear.sdf"
    echo "$sums" > "$out/$corner/sdf.inputs"
    echo "delay file $corner: $(( $(date +%s) - begun )) s"
  fi
done

if [ -n "${CHECK_DELAYS_ONLY:-}" ]; then
  echo "delay files written to $out"
  exit 0
fi

for file in "$design" $bench_patches; do
  [ -f "$file" ] || fail "no file $file"
done
echo "word-clock period $word ns, shortest phase $phase ns, bench patches $bench_patches"
rm -rf "$out/bench" "$out"/*/run*

# known faults of the configuration, or none
if [ -n "$known" ]; then
  [ -f "$known" ] || fail "no known-fault list $known"
  cp "$known" "$out/known.txt"
else
  : > "$out/known.txt"
fi
echo "known faults: ${known:-none} ($(grep -c -v -e '^#' -e '^[[:space:]]*$' "$out/known.txt" || true) entries)"

# the release's bench with the patch for a routed layout
mkdir -p "$out/bench/tb"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design" > "$out/bench/files.txt"
[ -s "$out/bench/files.txt" ] || fail "no bench files in $design"
while read -r file; do
  [ -f "$file" ] || fail "no bench file $file"
done < "$out/bench/files.txt"
# included files lie beside the listed ones
for folder in $(sed 's|/[^/]*$||' "$out/bench/files.txt" | sort -u); do
  cp "$folder"/*.sv "$out/bench/tb/"
done
for bench_patch in $bench_patches; do
  patch -s -d "$out/bench" -p1 < "$bench_patch" || fail "$bench_patch does not apply to the bench of $design"
done
bench=$(sed 's|.*/|'"$out"'/bench/tb/|' "$out/bench/files.txt" | tr '\n' ' ')

# first stages of synchronizers, and a monitor on every reset net
python3 checks/gate_sim.py stages "$liberty" "$CHECK_NETLIST" > "$out/first_stages.txt" || fail "no first stages, see $out/first_stages.txt"
head -n 1 "$out/first_stages.txt"
python3 checks/gate_sim.py probe "$CHECK_NETLIST" "$out/reset_probe.sv" "$out/reset_nets.txt" || fail "no reset probe"

# the runs of the release
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$out/runs.txt"
[ -s "$out/runs.txt" ] || fail "no runs in $design"
total=$(wc -l < "$out/runs.txt")

# a script a run
for corner in $corners; do
  # port sample points after the latest output change of each domain, as in the clock switch check
  skews=$(awk '$1 == "outputs" { printf "+%s_skew_ns=%.3f ", ($2 == "receive") ? "rx" : $2, $3 - 0.5 }' "$out/$corner/sdf.log")
  [ "$(echo $skews | wc -w)" -eq 3 ] || fail "no output arrivals at $corner, see $out/$corner/sdf.log"

  index=0
  while read -r plusargs; do
    index=$((index + 1))
    if [ -n "${CHECK_RUNS:-}" ] && ! echo " $CHECK_RUNS " | grep -q " $index "; then continue; fi
    run=$out/$corner/run$index
    cat > "$run.sh" <<EOF
begun=\$(date +%s)
status=0
timeout 1800 $SIMULATE --top ocotillo_tb --top reset_probe --sdf ocotillo_tb.dut=$out/$corner/$corner.sdf \\
  --violations $run.viol $CHECK_NETLIST $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \\
  $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \\
  $bench tests/cases/clock_switch/clock_phase_monitor.v $out/reset_probe.sv $plusargs $skews +period_ns=$word +phase_least_ns=$phase > $run.log 2>&1 || status=\$?
echo "status \$status seconds \$(( \$(date +%s) - begun ))" > $run.status
EOF
  done < "$out/runs.txt"
done

# every run side by side, at a fixed number of simulations
ls "$out"/*/run*.sh > "$out/jobs.txt" 2>/dev/null || fail "no runs selected"
xargs -P "$jobs" -n 1 sh < "$out/jobs.txt"

# verdict of each run
printf 'corner\trun\tplusargs\tresult\tseconds\tviolations\tfirst_stage\treset_assertion\treleased\tknown\toutside\n' > "$out/summary.tsv"
failed=0
for script in $(cat "$out/jobs.txt"); do
  run=${script%.sh}
  corner=$(basename "$(dirname "$run")")
  index=${run##*/run}
  plusargs=$(sed -n "${index}p" "$out/runs.txt")
  result=pass
  read -r word status word seconds < "$run.status" || { status=none; seconds=0; }
  if [ "$status" = 124 ]; then
    result="time-out"
  elif [ "$status" != 0 ]; then
    result="exit $status"
  fi
  python3 checks/gate_sim.py judge "$run.log" "$run.viol" "$out/first_stages.txt" \
    "$out/reset_nets.txt" "$out/known.txt" > "$run.verdict" 2>&1 || { [ "$result" = pass ] && result=fail; }
  grep -q '^CHECK PASS' "$run.verdict" || { [ "$result" = pass ] && result=fail; }
  figure() { awk -v key="FIGURE violations_$1" 'index($0, key " ") == 1 { print $NF }' "$run.verdict"; }
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$corner" "$index" "$plusargs" "$result" "$seconds" \
    "$(awk '$1 == "FIGURE" && $2 == "violations" { print $3 }' "$run.verdict")" "$(figure first_stage)" \
    "$(figure reset_assertion)" "$(figure released_with_source)" "$(figure known)" \
    "$(figure outside)" >> "$out/summary.tsv"
  if [ "$result" != pass ]; then
    failed=$((failed + 1))
    echo "$corner run $index ($plusargs): $result"
    grep -E '^(CHECK FAIL|outside)' "$run.verdict" | head -n 6 || true
  fi
done

column -t -s "$(printf '\t')" "$out/summary.tsv"
cat "$out"/*/run*.verdict | awk '$1 == "known" && $2 == "fault" { sub(":", "", $3); count[$3] += $4 }
  END { for (erratum in count) printf "FIGURE gate_sim_known_%s %d\n", erratum, count[erratum] }' | sort
runs=$(wc -l < "$out/jobs.txt")
[ -z "${CHECK_RUNS:-}" ] && [ "$runs" -ne $((total * $(echo $corners | wc -w))) ] && fail "$runs runs for $total entries"
echo "FIGURE gate_sim_${name}_runs $runs"
echo "FIGURE gate_sim_${name}_failed $failed"
echo "FIGURE gate_sim_${name}_seconds $(( $(date +%s) - started ))"
[ "$failed" -eq 0 ] || fail "$failed of $runs runs failed"
echo "CHECK PASS gate_sim $name"
