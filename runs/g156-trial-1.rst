Trial of revision 3.0 at the 156.25 MHz grade's clocks
=======================================================

Revision 3.0's RTL was synthesized and laid out unchanged with revision 3.0's
flow and the grade's constraints (6.4 ns and 12.8 ns word clocks), with scan
flops, clock gates, 5% OCV and 0.2 ns setup uncertainty, through the clock
tree and global routing (``make g156-trial g156-trial-route``, working build,
at the commit that adds this record). The map of failing
endpoints comes from ``flow/g156/path_map.tcl``, func_full at the slow corner,
which sorts every endpoint under a slack limit into a class by its endpoint's
unit, then by its startpoint's, with paths that start or end at a port in their
own class. It was read at three points: after the electrical repair of the
placement but before any timing repair (ideal clocks), after the tree, and
after global routing with its repair.

Synthesis gave 32,386 cells and 896,125 um2 with a worst slack of -0.861 ns at
ideal clocks. Placement took the design to 62.0% of the core.

Map before timing repair
------------------------

.. list-table:: Failing endpoints at placement, ideal clocks, before timing repair
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
     - Cells on the worst path
     - Worst path
   * - transmit frame engine
     - 87
     - -2.006
     - 34
     - alloc to timer_due
   * - wander loop
     - 71
     - -1.176
     - 35
     - wander_fraction to wander_high
   * - FFE and LMS
     - 96
     - -1.008
     - 26
     - tap 4 accumulator to partials
   * - resets
     - 12
     - -0.794
     - 11
     - rst_rx_n to cells that it clears at once
   * - SRAM access
     - 51
     - -0.461
     - 22
     - write_pointer to bank_address; DOUT to capture_data (-0.322)

The slicers, the FIFO, the ports, the clocking and the other units have no
endpoint under +0.3 ns. By register group the largest are 72 endpoints from
the LMS accumulators to R1, 12 each from the wander fraction to each of the
five estimate registers, 16 from alloc to the replay timer and 7 from
sent_high to reads_left.

On the FFE path 3.3 ns of 6.85 ns lies between the accumulator's output and
the first partial product: a chain of inverters of 0.5 to 0.7 ns slew drives
one coefficient bit to 48 multiplier inputs over the lane row.

::

   u_rx_lms.tap_update[4].used.accumulator[21]/Q   0.330   0.330
   rebuffer3756/Y (sg13g2_inv_1)                   0.513   0.842
   ...
   _33030_/Y (sg13g2_inv_1)                        0.481   3.338
   ...
   u_rx_ffe.partials[268]/D                                6.854
   slack (VIOLATED)                                       -1.008

After the repair, the tree and global routing
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - func_full setup, slow (ns)
     - Classes under 0 ns
   * - placement, after repair, ideal clocks
     - +0.182
     - none
   * - after the tree, placement wires
     - -0.723
     - resets (11 endpoints)
   * - global routing, after repair
     - -0.093
     - resets (2), transmit frame engine (1, word_data to frame_crc, -0.078)

The flow's repair closes every logic class at placement, by resizing 6,550
cells and buffering. After the tree the reset pin bound (1.5 ns after the mean
clock arrival) misses by 0.723 ns, and 0.093 ns after global routing. The
wander loop (+0.373 ns) and the FFE (+0.309 ns) pass at global routing. The
tree put core insertion at 2.345 to 2.873 ns in func_full, outside the 2.0 to
2.7 ns window, and receive insertion at 1.812 to 2.054 ns. Global routing left
354 gcell edges over their adjusted capacity, all with free tracks.

The tree stage's phase report still assumed 7.142 ns periods in this run, so
its phases are not the grade's.

Decision
--------

The classes that repair alone closes at a cost in area still decide the work,
because the routed layout of revision 3.0 kept only 0.065 ns at 7.142 ns. The
plan (*ocotillo-xcvr Specification*, 156.25 MHz grade) takes the wander loop
to a nine-way select, gives the FFE two copies of each coefficient, takes the
acknowledgement compare of the frame engine out of the word choice, and leaves
the reset pins, the CRC path and the SRAM capture to the flow, with the clock
tree rebuilt for the window.

Not run: the fast corner, func_half and scan_shift maps, detailed routing.
