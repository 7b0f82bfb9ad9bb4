#!/bin/sh
# deliberate test bug: the Metal4 obstruction is left out of a scratch copy of the abstract
set -eu
lef=${1:-build/views/ocotillo_xcvr.lef}
scratch=${2:-build/checks/abstract_open_metal4.lef}

mkdir -p "$(dirname "$scratch")"
awk '
  $1 == "OBS" { inside = 1 }
  inside && $1 == "LAYER" { skip = ($2 == "Metal4"); if (skip) dropped = 1 }
  inside && skip && ($1 == "LAYER" || $1 == "RECT") { next }
  { print }
  END { if (!dropped) exit 1 }
' "$lef" > "$scratch"
echo "Metal4 obstruction left out of $scratch"
