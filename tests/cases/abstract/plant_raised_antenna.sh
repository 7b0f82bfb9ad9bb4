#!/bin/sh
# deliberate test bug: the gate area on hwdata[4] doubles in the built abstract
set -eu
lef=${1:-build/eco/views/ocotillo_xcvr.lef}
scratch=build/checks/abstract_plant_antenna.lef

sh tests/cases/abstract/raised_antenna.sh "$lef" "$scratch"
cp "$scratch" "$lef"
