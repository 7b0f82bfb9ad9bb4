#!/bin/sh
# deliberate test bug: the bench judges outputs in reset as soon as the reset pin falls, as only zero delay allows
set -eu
# Only added lines change, so the plant also takes a grade's patch, which replaces the bound of tb_delays.patch.
sed -i -e '/^+/s/real RESET_REACH_NS = [0-9.]*;/real RESET_REACH_NS = 0.0;/' -e '/^+/s/BUS_RESET_REACH_NS = 20.0;/BUS_RESET_REACH_NS = 0.0;/' "$1"
grep -q '^+.*real RESET_REACH_NS = 0.0;' "$1"
