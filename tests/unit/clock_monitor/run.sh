#!/bin/sh
# usage: run.sh SOURCES OUT [SEED ...], with the simulator's command in SIMULATE and plusargs in BENCH_ARGS
set -u
: "${SIMULATE:?}"
here=$(cd "$(dirname "$0")" && pwd)
sources=$1
out=$2
shift 2
seeds=${*:-1 2 3}
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files="$sources/rtl/sync_2ff.v $sources/rtl/sync_reset.v $sources/rtl/clk_gate.v $sources/rtl/clk_test_mux.v
  $sources/rtl/clk_mux.v $sources/rtl/xcvr_clocking.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
mkdir -p "$out"
status=0

result() {
  line=$(grep '^BENCH' "$1" | tail -n 1)
  echo "clock_monitor $2 seed $3: ${line:-no bench result}"
  case "$line" in "BENCH PASS"*) ;; *) status=1 ;; esac
}

# four-state simulator, from an unknown start
for seed in $seeds; do
  timeout 600 $SIMULATE --top clock_monitor_tb --untimed "$here/clock_monitor_tb.sv" $files \
    +seed=$seed ${BENCH_ARGS:-} >"$out/simulator_seed$seed.log" 2>&1
  result "$out/simulator_seed$seed.log" simulator $seed
done

# Verilator, from a random start
rm -rf "$out/verilator"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module clock_monitor_tb -Mdir "$out/verilator" "$here/clock_monitor_tb.sv" $files \
    >"$out/verilator_build.log" 2>&1; then
  for seed in $seeds; do
    timeout 600 "$out/verilator/Vclock_monitor_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      ${BENCH_ARGS:-} >"$out/verilator_seed$seed.log" 2>&1
    result "$out/verilator_seed$seed.log" verilator $seed
  done
else
  echo "clock_monitor verilator: build failed, see $out/verilator_build.log"
  status=1
fi
exit $status
