Wander registers between lanes 3 and 4
======================================

The plan puts the five wander registers in the middle of the lane row, between
lanes 3 and 4, so that the eight lanes' error signs travel at most four lanes.
In ``placed-3`` the placer had put them at x 1,202 to 1,502 um and y 49 to 208
um, over lanes 5 to 7, where the FFE's equalized outputs gather (x 675 to
1,380 um).

This run held the 74 wander register bits in a region 100 um wide centred on
x 1,070 um, the boundary of lanes 3 and 4, over the height of the band. The
placer then put them at x 1,020 to 1,103 um and y 215 to 321 um, at the top of
the band, and the loop became longer.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed-3, free
     - placed-4, held
   * - wander loop path
     - wander_upper[2] to wander_lower[4], 6.11 ns
     - wander_lower[1] to wander_upper[11], 6.21 ns
   * - wander loop slack
     - 0.480 ns
     - 0.381 ns
   * - worst setup slack
     - 0.482 ns
     - 0.381 ns

The region cost 0.1 ns on the block's closest path, so it was not kept and the
registers stay where the placer puts them. The region script ran only in a
scratch copy of the floorplan. The result rests on placement parasitics and
ideal clocks, and the choice may be tried again once the trees are built.
