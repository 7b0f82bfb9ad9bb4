Revision 3.0 core clock tree: layouts 3 and 4 traced sink by sink
==================================================================

Between layouts 3 and 4 of revision 3.0 the core insertion rose from 2.215 to
2.483 ns to 2.193 to 2.698 ns in func_full at the slow corner, and the core skew
from 0.268 to 0.505 ns. This run traced the change sink by sink on both routed
layouts. No project file changed.

Layout 3 was built again on a clean clone of commit f9c5334, the parent of
cfa526a, with ``make build/rev3/route/6_final.odb`` in 489 s with 8 threads in a
build folder of its own. The flow files are those of commits 4ecae95 and
e407f96. Synthesis gave 32,412 cells with 4,839 registers, and every component
of the routed layout stands where it stood in the layout that run
rev3-layout-3 judged. ``make rev3-check-clock-tree`` on it repeats the record:

.. code-block:: text

   mode       domain   earliest   latest   skew   target
   func_full  core        2.215    2.483  0.268   2.0 to 2.7, skew 0.6
   func_half  core        2.188    2.430  0.242   2.0 to 2.7, skew 0.6

Layout 4 was read from the working build (commit e407f96 rebuilds it byte for
byte) and from sign-off's export and slow extraction of it (run signoff-11's
layout). A timing script outside the project set the timer up as the clock
report does and wrote the arrival of every clock pin of both functional modes,
with its leaf, its chain of tree cells and the arrival at each cell. It gives
the report's figures on both layouts, and with sign-off's extraction and
derates it gives sign-off's arrival at each of the 2,876 core registers of
layout 4 within 1 ps.

Sinks and branches
------------------

Arrivals of core_clk in func_full at the slow corner, nominal, on the router's
extraction as the clock report takes it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 3
     - Layout 4
   * - sinks (registers and gates, SRAM clock pins)
     - 2,872 and 8
     - 2,876 and 8
   * - earliest sink
     - ``u_sram_3`` A_CLK, 2.215 (min) / 2.241 (max)
     - ``u_sram_2`` A_CLK, 2.193 / 2.220
   * - SRAM clock pins
     - 2.241 to 2.313
     - 2.220 to 2.466
   * - earliest register
     - ``u_cfg_cdc.core_captured_*`` behind the capture gate, 2.311
     - ``u_rx_fifo.check_data[27]``, 2.356
   * - latest register
     - ``u_replay_buffer.bank_address[60]``, 2.483
     - ``u_replay_buffer.bank_address[56]``, 2.698
   * - spread of the registers
     - 0.172
     - 0.342
   * - mean of all sinks
     - 2.387
     - 2.428
   * - arrival at the core test mux's load buffer
     - 0.865
     - 1.038
   * - buffers ahead of the core test mux
     - 1
     - 2
   * - leaf buffers of the whole tree from pll_full
     - 647
     - 997
   * - leaves of core sinks, sinks per leaf
     - 376, 8 at 323 of them
     - 719, 4 at 510 and 5 at 112
   * - leaf cell
     - sg13g2_buf_4 at 338
     - sg13g2_buf_2 at 667
   * - largest clock slew at a register, tree stage
     - 101 ps
     - 85 ps

The latest sinks of layout 4 are the bank registers of ``u_sram_7``
(``bank_address[56]`` to ``[63]``, its chip and write enables), all placed in
the lowest channel, under the bottom SRAM row (y 391 to 406 um). In layout 3
the eight address registers were placed in the channel above that row (y 546
to 558 um). Their branch
leaves the trunk at ``clkbuf_7_1_0`` and runs east along y 545 um, and its cell
``clkbuf_12_10_0`` (sg13g2_inv_4 at 855, 542 um) drives a net whose pins span
199 um but whose route is 840 um long, round the SRAM. Two sg13g2_buf_1 cells
and an sg13g2_buf_2 leaf follow:

.. code-block:: text

   clkbuf_11_7_0__00306_    sg13g2_inv_2   ( 760.32, 568.89)  out 1.925
   clkbuf_12_10_0__00306_   sg13g2_inv_4   ( 855.36, 542.43)  out 2.125   net 199 um of pins, 840 um routed
   clkbuf_13_18__f__00306_  sg13g2_buf_1   ( 914.88, 402.57)  out 2.334
   clkbuf_14_69__f__00306_  sg13g2_buf_1   ( 910.56, 402.57)  out 2.516
   clkbuf_leaf_411__00306_  sg13g2_buf_2   ( 933.84, 402.57)  out 2.698

Layout 3's latest branch also went round an SRAM (708 um routed for 269 um of
pins) but on an sg13g2_inv_8 followed by sg13g2_buf_8 cells.

