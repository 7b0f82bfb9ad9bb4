#!/bin/sh
# deliberate test bug: the leaf buffer that clocks link_ctrl's first register becomes a delay cell in the routed
# DEF, which puts that leaf of the core tree past 2.7 ns
set -eu
def=${1:-build/rev3/route/6_final.def}
netlist=${2:-build/rev3/route/6_final.v}

net=$(awk '/^ *sg13g2_[a-z0-9_]*df[a-z0-9_]* \\u_link_ctrl\./ { inside = 1 }
  inside && match($0, /\.CLK\(clknet_leaf_[0-9]+_[^)]*\)/) { print substr($0, RSTART + 5, RLENGTH - 6); exit }' "$netlist")
[ -n "$net" ] || { echo "no leaf clock net of link_ctrl in $netlist"; exit 1; }
leaf=clkbuf_${net#clknet_}
cell=$(awk -v leaf="$leaf" '$1 == "-" && $2 == leaf { print $3; exit }' "$def")
[ -n "$cell" ] || { echo "no leaf buffer $leaf in $def"; exit 1; }
sed -i "s/^    - $leaf $cell /    - $leaf sg13g2_dlygate4sd3_1 /" "$def"
grep -q "^    - $leaf sg13g2_dlygate4sd3_1 " "$def"
echo "$leaf, a $cell, is a sg13g2_dlygate4sd3_1 in $def"
