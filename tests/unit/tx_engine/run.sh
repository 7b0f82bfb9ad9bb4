#!/bin/sh
# Runs the transmit frame engine with the replay buffer and the transmit line,
# checks every line word and fe_tx_bits against the line protocol model, then
# checks that the model comparison rejects a trace with one word changed.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/txe/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
failed=0

test -d "$sram" || { echo "FAIL tx_engine (no SRAM model in $sram)"; exit 1; }

rm -rf "$out/obj"
verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module tx_engine_tb -Mdir "$out/obj" \
  "$root/rtl/tx_frame_engine.v" "$root/rtl/replay_buffer.v" "$root/rtl/sram_256x32.v" "$root/rtl/tx_line.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$here/tx_engine_tb.sv" >"$out/build.log" 2>&1 || {
  echo "FAIL tx_engine (build, see $out/build.log)"
  exit 1
}
if grep -q '%Warning.*tx_frame_engine.v' "$out/build.log"; then
  echo "FAIL tx_engine (lint warnings in the engine, see $out/build.log)"
  failed=$((failed + 1))
fi

for name in clean replay replay_full owed window truncate timer; do
  "$out/obj/Vtx_engine_tb" +test=$name +trace="$out/$name.trace" >"$out/$name.log" 2>&1
  if ! grep -q '^DONE' "$out/$name.log"; then
    echo "FAIL tx_engine $name (see $out/$name.log)"
    failed=$((failed + 1))
  elif python3 "$here/check_line.py" "$out/$name.trace" >"$out/$name.check" 2>&1; then
    cat "$out/$name.check"
  else
    echo "FAIL tx_engine $name (model, see $out/$name.check)"
    failed=$((failed + 1))
  fi
done

# one payload word changed must be found
python3 - "$out/clean.trace" "$out/broken.trace" <<'CHANGE'
import sys
lines = open(sys.argv[1]).read().splitlines()
words = [index for index, line in enumerate(lines) if line.startswith('W ')]
index = words[700]
lines[index] = 'W %08x' % (int(lines[index].split()[1], 16) ^ 1)
open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')
CHANGE
if python3 "$here/check_line.py" "$out/broken.trace" >"$out/broken.check" 2>&1; then
  echo "FAIL tx_engine: the model comparison accepted a changed word"
  failed=$((failed + 1))
else
  echo "PASS tx_engine changed word rejected"
fi

[ "$failed" -eq 0 ] && echo "PASS tx_engine all cases" || echo "FAIL tx_engine $failed cases"
[ "$failed" -eq 0 ]
