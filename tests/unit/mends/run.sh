#!/bin/sh
# usage: run.sh SOURCES OUT [SEED ...], with the simulator's command in SIMULATE and plusargs in BENCH_ARGS
set -u
: "${SIMULATE:?}"
here=$(cd "$(dirname "$0")" && pwd)
sources=$1
out=$2
shift 2
seeds=${*:-1 2 3}
tests="quiet_line bus_reset_events receive_bank snapshot_again lock_slot"
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files="$(ls "$sources"/rtl/*.v) $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v
  $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sources/tb/tb_protocol.sv $sources/tb/tb_clocks.sv $sources/tb/tb_ahb_master.sv $sources/tb/tb_packetizer.sv
  $sources/tb/tb_stream_monitor.sv $sources/tb/tb_channel.sv $sources/tb/tb_link_partner.sv $here/mends_tb.sv"
mkdir -p "$out"
status=0

result() {
  line=$(grep '^BENCH' "$1" | tail -n 1)
  echo "mends $2 $3 seed $4: ${line:-no bench result}"
  case "$line" in "BENCH PASS"*) ;; *) status=1 ;; esac
}

# four-state simulator, from an unknown start; its seed sets every process's random stream
for seed in $seeds; do
  for test in $tests; do
    timeout 600 $SIMULATE --top mends_tb --untimed --seed $seed +define+FUNCTIONAL $files \
      +test=$test +seed=$seed ${BENCH_ARGS:-} >"$out/simulator_${test}_seed$seed.log" 2>&1
    result "$out/simulator_${test}_seed$seed.log" simulator $test $seed
  done
done

# Verilator, from a random start
rm -rf "$out/verilator"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    -DFUNCTIONAL -I"$sources/tb" --top-module mends_tb -Mdir "$out/verilator" $files \
    >"$out/verilator_build.log" 2>&1; then
  for seed in $seeds; do
    for test in $tests; do
      timeout 600 "$out/verilator/Vmends_tb" +test=$test +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
        ${BENCH_ARGS:-} >"$out/verilator_${test}_seed$seed.log" 2>&1
      result "$out/verilator_${test}_seed$seed.log" verilator $test $seed
    done
  done
else
  echo "mends verilator: build failed, see $out/verilator_build.log"
  status=1
fi
exit $status
