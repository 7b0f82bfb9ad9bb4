Layout 3 of the 156.25 MHz grade
================================

Layout 3 kept layout 2's synthesis and placement and built the tree, the
routes and the ECO stage again with the two changes that layout 2 called for:
0.45 ns held in hand by the repair at global routing, and an ECO stage that
keeps its best timed layout (``make g156-route``, working build).

The repair at global routing reached +0.18 ns on the router's estimate, not the
0.45 ns asked for. The routed layout, timed as sign-off times it, met setup
and hold in every mode and corner before any ECO round (func_full +0.052 ns at
the slow corner). The ECO stage still ran, for the 40 ps hold slack of
scan_shift at the fast corner under its 50 ps margin, and its three rounds
read -0.202, -0.176 and -0.075 ns, so the stage kept the routed layout:

::

   eco: round 1's layout is the best so far, setup 0.052 ns

A sign-off run on this layout (stopped in its planted faults, to save time)
passed lock, design, size, structure, antenna, placement, equiv, grid,
parasitics, corners, slack, lvs, routing, power, macros, ir, clocks,
constrained, exceptions, sdc, rtl, drc and goals. It failed three checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause and fix
   * - crossings
     - 830 crossings with no [[crossing]] entry:
       u_clocking.u_rx_mux.u_sync_full.stage2 (cdr_full) to
       u_rx_slicer.wander_upper[9] (cdr_half), in func_half
     - gate_opened reads both receive mux enables directly, and in func_half
       the idle full-rate enable reaches the estimate's select. The enable is
       0 there and changes only in a rate change with both gates closed, the
       argument of the existing entry for the half-rate enable, which now
       names both.
   * - electrical
     - 1 ports meet logic with no buffer or pad between: scan_in[5]
     - the repair after placement took out the port buffer that scan
       stitching had put in. A scripted stage on the routed layout
       (``flow/g156/fix.tcl``) buffers every scan input that drives no buffer
       or inverter.
   * - gatesim
     - the locked bench's run restart,mux_reset_phase seed 9 on both
       netlists
     - the locked bench's fault (pending row)

The project's clock report on sign-off's extraction read core insertion 2.377
to 2.715 ns in func_full, 15 ps over the window, with the replay buffer's
channel registers latest. The clock phase check read core_clk's low phase at
3.168 ns at the slow corner with one compensator ahead of the core test mux.
The same scripted stage takes that compensator out, which moves every core
sink 0.11 ns earlier and leaves their relations, and so every slack of the
core, unchanged.

.. list-table:: After the fixing stage
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func_full setup, slow (ns)
     - +0.052
     - +0.052
   * - hold, worst, fast (ns)
     - +0.040
     - +0.040
   * - core insertion, func_full, sign-off's extraction (ns)
     - 2.377 to 2.715
     - 2.253 to 2.591
   * - core_clk low phase, slow, timer, derated (ns)
     - 3.168
     - 3.146
   * - nets routed again
     - none
     - 5, no router violation

Sign-off's figures for the layout after the fixing stage are in run
g156-signoff-1.
