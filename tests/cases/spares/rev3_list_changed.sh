#!/bin/sh
# deliberate test bug: the committed spare list of revision 3.0 moves its last cell one site east, so it is
# no longer the list that the scan swap stage wrote
set -eu
list=${1:-rev3/spares.csv}

last=$(tail -n 1 "$list")
name=${last%%,*}
x=$(echo "$last" | cut -d, -f4)
[ -n "$name" ] && [ -n "$x" ]
moved=$(echo "$last" | awk -F, -v OFS=, '{ $4 = sprintf("%.3f", $4 + 0.48); print }')
sed -i '$d' "$list"
echo "$moved" >> "$list"
echo "$name moved from x $x to x $(echo "$moved" | cut -d, -f4) in $list"
