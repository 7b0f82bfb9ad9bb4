Layout 1 of the 156.25 MHz grade
================================

The grade's first RTL (the nine wander candidates, two coefficient copies per
tap, the acknowledgement compare of the frame engine) was synthesized at 6.4 ns
and laid out in release 1.1's outline with the grade's flow variant, through
detailed routing, the ECO stage and the finish (``make g156-route``, working
build, from the commits of the grade's RTL and flow). No sign-off was run on
it, since the ECO stage ended with a miss.

Synthesis gave 34,752 cells and 923,822 um2, 2,366 cells and 27,698 um2 more
than the trial, and placement reached 63.7% of the core. Before timing repair
the map at placement moved against the trial: the wander class read -1.780 ns
against -1.176 ns, because the count's four select bits now drive 74 nine-way
selects through a buffer tree of 13 cells (2.1 ns), and a new class of paths
from the wander step's configuration register through the shift of each
candidate's step reached -1.474 ns. The FFE and LMS class improved from -1.008
to -0.665 ns, and its worst path is no longer the accumulator's fanout. The
repair needed 10,673 resized cells against 6,550 in the trial.

Clock tree
----------

Run clocktree-1's settings were tried on this placement at the tree stage
alone. The core tree came out as follows, func_full at the slow corner, placed
estimate, before the root cells and the repair:

.. list-table::
   :header-rows: 1

   * - Leaf slew aim, skew bound
     - Core insertion (ns)
   * - none, 0.25 ns (revision 3.0's)
     - 1.976 to 2.469
   * - none, 0.10 ns
     - 2.401 to 2.717
   * - 0.100 ns, 0.25 ns
     - 2.017 to 2.503
   * - 0.100 ns, 0.10 ns
     - 2.507 to 2.899
   * - 0.120 ns, 0.15 ns (kept)
     - 2.087 to 2.467

Revision 3.0's root step puts buffers ahead of the core test mux until its
phase loss is under 5 ps. Here it needed three of them, each adding 0.12 ns to
every core sink (2.467 to 2.890 ns), so the grade keeps up to 45 ps of loss at
a root, which leaves a 3.155 ns phase on the placed estimate against the
3.136 ns target. Its insertion step also stopped with ODB-0370 where an
inverter pair had to go ahead of a held compensator, which run clocktree-1
foresaw; the step now frees that cell while it splits its input net.

The reset pins' bound (1.5 ns after the mean clock arrival) was set before any
wires were estimated, when the mean arrival read 0.76 ns early, so global
routing stopped at -0.38 ns on rst_core_n. The grade estimates the wires
before it reads the modes, and the next run passed global routing.

.. list-table:: Routed, func_full, slow
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - global route, after repair, router's estimate
     - +0.14
     - +0.26
   * - detailed route, sign-off's way of timing (ECO round 1)
     - -0.064
     - +0.226
   * - ECO round 2 (929 buffers added, 5,305 cells resized)
     - -0.143
     - +0.136
   * - ECO round 3 (925 buffers, 2,761 resized)
     - -0.006
     - +0.148
   * - final
     - -0.056
     - +0.163

The router left no violation. The clock report on the routed layout (router's
extraction) gave core insertion 2.231 to 2.533 ns (skew 0.302 ns) and receive
insertion 1.961 to 2.069 ns in func_full.

The last miss is one path from the configuration register of the wander step
to an offset register::

   Startpoint: u_cfg_cdc.rx_wander_shift[3]
   Endpoint: u_rx_slicer.wander_upper[10]
                                    -0.056   slack (VIOLATED)

The register changes only when a configuration load applies, but the path is a
single-cycle path and is timed as one. Before routing, every SRAM was also
clocked 0.20 to 0.28 ns after its capture registers, because the tree builder
gave each SRAM's clock pin a small leaf buffer of its own, and ECO round 2 met
the read path of ``u_sram_6`` at -0.031 ns.

Changes for layout 2
--------------------

- The configuration crossing holds the wander step also as its one-hot unit,
  2^(15 - step), loaded at the same edge as the step, so the candidates take
  the step's multiples as wires and need no shifter. The check proves the unit
  equal to the step in every cycle after a reset, and the slicer equal to
  revision 3.0's for each of the 16 steps.
- Each SRAM's clock pin is taken up to the net ahead of its own leaf buffer,
  and the buffer removed.

Not run: sign-off, the own checks, the fast-corner and func_half maps.
