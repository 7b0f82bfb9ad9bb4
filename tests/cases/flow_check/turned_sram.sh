#!/bin/sh
# deliberate test bug: the first SRAM is mirrored about the x axis in the placed DEF
set -eu
def=${1:-build/flow/3_3_detail_place.def}

macro='u_replay_buffer.u_sram_0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist'
grep -q "^    - $macro + FIXED ( [0-9]* [0-9]* ) N ;" "$def"
sed -i "s/^\(    - $macro + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/" "$def"
echo "u_replay_buffer.u_sram_0.u_macro turned FS in $def"
