#!/bin/sh
# deliberate test bug: the bench's far end leaves one frame after three words without a restart, so the
# receiver streams a cut frame at the far-end frame's full length
set -eu
grep -q '^+++ b/tb/tb_link_partner.sv' "$1"
cat tests/cases/gate_sim/far_end_cut.patch >> "$1"
