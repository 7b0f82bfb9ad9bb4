#!/bin/sh
# deliberate test bug: the core mux's output net made 200 times heavier (or the factor given third) in an
# extraction of the routed layout, so that its rise and fall delays drift apart and a phase of core_clk falls
# under the shortest phase allowed
set -eu
python3 tests/cases/clock_phase/rev3_heavy_mux_output.py "$1" "$2" "${3:-200}"
