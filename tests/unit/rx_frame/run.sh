#!/bin/sh
# Runs the receive frame engine against line cases from the reference model, then
# checks that the bench rejects expectations of word-by-word hunting.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/rxfe/unit}
mkdir -p "$out"
failed=0

python3 "$here/line_cases.py" "$out/cases" >"$out/cases.log" 2>&1 || {
  echo "FAIL rx_frame (line cases, see $out/cases.log)"
  exit 1
}
python3 "$here/line_cases.py" --word-hunting "$out/broken" lookalike >"$out/broken.log" 2>&1 || {
  echo "FAIL rx_frame (word hunting cases, see $out/broken.log)"
  exit 1
}

rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-fatal --top-module rx_frame_engine_tb -Mdir "$out/obj" \
  "$root/rtl/rx_frame_engine.v" "$here/rx_frame_engine_tb.sv" >"$out/build.log" 2>&1 || {
  echo "FAIL rx_frame (build, see $out/build.log)"
  exit 1
}
if grep -q '%Warning.*rx_frame_engine.v' "$out/build.log"; then
  echo "FAIL rx_frame (lint warnings in the engine, see $out/build.log)"
  failed=$((failed + 1))
fi

run_case() {
  folder=$1
  log=$2
  "$out/obj/Vrx_frame_engine_tb" +vectors="$folder" +case="$(basename "$folder")" \
    $(tail -n 1 "$folder/summary.txt") >"$log" 2>&1
  grep -q '^PASS' "$log"
}

for name in clean burst header_error lookalike crc_error duplicate_ahead lock_loss far_reset; do
  if run_case "$out/cases/$name" "$out/$name.log"; then
    grep '^PASS' "$out/$name.log"
  else
    echo "FAIL rx_frame $name (see $out/$name.log)"
    failed=$((failed + 1))
  fi
done

# payload that passes as control words must never be taken while hunting
if run_case "$out/broken/lookalike" "$out/broken_lookalike.log"; then
  echo "FAIL rx_frame: the bench accepted word-by-word hunting"
  failed=$((failed + 1))
elif grep -q '^MISS cycle' "$out/broken_lookalike.log"; then
  echo "PASS rx_frame word-by-word hunting rejected"
else
  echo "FAIL rx_frame: word-by-word hunting failed without a miss (see $out/broken_lookalike.log)"
  failed=$((failed + 1))
fi

[ "$failed" -eq 0 ] && echo "PASS rx_frame all cases" || echo "FAIL rx_frame $failed cases"
[ "$failed" -eq 0 ]
