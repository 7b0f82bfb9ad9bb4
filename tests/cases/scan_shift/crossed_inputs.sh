#!/bin/sh
# deliberate test bug: chains 6 and 7 swap their scan inputs in the routed netlist
set -eu
netlist=${1:-build/route/6_final.v}

grep -q '(scan_in\[6\])' "$netlist"
grep -q '(scan_in\[7\])' "$netlist"
sed -i -e 's/(scan_in\[6\])/(scan_in_crossed)/' \
  -e 's/(scan_in\[7\])/(scan_in[6])/' \
  -e 's/(scan_in_crossed)/(scan_in[7])/' "$netlist"
echo "scan_in[6] and scan_in[7] swapped in $netlist"
