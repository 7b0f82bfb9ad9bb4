#!/bin/sh
# deliberate fault: in a copy of a netlist, stage 2 of the core mux's half-rate synchronizer has no reset
set -eu
netlist=$1

awk '$1 ~ /^sg13g2_/ && $2 ~ /^\\u_clocking\.u_core_mux\.u_sync_half\.stage2/ { inside = 1 }
  inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0; changed++ }
  { print }
  END { exit changed == 1 ? 0 : 1 }' "$netlist" > "$netlist.new" || { rm -f "$netlist.new"; echo "no reset pin found in $netlist"; exit 1; }
mv "$netlist.new" "$netlist"
echo "u_clocking.u_core_mux.u_sync_half.stage2 has its reset tied off in $netlist"
