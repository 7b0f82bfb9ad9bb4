#!/bin/sh
# deliberate test bug: the built func_full hand-off constraints give fe_samples 0.1 ns more input delay at
# the slow corner
set -eu
sdc=${1:-build/views/ocotillo_xcvr_func_full.sdc}
scratch=build/checks/view_constraints_plant.sdc

mkdir -p "$(dirname "$scratch")"
awk '
  /corner eq "slow"/ { slow = 1 }
  /corner eq "fast"/ { slow = 0 }
  slow && !done && /set_input_delay/ && /-max/ && /fe_samples/ {
    for (field = 1; field <= NF; field++) {
      if ($field == "-max") { $(field + 1) = sprintf("%.6f", $(field + 1) + 0.1); break }
    }
    $0 = "    " $0
    done = 1
  }
  { print }
  END { if (!done) exit 1 }
' "$sdc" > "$scratch"
cp "$scratch" "$sdc"
echo "fe_samples input delay raised by 0.1 ns at the slow corner in $sdc"
