#!/usr/bin/env bash
# Runs the receive DSP units against the reference model for FFE_TAPS 4 to 7.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/dsp/unit}
mkdir -p "$work"

sources="$root/rtl/rx_ffe.v $root/rtl/rx_lms.v $root/rtl/rx_slicer.v $here/rx_dsp_unit.v $here/tb_rx_dsp.sv"
passed=0
failed=0

run_case() {
    local binary=$1 folder=$2 log=$3
    "$binary" +vectors="$folder" $(cat "$folder/config.txt") >"$log" 2>&1
    grep -q '^PASS' "$log"
}

for taps in 4 5 6 7; do
    build="$work/obj$taps"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-fatal \
            -GFFE_TAPS=$taps --top-module tb_rx_dsp -Mdir "$build" -j 4 $sources \
            >"$work/build$taps.log" 2>&1; then
        echo "taps $taps: build failed, see $work/build$taps.log"
        failed=$((failed + 1))
        continue
    fi
    if grep -q '%Warning' "$work/build$taps.log"; then
        echo "taps $taps: lint warnings, see $work/build$taps.log"
        failed=$((failed + 1))
    fi

    for case in link steps random frozen limits; do
        folder="$work/vectors/$case$taps"
        python3 "$root/model/dsp.py" --vectors "$folder" --case $case --taps $taps
        if run_case "$build/Vtb_rx_dsp" "$folder" "$work/$case$taps.log"; then
            echo "taps $taps $case: pass"
            passed=$((passed + 1))
        else
            echo "taps $taps $case: FAIL, see $work/$case$taps.log"
            failed=$((failed + 1))
        fi
    done
done

# the bench must reject one wrong expected bit
folder="$work/vectors/broken"
rm -rf "$folder"
cp -r "$work/vectors/link5" "$folder"
python3 - "$folder/expected.hex" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split()
lines[999] = '%09x' % (int(lines[999], 16) ^ 1)
open(path, 'w').write('\n'.join(lines) + '\n')
PY
if [ -x "$work/obj5/Vtb_rx_dsp" ] && ! run_case "$work/obj5/Vtb_rx_dsp" "$folder" "$work/broken.log" \
        && grep -q 'cycle 999' "$work/broken.log"; then
    echo "wrong expected bit: rejected"
    passed=$((passed + 1))
else
    echo "wrong expected bit: FAIL, the bench did not report it"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
