#!/bin/sh
# deliberate test bug: the gate area on hwdata[4] doubles in a scratch copy of the abstract, as if a second
# gate had been put on the pin's net
set -eu
lef=${1:-build/eco/views/ocotillo_xcvr.lef}
scratch=${2:-build/checks/abstract_raised_antenna.lef}

mkdir -p "$(dirname "$scratch")"
awk '
  $1 == "PIN" && $2 == "hwdata[4]" { inside = 1 }
  inside && $1 == "ANTENNAGATEAREA" && !raised { printf "    ANTENNAGATEAREA %.6f LAYER %s ;\n", 2 * $2, $4; raised = 1; next }
  $1 == "END" && $2 == "hwdata[4]" { inside = 0 }
  { print }
  END { if (!raised) exit 1 }
' "$lef" > "$scratch"
echo "gate area on hwdata[4] doubled in $scratch"
