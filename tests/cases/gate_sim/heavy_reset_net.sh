#!/bin/sh
# deliberate test bug: the reset net of the register behind pkt_ready made 2,000 times heavier in the slow
# extraction that the reset reach check reads
set -eu
python3 tests/cases/gate_sim/heavy_reset_net.py "$1" "$2" 'u_tx_frame_engine.pkt_ready$_DFF_PP0_'
