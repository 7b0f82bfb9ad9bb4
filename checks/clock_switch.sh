#!/bin/sh
set -eu

level=${1:-unit}
corner=${CHECK_CORNER:-slow}
: "${SYNTHESIZE:?}" "${LAYOUT:?}" "${SIMULATE:?}"
cases=tests/cases/clock_switch
bench_patches=${CHECK_BENCH_PATCH:-tb_delays.patch}
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${CHECK_OUT:-build/checks/clock_switch/$level-$corner}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "CHECK FAIL clock_switch $level $corner: $*"
  exit 1
}

# Only a synchronizer's first stage may see its data change inside a setup or hold window: a register
# named stage1, or one that the gate-level check's query finds taking no data from its own clock, such
# as the receive FIFO's entry copies. Hold is repaired after the clock tree, so before routing the other
# violations are counted only.
judge_violations() {
  [ -f "$2" ] || fail "no timing check report for the $1 run"
  [ -s "$out/first_stages.txt" ] || fail "no first stages for the $1 run"
  awk -F '\t' -v from="${3:-0}" 'FNR == NR { if ($0 !~ /^#/) first[$0] = 1; next }
    FNR > 1 && $1 >= from && $2 !~ /stage1/ { name = $2; sub(/^[^.]*\.dut\./, "", name); if (!(name in first)) print }' \
    "$out/first_stages.txt" "$2" > "$out/$1_outside.txt"
  count=$(wc -l < "$out/$1_outside.txt")
  echo "FIGURE $1_violations_outside_synchronizers $count"
  if [ "$count" -gt 0 ] && [ -n "${CHECK_SPEF:-}" ]; then
    head -n 5 "$out/$1_outside.txt"
    fail "timing check violations outside synchronizer first stages in the $1 run"
  fi
}

# sources, or a patched copy of them
design=${CHECK_DESIGN:-design.json}
[ -z "${CHECK_DESIGN:-}" ] || [ -f "$design" ] || fail "no design description $design"
sources=rtl
[ "$(dirname "$design")" = . ] || sources=$(dirname "$design")/rtl
rtl=$sources
if [ -n "${CHECK_PATCH:-}" ]; then
  rtl=$out/patched/rtl
  mkdir -p "$out/patched"
  cp -r "$sources" "$rtl"
  patch -s -d "$out/patched" -p1 < "$CHECK_PATCH" || fail "patch $CHECK_PATCH does not apply"
fi

case $corner in
  slow|typ|fast) ;;
  *) fail "unknown corner $corner" ;;
esac

# word-clock period and shortest phase, which a faster grade sets
word=${CHECK_WORD_NS:-7.142}
phase=${CHECK_PHASE_NS:-3.5}
for value in "$word" "$phase"; do
  echo "$value" | grep -E -q '^[0-9]+(\.[0-9]+)?$' || fail "period or phase '$value' is not a number of ns"
done
export CHECK_WORD_NS=$word
echo "word-clock period $word ns, shortest phase $phase ns"

case $level in
  unit)
    top=xcvr_clocking
    harness=clocking_switch_tb
    sdc=$cases/clocking.sdc
    netlist=$out/synth/synth.v
    mkdir -p "$out/synth"
    # a copy that sets the period, since synthesis reads no file beside its constraints
    if [ "$word" != 7.142 ]; then
      sdc=$out/clocking.sdc
      { echo "set word_ns $word"; cat $cases/clocking.sdc; } > "$sdc"
    fi
    timeout 600 $SYNTHESIZE $top "$out/synth" "$sdc" \
      $rtl/xcvr_clocking.v $rtl/clk_mux.v $rtl/clk_gate.v $rtl/clk_test_mux.v \
      $rtl/sync_reset.v $rtl/sync_2ff.v > "$out/synth.log" 2>&1 || fail "synthesis, see $out/synth.log"
    ;;
  top)
    [ -z "${CHECK_PATCH:-}" ] || fail "the block takes a patched netlist, not a patch"
    top=ocotillo_xcvr
    harness=xcvr_switch_tb
    sdc=$cases/xcvr.sdc
    netlist=${CHECK_NETLIST:-build/flow/1_synth.v}
    [ -f "$netlist" ] || fail "no netlist $netlist"
    ;;
  *)
    fail "unknown level"
    ;;
esac

