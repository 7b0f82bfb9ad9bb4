#!/bin/sh
# deliberate test bug: the path into pkt_ready's register made longer than the period, in the delay file
# that the gate-level check reads at the slow corner, so pkt_ready follows the buffer a cycle late
set -eu
python3 tests/cases/gate_sim/late_path.py "$1/slow/slow.sdf" "$2" 'u_tx_frame_engine.pkt_ready$_DFF_PP0_'
