#!/bin/sh
# deliberate test bug: input A of the first NAND2 spare is taken off its tie net in the layout DEF
set -eu
def=${1:-build/compact/route/6_final.def}

spare=$(sed -n 's/^ *- \(spare_[a-z0-9]*_nand2\) .*/\1/p' "$def" | head -n 1)
[ -n "$spare" ]
[ "$(grep -c "( $spare A )" "$def")" = 1 ]
sed -i "s/ ( $spare A )//" "$def"
echo "input A of $spare left open in $def"
