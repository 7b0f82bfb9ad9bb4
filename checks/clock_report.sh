#!/bin/sh
# checks/clock_report.sh [layout DEF]
set -eu

: "${LAYOUT:?}"
def=${1:-build/route/6_final.def}
out=${CHECK_OUT:-build/checks/clock_tree}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "CHECK FAIL clock_tree: $*"
  exit 1
}

[ -f "$def" ] || fail "no layout $def"

for corner in slow fast; do
  log=$out/report_$corner.log
  CHECK_CORNER=$corner CHECK_DEF=$def CHECK_OUT=$out timeout 1200 $LAYOUT checks/clock_report.tcl > "$log" 2>&1 \
    || { tail -n 20 "$log"; fail "timer ended with an error at the $corner corner, see $log"; }
  grep -E '^(slow corner|fast corner|mode|func_|FIGURE|not met|CHECK)' "$log" || true
  grep -q '^CHECK PASS clock_tree' "$log" || fail "$corner corner, see $log"
done
echo "CHECK PASS clock_tree"
