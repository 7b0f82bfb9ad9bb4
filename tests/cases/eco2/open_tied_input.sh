#!/bin/sh
# deliberate test bug: the tied input of the gate that revision 2.1 bypasses is taken off its tie net
set -eu
def=${1:-build/eco2/route/6_final.def}
used=${2:-eco2/spares_used.csv}

line=$(grep ',tied ' "$used" | head -n 1)
cell=${line%%,*}
pin=${line##*tied }
[ -n "$cell" ] && [ -n "$pin" ]
[ "$(grep -c "( $cell $pin )" "$def")" = 1 ]
sed -i "s/ ( $cell $pin )//" "$def"
echo "input $pin of $cell left open in $def"
