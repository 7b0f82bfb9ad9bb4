#!/bin/sh
# checks/clock_report.sh [layout DEF]
set -eu

: "${LAYOUT:?}"
def=${1:-build/route/6_final.def}
out=build/checks/clock_tree
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "CHECK FAIL clock_tree: $*"
  exit 1
}

[ -f "$def" ] || fail "no layout $def"

CHECK_DEF=$def CHECK_OUT=$out timeout 1200 $LAYOUT checks/clock_report.tcl > "$out/report.log" 2>&1 \
  || { tail -n 20 "$out/report.log"; fail "timer ended with an error, see $out/report.log"; }

grep -E '^(slow corner|mode|func_|FIGURE|not met|CHECK)' "$out/report.log" || true
grep -q '^CHECK PASS clock_tree' "$out/report.log" || fail "see $out/report.log"