# delays at the corner
[ -z "${CHECK_SPEF:-}" ] || [ -f "$CHECK_SPEF" ] || fail "no parasitics $CHECK_SPEF"
sdf=$out/$corner.sdf
CHECK_NETLIST=$netlist CHECK_TOP=$top CHECK_SDC=$sdc CHECK_SDF=$sdf CHECK_CORNER=$corner \
  timeout 600 $LAYOUT checks/write_sdf.tcl > "$out/sdf.log" 2>&1 || fail "delay file, see $out/sdf.log"
[ -s "$sdf" ] || fail "no delay file"

# The testbench samples and drives each port 1 ns after the pin clock edge, which suits the RTL alone. On a
# routed layout it waits until 0.5 ns after the latest output of the domain has changed, by the timer at the
# corner. At the midpoint of the tree the sample point fell inside the change of the core outputs at the slow
# corner, and the far end read bits of two cycles.
skews=""
if [ -n "${CHECK_SPEF:-}" ]; then
  skews=$(awk '$1 == "outputs" { printf "+%s_skew_ns=%.3f ", ($2 == "receive") ? "rx" : $2, $3 - 0.5 }' "$out/sdf.log")
  [ "$(echo $skews | wc -w)" -eq 3 ] || fail "no output arrivals from the timer, see $out/sdf.log"
  grep -E '^(insertion|outputs)' "$out/sdf.log"
fi

python3 checks/gate_sim.py stages "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  "$netlist" > "$out/first_stages.txt" || fail "no first stages"

# known faults of the configuration, or none
known=${CHECK_KNOWN-checks/gate_sim_known.txt}
if [ -n "$known" ]; then
  [ -f "$known" ] || fail "no known-fault list $known"
  cp "$known" "$out/known.txt"
else
  : > "$out/known.txt"
fi

# switching simulation
timeout 1800 $SIMULATE --top $harness --sdf $harness.dut=$sdf --violations "$out/violations.txt" \
  $cases/$harness.v $cases/clock_phase_monitor.v "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $(echo " $skews" | grep -o '+bus_skew_ns=[0-9.-]*') +period_ns=$word +phase_least_ns=$phase > "$out/sim.log" 2>&1 \
  || fail "simulation ended with an error, see $out/sim.log"

grep -E '^(FIGURE|CHECK)' "$out/sim.log" || true
grep -q '^CHECK FAIL' "$out/sim.log" && fail "see $out/sim.log"
tail -n 5 "$out/sim.log" | grep -q '^CHECK PASS' || fail "no pass line, see $out/sim.log"
grep -E -q 'cells ([0-9]+)/\1 matched' "$out/sim.log" || fail "delays not annotated to every cell, see $out/sim.log"

# The harness holds all three resets from the start to 81 ns at least, and registers in reset take the
# clocks' first edges while their data is still unknown, so checks before 81 ns are left out here too.
judge_violations sweep "$out/violations.txt" 81000

