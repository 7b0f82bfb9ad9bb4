#!/bin/sh
# deliberate test bug: pkt_data[0] moves one track (0.48 um) north in a scratch copy of the abstract
set -eu
lef=${1:-build/views/ocotillo_xcvr.lef}
scratch=${2:-build/checks/abstract_moved_pin.lef}

mkdir -p "$(dirname "$scratch")"
awk '
  $1 == "PIN" && $2 == "pkt_data[0]" { inside = 1 }
  inside && $1 == "RECT" && !moved { $3 += 0.48; $5 += 0.48; line = "        " $0; print line; moved = 1; next }
  $1 == "END" && $2 == "pkt_data[0]" { inside = 0 }
  { print }
  END { if (!moved) exit 1 }
' "$lef" > "$scratch"
echo "pkt_data[0] moved 0.48 um north in $scratch"
