#!/bin/sh
# Runs the datapath unit tests in Verilator and fails on the first miss.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/datapath/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
plusargs=

run() {
  name=$1
  shift
  rm -rf "$out/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
    --top-module "${name}_tb" -Mdir "$out/$name" "$@" "$here/${name}_tb.v" >"$out/$name.build.log" 2>&1 || {
    echo "FAIL $name (build, see $out/$name.build.log)"
    exit 1
  }
  "$out/$name/V${name}_tb" $plusargs >"$out/$name.log" 2>&1 || true
  plusargs=
  result=$(grep -E '^(PASS|FAIL)' "$out/$name.log" | tail -n 1)
  echo "${result:-FAIL $name (no result)}"
  case $result in
    PASS*) ;;
    *) echo "FAIL $name (see $out/$name.log)"; exit 1 ;;
  esac
}

tests=${*:-"tx_line rx_aligner async_fifo replay_buffer"}
for name in $tests; do
  case $name in
    tx_line)
      python3 "$root/model/reference.py" --write tx_line --lengths 1,4,256,17,60,3 >"$out/tx_line.model.log" 2>&1 || {
        echo "FAIL tx_line (reference model, see $out/tx_line.model.log)"
        exit 1
      }
      vectors=$root/build/model/tx_line
      words=$(wc -l <"$vectors/line_plain.hex")
      plusargs="+vectors=$vectors +model_words=$words"
      run tx_line "$root/rtl/tx_line.v" ;;
    rx_aligner) run rx_aligner "$root/rtl/rx_aligner.v" ;;
    async_fifo) run async_fifo "$root/rtl/async_fifo.v" "$root/rtl/sync_2ff.v" ;;
    replay_buffer)
      test -d "$sram" || { echo "FAIL replay_buffer (no SRAM model in $sram)"; exit 1; }
      run replay_buffer -DFUNCTIONAL "$root/rtl/replay_buffer.v" "$root/rtl/sram_256x32.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
    *) echo "FAIL unknown test $name"; exit 1 ;;
  esac
done
