#!/bin/sh
# deliberate test bug: pkt_data[0] and pkt_data[1] trade places in the placed DEF
set -eu
def=${1:-build/compact/flow/3_3_detail_place.def}

place() {
  awk -v pin="$1" '$1 == "-" && $2 == pin { found = 1 } found && /\+ (FIXED|PLACED) \(/ { print; exit }' "$def"
}
first=$(place 'pkt_data[0]')
second=$(place 'pkt_data[1]')
[ -n "$first" ] && [ -n "$second" ]
awk -v first="$first" -v second="$second" '
  $1 == "-" && $2 == "pkt_data[0]" { pin = 1 }
  $1 == "-" && $2 == "pkt_data[1]" { pin = 2 }
  pin == 1 && $0 == first { $0 = second; pin = 0 }
  pin == 2 && $0 == second { $0 = first; pin = 0 }
  { print }' "$def" > "$def.swapped"
mv "$def.swapped" "$def"
echo "pkt_data[0] and pkt_data[1] swapped in $def"
