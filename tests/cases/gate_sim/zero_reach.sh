#!/bin/sh
# deliberate test bug: the bench judges outputs in reset as soon as the reset pin falls, as only zero delay allows
set -eu
sed -i -e 's/RESET_REACH_NS = 7.142;/RESET_REACH_NS = 0.0;/' -e 's/BUS_RESET_REACH_NS = 20.0;/BUS_RESET_REACH_NS = 0.0;/' "$1"
grep -q 'RESET_REACH_NS = 0.0;' "$1"
