Revision 3.0, layout 1: release 1.0's floorplan with spare cells, clock-root compensation and a timed ECO stage
==============================================================================================================

Revision 3.0's RTL (commit b6d9d67, the patch in ``rev3/rtl.patch``) was
synthesized with FFE_TAPS = 6 and laid out by ``make rev3-route`` into
``build/rev3``, with the flow's rev3 variant (``flow/rev3/``, make rules in
``rev3/layout.mk``). Sign-off's timing, electrical and clock groups were run on
each routed layout (``signoff run signoff/ocotillo_xcvr_rev3.toml -j 6 --only
slack,electrical,clocks``, runs rev3-layout-1 to rev3-layout-3), and the
project's own layout checks on the last one with sign-off's extraction of it.
The first two layouts were built while the RTL patch was still being written
and are kept here for the causes that they showed. The third is built from the
committed RTL.

Floorplan and flow
------------------

The floorplan is release 1.0's. The core is held at release 1.0's 1,624.80 by
1,016.82 um, which its own synthesis sized at 53 %, so the SRAM places, the pin
places and the grid follow exactly as in the release. The floorplan DEF of the
rebuilt release and of revision 3.0 have the same die, the same 266 signal pins
at the same places and the same eight SRAM placements. Revision 3.0 synthesizes
to 32,412 cells with 4,839 registers (release 1.0 on the same build: 31,829 and
4,355), so it starts at 54.4 %.

.. code-block:: text

   floorplan: cells 503157 um2, macros 395908 um2, core 1624.80 x 1016.82 um, utilization 54.4%
   spares: grid of 8 by 5 kept, groups added for gaps: 4
   spares: 44 groups, 572 cells with their tie cells, 6945.5 um2
   spares: every row within 145.2 um of a group centre

The derivative's spare-cell stage places 44 groups after the scan swap, and
writes their list, which is committed as ``rev3/spares.csv``. ``make rev3-lists``
fails when the committed copy differs from the stage's. It was seen to fail with
one line added to the copy.

Routing and the ECO stage
-------------------------

The clock tree, global and detailed routing are the release's stages. The ECO
stage then times the routed DEF at the slow and fast corners of every mode in
OpenROAD, one mode and corner a session, on an extraction made as sign-off makes
it (the derivative's corner timing stage). When a setup slack is under 0.03 ns,
a hold slack under 0.05 ns, or a pin is over a slew, capacitance or fanout limit,
the router reads the same extraction as one SPEF a corner, repairs, and routes the
changed nets. The next round times the result again, for at most three rounds.
OpenROAD's own repair on the routed DEF was tried first and dropped: it stopped
with RSZ-0074 where the nets kept their wires, crashed without a global route,
and ran for 37 minutes in its first setup pass with the wires taken out. The
tools document gives the reasons.

On the third layout the detailed route missed in two places and the first round
repaired both.

.. code-block:: text

   eco: setup func_full_slow -0.052, hold scan_shift_fast -0.001, 2 pins over a slew, capacitance or fanout limit
   eco: 975 nets touched, 96 rerouted
   router: 0 violations
   eco: nothing to repair

The setup path ran from ``u_tx_frame_engine.frame_crc[26]`` to ``frame_crc[25]``,
and the hold path from ``scan_in[5]`` to ``u_rx_ffe.samples[25]`` in shift.

Sign-off's electrical group failed on layout 2, before the stage looked at the
limits. A two-pin net of the replay buffer's read select (``_52983_/Y`` to
``_52984_/D``) was routed round the SRAM channel's end, about 1 mm of wire on an
a221oi_1:

.. code-block:: text

   fail slew/func_full/slow_1p08V_125C: 2 pins over; worst _52984_/D 3.12 ns (at most 2.507), _52983_/Y 3.119 ns (at most 2.507)

The stage now counts the limits on the sign-off extraction and runs the router's
electrical repair ahead of the timing repair. On layout 3 it buffered that net,
and the electrical group passed.

Reset reach
-----------

