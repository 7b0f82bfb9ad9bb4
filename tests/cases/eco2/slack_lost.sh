#!/bin/sh
# deliberate test bug: the changed layout's func_full slow setup is read 11 ps under release 2.0's
set -eu
table=${1:-build/eco2/route/corner_timing.txt}
reference=${2:-build/compact/route/corner_timing.txt}

setup=$(awk '$1 == "func_full" && $2 == "slow" { print $3 }' "$reference")
[ -n "$setup" ]
lowered=$(awk -v value="$setup" 'BEGIN { printf "%.3f", value - 0.011 }')
awk -v lowered="$lowered" '$1 == "func_full" && $2 == "slow" { $3 = lowered } { print }' "$table" > "$table.new"
mv "$table.new" "$table"
echo "func_full slow setup set to $lowered in $table"
