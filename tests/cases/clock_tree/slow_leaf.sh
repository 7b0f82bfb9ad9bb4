#!/bin/sh
# deliberate test bug: one leaf buffer of the largest clock tree becomes a delay cell in the routed DEF
set -eu
def=${1:-build/route/6_final.def}

leaf=$(awk '$1 == "-" && $2 ~ /^clkbuf_leaf_[0-9]+_/ && $3 == "sg13g2_buf_4" {
    net = $2
    sub(/^clkbuf_leaf_[0-9]+_/, "", net)
    if (!(net in first)) first[net] = $2
    count[net]++
  }
  END {
    for (net in count) if (count[net] > best) { best = count[net]; name = first[net] }
    print name
  }' "$def")
[ -n "$leaf" ] || { echo "no sg13g2_buf_4 leaf buffer in $def"; exit 1; }
sed -i "s/^    - $leaf sg13g2_buf_4 /    - $leaf sg13g2_dlygate4sd3_1 /" "$def"
echo "$leaf is a sg13g2_dlygate4sd3_1 in $def"