# relock and frames after a switch each way, with the testbench's far end
if [ $level = top ]; then
  run="+test=rate_switch"
  if [ -f "$design" ]; then
    bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
    # the relock run is the rate switch test alone, with its run's seed. A later test of the same run powers the
    # design up again inside one simulation, which this run does not judge.
    run=$(python3 -c 'import json, re, sys; print(re.sub(r"\+test=\S+", "+test=rate_switch", next((r for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "test=rate_switch" in r), "+test=rate_switch")))' "$design")
  else
    bench="tb/tb_protocol.sv tb/tb_clocks.sv tb/tb_ahb_master.sv tb/tb_packetizer.sv tb/tb_stream_monitor.sv
      tb/tb_channel.sv tb/tb_link_partner.sv tb/ocotillo_tb.sv"
  fi
  python3 checks/gate_sim.py probe "$netlist" "$out/reset_probe.sv" "$out/reset_nets.txt" || fail "no reset probe"
  timeout 1800 $SIMULATE --top ocotillo_tb --top relock_probe --top reset_probe --sdf ocotillo_tb.dut=$sdf \
    --violations "$out/relock_violations.txt" "$netlist" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $bench $cases/clock_phase_monitor.v $cases/relock_probe.sv \
    "$out/reset_probe.sv" $run $skews +period_ns=$word +phase_least_ns=$phase \
    > "$out/relock.log" 2>&1 || { tail -n 20 "$out/relock.log"; fail "relock run ended with an error, see $out/relock.log"; }

  grep -E '^(BENCH|FIGURE|CHECK)' "$out/relock.log" || true
  grep -q '^BENCH FAIL' "$out/relock.log" && fail "relock run, see $out/relock.log"
  grep '^BENCH' "$out/relock.log" | tail -n 1 | grep -q '^BENCH PASS' || fail "relock run has no pass line"
  grep -q '^CHECK FAIL' "$out/relock.log" && fail "phases in the relock run, see $out/relock.log"
  grep -v -e '^PHASE ' -e '^\[tchk\]' "$out/relock.log" | tail -n 3 | grep -q '^CHECK PASS' || fail "relock run has no phase result"
  # Timing checks are judged as the gate-level check judges a run, since the registers that a reset or
  # the equalizer's sample hold keeps cleared take data that changes in front of their edges.
  if [ -n "${CHECK_SPEF:-}" ]; then
    python3 checks/gate_sim.py judge "$out/relock.log" "$out/relock_violations.txt" "$out/first_stages.txt" \
      "$out/reset_nets.txt" "$out/known.txt" > "$out/relock_verdict.txt" 2>&1 \
      || { grep -E '^(outside|CHECK)' "$out/relock_verdict.txt"; fail "relock run"; }
    grep '^FIGURE violations' "$out/relock_verdict.txt" | sed 's/FIGURE /FIGURE relock_/'
  else
    judge_violations relock "$out/relock_violations.txt" 81000
  fi

  # Resets at half rate in mid-traffic: rst_core_n alone, rst_rx_n alone and all three. The bench takes the
  # patch for a layout's reset delays and the test of its own. Timing checks are judged as the gate-level
  # check judges a run, since assertion moves data in front of edges that registers then take in reset.
  if [ -n "${CHECK_SPEF:-}" ] && ! grep -q 'tests\[i\]' $(echo $bench | tr ' ' '\n' | grep 'ocotillo_tb.sv$'); then
    echo "note: no half-rate reset run, since this release's bench runs one test a simulation"
  elif [ -n "${CHECK_SPEF:-}" ]; then
    half=$out/half_resets
    mkdir -p "$half/tb"
    for folder in $(echo $bench | tr ' ' '\n' | sed 's|/[^/]*$||' | sort -u); do
      cp "$folder"/*.sv "$half/tb/"
    done
    for bench_patch in $bench_patches; do
      patch -s -d "$half" -p1 < "$bench_patch" || fail "$bench_patch does not apply"
    done
    patch -s -d "$half" -p1 < $cases/half_resets.patch || fail "half_resets.patch does not apply"
    python3 checks/gate_sim.py stages "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
      "$netlist" > "$half/first_stages.txt" || fail "no first stages"
    python3 checks/gate_sim.py probe "$netlist" "$half/reset_probe.sv" "$half/reset_nets.txt" || fail "no reset probe"
    python3 checks/gate_sim.py functional "$sdf" "$half/functional.sdf" > "$half/sdf.log" || fail "no functional delay file"
    timeout 1800 $SIMULATE --top ocotillo_tb --top relock_probe --top reset_probe --sdf ocotillo_tb.dut=$half/functional.sdf \
      --violations "$half/violations.txt" "$netlist" \
      "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $(for file in $bench; do echo "$half/tb/${file##*/}"; done) \
      $cases/clock_phase_monitor.v $cases/relock_probe.sv "$half/reset_probe.sv" \
      +test=half_resets +seed=21 $skews +period_ns=$word +phase_least_ns=$phase \
      > "$half/sim.log" 2>&1 || { tail -n 20 "$half/sim.log"; fail "half-rate reset run ended with an error, see $half/sim.log"; }

    # The probe's count of link ups against rate switches does not apply here, since a core reset switches
    # twice before one link up. The test itself requires the link up and frames after each reset.
    grep -E '^(BENCH|FIGURE half_reset_|FIGURE relock_.*_min_)' "$half/sim.log" | sed 's/FIGURE relock_/FIGURE half_resets_/' || true
    grep -E '^CHECK FAIL (phases|a mux output never toggled)' "$half/sim.log" && fail "phases in the half-rate reset run, see $half/sim.log"
    grep -q '^FIGURE relock_rx_clk_min_low_ns' "$half/sim.log" || fail "half-rate reset run has no phase result"
    python3 checks/gate_sim.py judge "$half/sim.log" "$half/violations.txt" "$half/first_stages.txt" \
      "$half/reset_nets.txt" "$out/known.txt" > "$half/verdict.txt" 2>&1 || { cat "$half/verdict.txt"; fail "half-rate reset run"; }
    grep '^FIGURE' "$half/verdict.txt" | sed 's/FIGURE /FIGURE half_resets_/'
  fi
fi

echo "CHECK PASS clock_switch $level $corner"
