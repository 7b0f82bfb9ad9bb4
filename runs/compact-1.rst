Compact derivative, try 1: facing SRAM row pairs
================================================

The first floorplan of the derivative (``flow/compact/floorplan.tcl`` before
the Metal1 keep-out, no spare cells yet) was taken through every stage of the
flow to the routed layout in a scratch folder, with the release's routing
settings, and then timed and checked by sign-off without the function groups
(``signoff run signoff/ocotillo_xcvr_compact.toml --only`` with every layout,
deck, logic and timing check).

The SRAM rows face each other in pairs: the first row is R0 with its pins to
the south, the second is turned MX with its pins to the north, and both look
into one 58 um channel. The third and fourth rows repeat the pair, and the
second and third stand back to back 10 um apart. The west strip keeps 300 um
for the transmit path, the clock roots stay beside the clock pins, and the
band below the SRAM block keeps 340 um.

.. code-block:: text

   floorplan: cells 480756 um2, macros 395908 um2, core 1504.32 x 941.22 um, utilization 61.9%
   floorplan: receive band 340.0 um, channels 58.0 um
   floorplan: die 1519.68 x 956.34 um, 1453331 um2
   [INFO GRT-9010] 77 gcell edges exceed the adjusted capacity by 137 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (748.8, 518.4) (777.6, 547.2) um: 93% of what detailed routing can fill

The tightest spot is the mouth of the lower channel at the column gap. Global
routing left no edge over the real track capacity, and detailed routing ended
with no marker of the router's checker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
     - Routed
   * - utilization, cells and macros over the core
     - 69.7 %
     - 
     - 
   * - func_full setup, slow (flow's nominal extraction)
     - 
     - +0.50 ns
     - +0.51 ns
   * - hold, fast
     - 
     - +0.05 ns
     - +0.09 ns
   * - core_clk insertion, slow
     - 2.04 to 2.50 ns
     - 
     - 

Sign-off passed 21 checks, timing among them (func_full setup +0.364 ns at
the slow corner, hold +0.077 ns at the fast one), and failed DRC with three
markers of rule M1.e:

.. code-block:: text

   fail rule/M1.e: 3 of 'M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um
        and the parallel run is more than 1.0 um is 0.22 um' at (703.39, 466.44), (1147.19, 466.44),
        (1163.64, 466.44)

All three lie on the pin edge of a turned SRAM of the fourth row. The router
ran a Metal1 wire along that edge 0.2 um from the SRAM, whose own Metal1 at the
edge is wide. The router's checker reads the SRAM's obstruction with the
narrow-wire spacing of 0.18 um and passed it. The fix, a Metal1 obstruction
0.3 um wider than each SRAM, went into run compact-2.

The flow's routed timing on its own extraction read 0.15 ns more setup slack
than sign-off and up to 76 ps less hold on input ports, which led to the
corner timing stage described in run correlation-1. The goals on the bench's
figures were not judged, since the bench was not run.