The reset reach check failed on layout 1, built from the RTL patch as it stood
then. The rst_core_n pin on the north edge
reached the core reset synchronizer at the clock roots through 21 small buffers
in series, 3.8 ns, and the synchronizer's tree took 3.6 ns more to the east
edge:

.. code-block:: text

   CHECK FAIL reset_reach: rst_core_n reaches rx_rate_half after 8.151843 ns, over one cycle (7.142 ns)

Nothing in the constraints times the assertion, since it passes the registers'
clear arcs. In release 1.0 the same wire carried a port path that kept it fast.
The rev3 variant therefore bounds both parts of the way in the functional modes
of every stage with a repair: 1.5 ns from each reset pin, counted from its
clock's mean arrival, to the cells that it clears, and 3.5 ns from each reset
synchronizer through its tree to the registers' resets. These bounds are the
flow's own and are not in the committed constraints.

.. list-table::
   :header-rows: 1

   * - Reset, slow corner
     - Layout 1
     - Layout 3
     - Limit
   * - rst_core_n
     - 8.152 ns
     - 3.782 ns
     - 7.142 ns
   * - rst_rx_n
     - 6.983 ns
     - 3.588 ns
     - 7.142 ns
   * - hresetn
     - 2.282 ns
     - 2.806 ns
     - 20 ns

Clock-root compensation
-----------------------

