#!/bin/sh
# Two link ends back to back: transmit line, aligner, FIFO, both frame
# engines, link control and the replay buffer at each end, joined by a channel
# that undoes the precoder and adds delay, bit errors, noise and resets.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/link/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
passed=0
failed=0

test -d "$sram" || { echo "FAIL link (no SRAM model in $sram)"; echo "0 passed, 1 failed"; exit 1; }

rm -rf "$out/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module link_pair_tb -Mdir "$out/obj" \
  "$root/rtl/tx_frame_engine.v" "$root/rtl/rx_frame_engine.v" "$root/rtl/link_ctrl.v" \
  "$root/rtl/replay_buffer.v" "$root/rtl/sram_256x32.v" "$root/rtl/tx_line.v" \
  "$root/rtl/rx_aligner.v" "$root/rtl/async_fifo.v" "$root/rtl/sync_2ff.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$here/link_end.sv" "$here/link_pair_tb.sv" >"$out/build.log" 2>&1 || {
  echo "FAIL link (build, see $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
}

# reset_twice resets the second time 40 and 200 cycles after the first restart ends
for run in clean errors lock_loss reset_a reset_b reset_twice:40 reset_twice:200 reset_both disable; do
  name=${run%%:*}
  gap=${run#*:}
  log="$out/$(echo "$run" | tr : _).log"
  "$out/obj/Vlink_pair_tb" +test=$name +gap=$gap >"$log" 2>&1
  if grep -q "^PASS link $name" "$log"; then
    grep "^PASS" "$log"
    passed=$((passed + 1))
  else
    echo "FAIL link $run (see $log)"
    failed=$((failed + 1))
  fi
done

# a frame handed over with one bit changed must be reported
"$out/obj/Vlink_pair_tb" +test=clean +bad >"$out/bad.log" 2>&1
if grep -q "^FAIL link clean" "$out/bad.log"; then
  echo "PASS link bad input rejected"
  passed=$((passed + 1))
else
  echo "FAIL link: a changed payload word was not reported"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
