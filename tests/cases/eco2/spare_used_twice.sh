#!/bin/sh
# deliberate test bug: a second function of the used list is given the spare of the first
set -eu
used=${1:-eco2/spares_used.csv}

first=$(grep -v '^#' "$used" | sed -n '2p' | cut -d, -f1)
second=$(grep -v '^#' "$used" | sed -n '3p' | cut -d, -f1)
[ -n "$first" ] && [ -n "$second" ]
sed -i "s/^$second,/$first,/" "$used"
echo "$first listed for two functions in $used"
