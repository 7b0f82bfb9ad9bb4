#!/bin/sh
set -eu

level=${1:-unit}
: "${SYNTHESIZE:?}" "${LAYOUT:?}" "${SIMULATE:?}"
cases=tests/cases/clock_switch
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/checks/clock_switch/$level
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "CHECK FAIL clock_switch $level: $*"
  exit 1
}

# Only a synchronizer's first stage may see its data change inside a setup or hold window. Hold
# is repaired after the clock tree, so before routing the other violations are counted only.
judge_violations() {
  [ -f "$2" ] || fail "no timing check report for the $1 run"
  awk -F '\t' -v from="${3:-0}" 'NR > 1 && $1 >= from && $2 !~ /stage1/' "$2" > "$out/$1_outside.txt"
  count=$(wc -l < "$out/$1_outside.txt")
  echo "FIGURE $1_violations_outside_synchronizers $count"
  if [ "$count" -gt 0 ] && [ -n "${CHECK_SPEF:-}" ]; then
    head -n 5 "$out/$1_outside.txt"
    fail "timing check violations outside synchronizer first stages in the $1 run"
  fi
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
    harness=clocking_switch_tb
    sdc=$cases/clocking.sdc
    netlist=$out/synth/synth.v
    mkdir -p "$out/synth"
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

# slow-corner delays
CHECK_NETLIST=$netlist CHECK_TOP=$top CHECK_SDC=$sdc CHECK_SDF=$out/slow.sdf \
  timeout 600 $LAYOUT checks/write_sdf.tcl > "$out/sdf.log" 2>&1 || fail "delay file, see $out/sdf.log"
[ -s "$out/slow.sdf" ] || fail "no delay file"

# The testbench samples a routed layout's ports later by each tree's insertion, since the neighbours'
# trees match ours. Before the clock tree there is nothing to add.
skews=""
if [ -n "${CHECK_SPEF:-}" ]; then
  skews=$(awk '$1 == "insertion" { printf "+%s_skew_ns=%s ", ($2 == "receive") ? "rx" : $2, $5 }' "$out/sdf.log")
  [ "$(echo $skews | wc -w)" -eq 3 ] || fail "no tree insertion from the timer, see $out/sdf.log"
  grep '^insertion' "$out/sdf.log"
fi

# switching simulation
timeout 1800 $SIMULATE --top $harness --sdf $harness.dut=$out/slow.sdf --violations "$out/violations.txt" \
  $cases/$harness.v $cases/clock_phase_monitor.v "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/sim.log" 2>&1 || fail "simulation ended with an error, see $out/sim.log"

grep -E '^(FIGURE|CHECK)' "$out/sim.log" || true
grep -q '^CHECK FAIL' "$out/sim.log" && fail "see $out/sim.log"
tail -n 5 "$out/sim.log" | grep -q '^CHECK PASS' || fail "no pass line, see $out/sim.log"
grep -E -q 'cells ([0-9]+)/\1 matched' "$out/sim.log" || fail "delays not annotated to every cell, see $out/sim.log"

judge_violations sweep "$out/violations.txt"

# relock and frames after a switch each way, with the testbench's far end
if [ $level = top ]; then
  run="+test=rate_switch"
  if [ -f design.json ]; then
    bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
    run=$(python3 -c 'import json; print(next((r for r in json.load(open("design.json"))["bench"]["plusargs"] if "test=rate_switch" in r), "+test=rate_switch"))')
  else
    bench="tb/tb_protocol.sv tb/tb_clocks.sv tb/tb_ahb_master.sv tb/tb_packetizer.sv tb/tb_stream_monitor.sv
      tb/tb_channel.sv tb/tb_link_partner.sv tb/ocotillo_tb.sv"
  fi
  timeout 1800 $SIMULATE --top ocotillo_tb --top relock_probe --sdf ocotillo_tb.dut=$out/slow.sdf \
    --violations "$out/relock_violations.txt" $cases/clock_phase_monitor.v $cases/relock_probe.sv "$netlist" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $bench $run $skews +period_ns=7.142 \
    > "$out/relock.log" 2>&1 || { tail -n 20 "$out/relock.log"; fail "relock run ended with an error, see $out/relock.log"; }

  grep -E '^(BENCH|FIGURE|CHECK)' "$out/relock.log" || true
  grep -q '^BENCH FAIL' "$out/relock.log" && fail "relock run, see $out/relock.log"
  grep '^BENCH' "$out/relock.log" | tail -n 1 | grep -q '^BENCH PASS' || fail "relock run has no pass line"
  grep -q '^CHECK FAIL' "$out/relock.log" && fail "phases in the relock run, see $out/relock.log"
  tail -n 3 "$out/relock.log" | grep -q '^CHECK PASS' || fail "relock run has no phase result"
  # The testbench asserts all three resets at 1 ns and holds them to 81 ns at least. The first hclk edge
  # comes while the bus reset is still spreading through its buffers, so checks before 81 ns are left out.
  judge_violations relock "$out/relock_violations.txt" 81000
fi

echo "CHECK PASS clock_switch $level"
