Grid straps off the rails
=========================

The first routed layout (``route-1``) ended with 774 router markers, all in the
power grid and all present before routing: 570 TopVia1 cut shorts and 204
Metal5 shorts, repeating every 75.6 um. The router's checker, run on the grid
stage's database alone, found the same 774.

The grid script had placed each core Metal5 strap with its lower edge midway
between two rails, but the grid generator takes a strap's offset to its
centre. Each 2.2 um strap therefore lay over a rail of the other supply
(strap 26.15 to 28.35 um, VDD rail 26.24 to 26.68 um), and the rail's via
stack to TopMetal1 passed through it. The same fault had stopped the first
version of the grid with unrepaired channels (PDN-0179), which had been worked
round by putting the straps in a grid of their own. With the offset taken to
the centre, 20.79 um from the core's edge, one core grid holds rails and
straps as the plan draws them, and the generator reports no channel.

Two more changes came with it. The SRAM grid's straps start at 1.5 um instead
of 4 um, so that every VDD strap lands on VDD! or VDDARRAY! (one at 40 um had
fallen in the gap between them). The SRAM grid's halo is now 4 um, 1 um inside
the cells' keep-out, since at 5 um one rail beside an SRAM had no via up over
two strap pitches (PDN-0257). The grid stage now runs the router's checker on
the grid and stops on any marker.

.. code-block:: text

   before: 774 markers   570 Cut Short (TopVia1), 204 Short (Metal5)
   after:  [INFO DRT-9903] check_drc: 0 violations.

The static drop estimate (typical corner, activity 0.2, fed at the TopMetal1
straps, clock-root cells left out, since they drive the whole unbuffered
clock nets before the trees) fell with the working rail stacks:

.. list-table::
   :header-rows: 1

   * - Net
     - placed-3, straps over rails
     - placed-6, straps between rails
   * - VDD, worst pin
     - 11.7 mV (1.0%)
     - 3.9 mV (0.3%)
   * - VSS, worst pin
     - 12.9 mV (1.1%)
     - 3.9 mV (0.3%)

This run also took in an RTL change to the adaptation's enable (947d76c). Its
worst setup slack is 0.377 ns on the wander loop, against 0.482 ns before;
the grid does not enter placement, so the change is the netlist's and the
placer's. The routed layout has not been rebuilt on this grid here.
