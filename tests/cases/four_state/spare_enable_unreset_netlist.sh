#!/bin/sh
# deliberate fault: in a copy of a netlist, the spare flop that holds IRQ_ENABLE bit 5 has no reset
set -eu
netlist=$1
used=${2:-eco2/spares_used.csv}

flop=$(grep ',irq_enable_5$' "$used" | cut -d, -f1)
[ -n "$flop" ]
awk -v flop="$flop" '$1 ~ /^sg13g2_/ && $2 == flop { inside = 1 }
  inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0; changed++ }
  { print }
  END { exit changed == 1 ? 0 : 1 }' "$netlist" > "$netlist.new" || { rm -f "$netlist.new"; echo "no reset pin of $flop in $netlist"; exit 1; }
mv "$netlist.new" "$netlist"
echo "$flop has its reset tied off in $netlist"
