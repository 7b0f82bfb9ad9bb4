#!/bin/sh
# deliberate test bug: one data path of a functional register made longer than the period, in the delay file
# that the gate-level check reads at the slow corner
set -eu
python3 tests/cases/gate_sim/late_path.py "$1/slow/slow.sdf" "$2" 'u_tx_line.line_word[3]$_DFFE_PP0P_'
