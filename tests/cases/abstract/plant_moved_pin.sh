#!/bin/sh
# deliberate test bug: pkt_data[0] moves one track north in the built abstract
set -eu
lef=${1:-build/views/ocotillo_xcvr.lef}
scratch=build/checks/abstract_plant.lef

sh tests/cases/abstract/moved_pin.sh "$lef" "$scratch"
cp "$scratch" "$lef"
