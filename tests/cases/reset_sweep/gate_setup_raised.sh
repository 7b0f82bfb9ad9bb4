#!/bin/sh
# deliberate test bug: the core mux's full-rate clock gate gets a 7 ns setup limit on its enable in the slow
# delay file that the reset-phase sweep reads, so that every change of the enable falls inside the window
set -eu
python3 tests/cases/reset_sweep/gate_setup_raised.py "$1/slow/slow.sdf" 7.0