Branches under the trunk of layout 4, from the tree stage's estimate to the
routed layout:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Placed estimate (ns)
     - Routed (ns)
   * - ``clkbuf_7_0_0``, west of x 611 um, mostly the transmit frame engine
     - 1,504
     - 2.405 to 2.696, mean 2.619
     - 2.220 to 2.523, mean 2.425
   * - ``clkbuf_7_2_0``, east of x 870 um, receive FIFO, receive frame engine, cfg_cdc
     - 1,085
     - 2.410 to 2.745, mean 2.667
     - 2.229 to 2.503, mean 2.403
   * - ``clkbuf_7_1_0``, the replay buffer's channel registers
     - 295
     - 2.424 to 2.719, mean 2.665
     - 2.351 to 2.698, mean 2.535

The estimate put the three branches level, and routing took the third 0.11 ns
behind the others.

The top of the tree changed too. In layout 3 the trunk ran from the roots
(444, 138 um) to a branch point in the middle of the SRAM block (756, 493 um).
In layout 4 it runs north beside the roots along x 330 to 410 um to y 546 um
and branches at (488, 546 um), so every branch to the east column starts
further west.

The eight new registers are not among the extremes. The four core ones
(``core_config_request_late``, ``u_core_capture_sync.stage1`` and ``stage2``,
``core_capture_seen``) lie in cfg_cdc at x 1,016 to 1,201 um, y 875 to 894 um,
on three leaves shared with the handshake's other registers, and arrive at
2.433 to 2.445 ns, beside the mean. The two stages of the new synchronizer are
on different leaves, 11 ps apart. The four receive ones arrive at 2.007 to
2.125 ns. The capture gate's branch was the earliest group of layout 3 and is
at 2.424 to 2.427 ns in layout 4.

Cause
-----

Layout 4 has a different tree, not a grown one. The router's tree builder
aims the leaves at a clock slew that it takes from the libraries (84 ps) and
eases that aim where the rows lack room for more cells. On layout 3's
placement it eased it (101 ps at a register) and built leaves of eight sinks on
sg13g2_buf_4. On layout 4's placement it kept the aim and built leaves of four
or five sinks on sg13g2_buf_2, with 344 more tree cells, a different trunk and
a different split of the sinks under it. Built on layout 4's placement with
the slew aim given as 0.100 ns, the tree came back to layout 3's shape: 653
leaf buffers, 331 leaves of eight core sinks, sg13g2_buf_4 leaves. On layout
3's placement with an aim of 0.0836 ns, the leaves went down to six or seven
sinks (770 leaf buffers). The netlist change of cfa526a reaches the tree only
through this choice and through placement, since the new registers themselves
sit in the middle of the window. Building the tree again on the same
placement gives the same tree.

Three things then moved the figure.

- The new tree arrived earlier at the tree stage. The insertion step of the
  rev3 variant keeps each buffer ahead of the core test mux that brings the
  middle of the core arrivals nearer 2.30 ns on the placed estimate, so it kept
  a second sg13g2_buf_4 (0.123 ns) where layout 3 kept one. The pin to the
  full-rate gate was also 36 ps slower. Together, every core sink starts
  0.173 ns later at the test mux's load buffer.
- The branch to ``u_sram_7``'s bank registers goes round the SRAM on a weak
  cell, which the placed estimate did not show. It is 0.11 ns behind the other
  branches after routing, and gives the latest sink.
- The rest of the tree, with its smaller leaves, is faster. Below the load
  buffer the earliest register came 0.128 ns earlier and the latest 0.042 ns
  later, so the register spread doubled from 0.172 to 0.342 ns.

The SRAM clock pins arrive before every register in both layouts (by up to
0.14 ns in layout 4), and in layout 4 their spread grew from 0.072 to 0.247 ns
(``u_sram_7`` at 2.466 ns, ``u_sram_2`` at 2.220 ns).

Whether 3.0's figure holds
--------------------------

The clock report and sign-off do not measure the same thing.

.. list-table::
   :header-rows: 1

   * - Core, func_full, slow (ns)
     - Layout 3
     - Layout 4
   * - clock report: router's extraction, nominal, SRAM pins in, earliest of the early arrivals and latest of the late
     - 2.215 to 2.483
     - 2.193 to 2.698
   * - sign-off's extraction, nominal, all sinks
     - 2.287 to 2.557
     - 2.275 to 2.814
   * - sign-off's extraction, nominal, registers only
     - 2.382 to 2.557
     - 2.439 to 2.814
   * - sign-off's figures (registers only, middle of the derated early and late arrivals)
     - 2.370 to 2.544
     - 2.426 to 2.801

- Sign-off extracts the slow corner with more capacitance than the router's
  rules, and the latest register of layout 4 reads 0.116 ns later on its
  extraction (2.814 ns nominal). 2.698 ns is therefore not the latest sink at
  the slow corner. By sign-off's extraction the latest core register is 0.11 ns
  over the 2.7 ns limit in func_full (2.714 ns in func_half), and 3.0 does not
  meet the core insertion target. Layout 3 met it on either extraction.
