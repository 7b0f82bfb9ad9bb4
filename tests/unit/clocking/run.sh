#!/bin/sh
# Runs every clocking and bus unit test in Verilator and fails on the first miss.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/clocking/unit}
mkdir -p "$out"

run() {
  name=$1
  shift
  rm -rf "$out/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
    --top-module "${name}_tb" -Mdir "$out/$name" "$@" "$here/${name}_tb.v" >"$out/$name.build.log" 2>&1 || {
    echo "FAIL $name (build, see $out/$name.build.log)"
    exit 1
  }
  "$out/$name/V${name}_tb" >"$out/$name.log" 2>&1 || {
    tail -n 20 "$out/$name.log"
    echo "FAIL $name"
    exit 1
  }
  grep "^PASS" "$out/$name.log" || { echo "FAIL $name (no pass line)"; exit 1; }
}

tests=${*:-sync_2ff}
for name in $tests; do
  case $name in
    sync_2ff) run sync_2ff "$root/rtl/sync_2ff.v" ;;
    *) echo "FAIL unknown test $name"; exit 1 ;;
  esac
done