The OR and test mux of each glitch-free mux fall slower than they rise, which
took rx_clk's low phase to 3.524 ns in release 2.1. The clock tree stage of the
variant (``flow/rev3/roots.tcl``, called from the release's stage) puts
sg13g2_buf_4 cells, whose output rises slower than it falls, ahead of both OR
inputs of the receive mux and ahead of each test mux, one round at a time while
the pin's loss is over 5 ps. The test mux load buffer is sg13g2_buf_4 in place
of sg13g2_buf_2. The compensators and the pin pairs are held. The core test mux
took one buffer, because a second one took the core arrivals further from the
middle that the insertion step aims at, and the core needed no inverter pairs.

.. code-block:: text

   clock roots: u_clocking.u_rx_mux.u_or/X loses -11.3 ps with 2 buffers
   clock roots: u_clocking.u_rx_test_mux.u_mux/X loses -1.8 ps with 1 buffers
   clock roots: u_clocking.u_core_test_mux.u_mux/X kept at 1 buffers, a further one takes the core further from 2.300 ns
   clock tree: 0 inverter pairs ahead of the core test mux, core arrivals centred at 2.315 ns

On layout 1 the routed core arrivals were centred at 2.18 ns, where the
insertion step had put them at 2.20 ns, so routing added nothing to them and the
earliest register came within 12 ps of the window's 2.0 ns. The variant therefore
aims 0.05 ns under the window's middle, in place of the release's 0.15 ns.

Shortest phase of the four judged pins in func_full by ``checks/clock_phase.tcl``
(derated, with common-path credit), on each layout's sign-off extraction, and by
the clock switch simulation:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 2.1, timer
     - Revision 3.0, timer
     - Revision 3.0, switching simulation
   * - slow
     - 3.521 ns (rx_clk low)
     - 3.542 ns (core_clk low); rx_clk 3.572 high, 3.570 low
     - 3.549 ns (core_clk low)
   * - typical
     - 3.540 ns (rx_clk low)
     - 3.553 ns (core_clk low)
     - 3.555 ns (core_clk low)
   * - fast
     - 3.551 ns (rx_clk low)
     - 3.560 ns (core_clk low)
     - not read

Timing against sign-off
-----------------------

Worst slack in ns of layout 3. The flow's figures come from its corner timing
stage (``build/rev3/route/corner_timing.txt``), sign-off's from run rev3-layout-3.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - func_full slow
     - 0.232
     - 0.232
     - 0.300
     - 0.300
   * - func_full typical
     - 2.239
     - 2.239
     - 0.167
     - 0.167
   * - func_full fast
     - 2.524
     - 2.524
     - 0.095
     - 0.095
   * - func_half slow
     - 1.393
     - 1.393
     - 0.300
     - 0.300
   * - func_half typical
     - 3.723
     - 3.723
     - 0.167
     - 0.167
   * - func_half fast
     - 4.975
     - 4.975
     - 0.095
     - 0.095
   * - scan_shift slow
     - 18.504
     - 18.504
     - 0.218
     - 0.218
   * - scan_shift typical
     - 20.703
     - 20.703
     - 0.147
     - 0.147
   * - scan_shift fast
     - 21.893
     - 21.893
     - 0.110
     - 0.110

Every figure is equal to the ps. Before the ECO stage, the router's own report on
its older extraction engine read func_full slow setup -0.03 ns against the stage's
-0.052 ns.

Figures of layout 3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells in the routed layout
     - 39,996 and 572 spare and tie cells, 8 antenna cells, 8 SRAMs
   * - utilization, cells and SRAMs over the core
     - 54.4 % at the floorplan, 61.3 % placed, 63.1 % routed
   * - global route
     - 330 gcell edges over the adjusted capacity by 580 tracks, all with free
       tracks; tightest area 94 % of what detailed routing can fill
   * - router checker
     - 0 violations after detailed routing and after the ECO stage
   * - core insertion, slow (``make rev3-check-clock-tree``)
     - 2.215 to 2.483 ns func_full, 2.188 to 2.430 ns func_half
   * - receive insertion, slow
     - 1.980 to 2.059 ns func_full, 1.966 to 2.045 ns func_half
   * - skew, slow
     - core 0.268 ns, receive 0.079 ns, bus 0.170 ns
   * - sign-off clock figures
     - clock_latency_ns 2.613, clock_skew_ns 0.276, port_skew_ns 0.173,
       clock_slew_ps 69.0
   * - spare cells
     - 44 groups, 440 cells and 132 tie cells, 6,945.5 um2, farthest row point
       145.2 um

Stage times on this machine, 6 cores: synthesis 10 s, floorplan to detailed
placement 17 s, clock tree 44 s, global route 48 s, detailed route 22 s, ECO
stage 4 min 25 s (two corner timing rounds of about 1 min 50 s and one repair of
35 s), finish 37 s, GDS 20 s, picture 4 s, corner timing of the final layout
2 min 30 s. Each sign-off run of the three groups took 4 to 5.5 minutes.

Checks
------

On layout 3 with sign-off's extraction of run rev3-layout-3, these passed: the
flow check on the placement and on the routed layout (eight chains of 728, 728,
728, 729, 476, 477, 477 and 496 flops, release 1.0's pin order on every edge),
the clock tree check, the clock phase check at three corners, the spare cell
check, the scan shift through every chain, the reset reach at the slow and fast
corners, the four-state check of the routed netlist with revision 3.0's cases,
the views (``make rev3-views``), the Liberty view, abstract and view constraint
checks, and the abstract change check against release 1.1's abstract. The only
differences from release 1.1's abstract are the 1,995 antenna figures, which
``rev3/abstract_changes.txt`` lists. Pins, outline and obstructions are equal.
Without that entry the check failed on those figures.

The clock switch check failed at each corner on timing checks outside a
synchronizer's first stage, while every phase and the relock run passed:

- at the slow corner, one setup check on ``u_rx_ffe.partials[88]`` at 6.8 ns,
  while the bench's resets were asserted;
- at the typical and fast corners, setup checks on the receive FIFO's entry
  copies (``u_rx_fifo.copies[*][*]``), which the check does not count as first
  stages.

Not run here: the gate-level check, the reset-phase sweep and the whole
sign-off, and no sign-off group beyond timing, electrical and clocks.

Open
----

- The clock switch check's class of first stages does not know the FIFO entry
  copies, and the slow-corner check at ``u_rx_ffe.partials[88]`` during reset
  was not traced.
- core_clk's low phase is now the shortest, 42 ps over the limit at the slow
  corner. A second compensator ahead of the core test mux would add about
  15 ps and take about 0.13 ns of the core insertion's 0.22 ns of margin.
- The reset bounds live in the flow's settings alone. Sign-off does not time
  the assertion, and only the reset reach check judges it.
- The hand-off views and checks ran on run rev3-layout-3's extraction and
  release 1.1's views from an earlier build, not on a whole sign-off run.
