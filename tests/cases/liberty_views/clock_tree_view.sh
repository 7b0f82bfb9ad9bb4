#!/bin/sh
# deliberate test bug: the func_full slow view of a scratch copy is written from the clock tree database,
# with wires estimated from the placement, before routing and its repairs
set -eu
: "${LAYOUT:?}"
export FLOW_TOP=${FLOW_TOP:-ocotillo_xcvr} FLOW_BUILD=${FLOW_BUILD:-build/flow} FLOW_SDC=${FLOW_SDC:-constraints/func_full.sdc}
views=${1:-build/views}
route=${2:-build/route}
scratch=${3:-build/checks/liberty_views_clock_tree}

rm -rf "$scratch"
mkdir -p "$scratch"
cp "$views"/ocotillo_xcvr_*.lib "$scratch"/
sed -e "s|\[file dirname \[info script\]\]|$(pwd)/flow|" \
  -e 's|read_db \$route_build/6_final.odb|read_db $route_build/4_1_clock_tree.odb|' \
  -e 's|read_spef \$route_build/6_final.spef|estimate_parasitics -placement|' \
  flow/views.tcl > "$scratch/views.tcl"
grep -q 4_1_clock_tree "$scratch/views.tcl"
grep -q estimate_parasitics "$scratch/views.tcl"
VIEW_MODE=func_full VIEW_CORNER=slow VIEWS_BUILD=$scratch ROUTE_BUILD=$route \
  $LAYOUT "$scratch/views.tcl" > "$scratch/views.log" 2>&1
echo "func_full slow view of $route/4_1_clock_tree.odb in $scratch"
