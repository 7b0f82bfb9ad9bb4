#!/bin/sh
# deliberate test bug: the built func_full slow view loses the setup arc of pkt_valid
set -eu
views=${1:-build/views}
scratch=build/checks/liberty_views_plant

sh tests/cases/liberty_views/drop_arc.sh "$views" "$scratch"
cp "$scratch"/ocotillo_xcvr_func_full_slow.lib "$views"/