- Sign-off's clock figures leave the SRAM clock pins out, and the clock report
  counts them. They are the earliest sinks of both layouts.
- In func_full every core sink's late arrival is 24 to 27 ps after its early
  one, from the core test mux. The report takes the earliest from the early
  arrivals and the latest from the late ones, so 27 ps of its 0.505 ns are this
  split. func_half has none.
- func_full arrives 0.05 ns (layout 3) and 0.10 ns (layout 4) after func_half
  through the same tree. The full-rate gate's clock comes 74 ps later than the
  half-rate gate's on layout 4 (0.357 against 0.283 ns), since the pll_full pin
  also drives the shift tree. The insertion step centres the earlier of the two
  modes, so func_full is the one that nears the upper limit.

Proposed fix for the grade
--------------------------

The grade keeps the floorplan and the 2.0 to 2.7 ns window, and aims at 2.1 to
2.6 ns.

1. Give the tree builder the leaf slew, so that the leaves do not change
   with the room in the rows. ``clock_tree_synthesis`` in
   ``flow/clock_tree.tcl`` takes ``-max_slew $leaf_slew``, with
   ``set leaf_slew 0.100`` in ``flow/route_settings.tcl`` beside the cluster
   size (the grade's variant may keep its own). On layout 4's placement this
   gave leaves of eight sinks and a register spread of 0.174 ns on the placed
   estimate against 0.194 ns, but its placed window came 0.2 ns later (2.372
   to 2.916 ns), so it needs setting 3.
2. Bound the skew of the tree with the SRAM pins in. ``set tree_skew 0.10`` in
   place of 0.25. On layout 4's placement the whole core spread on the placed
   estimate fell from 0.340 to 0.189 ns, with the SRAM pins within 0.011 ns of
   the earliest register, against 0.147 ns before.
   Settings 1 and 2 together, on layout 4's placement with the stage as it
   stands, gave 651 leaf buffers, 980 held tree cells against 1,406, all core
   sinks within 0.157 ns (2.442 to 2.599 ns nominal on the placed estimate,
   the SRAM pins within 0.018 ns of the registers), one compensator at the
   core test mux, and a placed window of 2.256 to 2.624 ns in func_full and
   2.202 to 2.535 ns in func_half, against 2.185 to 2.714 and 2.127 to 2.622
   ns of layout 4. Setup in func_full after the stage's repair was -0.69 ns
   against -0.88 ns.
3. Centre the later mode, on sign-off's extraction. The insertion step and the
   root compensation read the later of func_full and func_half, and aim the
   middle of the registers and SRAM pins at 2.35 ns less the difference that
   the last routed layout showed between the placed estimate and sign-off's
   extraction (``insertion_allowance`` 0.10 ns in place of 0.05 in
   ``flow/rev3/route_settings.tcl``, so the placed middle aims at 2.25 ns;
   layout 4's placed middle of func_full was 2.45 ns and sign-off's nominal
   one 2.54 ns). The compensator count at the core test mux then follows that
   target rather than the earlier mode.
4. Feed the pll_full shift tree from its own buffer after the pin's inverter
   pair, so that the full-rate gate's clock net carries the same load as the
   half-rate one and the two modes arrive together (74 ps at the gates of
   layout 4).
5. Keep the clock off the SRAM rows. Where a leaf's sinks lie in the channel
   under a row and its driver above it, the builder's estimate misses the
   route round the SRAM. A placement blockage that keeps the bank registers of
   the bottom row in their own channel, or a fixed buffer in each channel
   ahead of the tree (``-clk_nets`` on the channel nets), takes the 840 um
   detour away. The clock report should then read sign-off's extraction
   (as the clock phase check does) so that the figure is the one that the
   chip sees.

The insertion step has a fault that the grade will meet. Where the root
compensator is kept and the middle still lies under the aim, it puts an
inverter pair ahead of the compensator, which is held by then, and the stage
stops with an error on disconnecting the held cell's input. The trial of setting 1
alone and the trial on layout 3's placement with a 0.0836 ns aim both met it,
and were timed with a copy of the stage that releases the hold around that
connection. The pairs should go in before the compensators are
held.

Not done
--------

- Settings 1 and 2 were tried only up to the tree stage, alone and together,
  on layout 4's placement at 140 MHz, and judged on the placed estimate.
  Settings 3 to 5 were not tried. Nothing was routed or timed on sign-off's
  extraction, and nothing was tried at 6.4 ns. With setting 2 alone the
  placed window of layout 4 moved to 2.432 to 2.796 ns in func_full.
- The router's own tree repair on the routed layout 4, with a skew bound of
  0.15 ns, lowered core_clk's skew to 0.359 ns in its first round but raised
  the skew between the core and shift clocks to 0.784 ns, and undid the round.
  It is not proposed.
- Why the placement of layout 4 gave the builder room where layout 3's did not
  was not traced further than the leaf slew at the tree stage.
- The fast corner and the receive and bus trees were not compared sink by sink.
