ocotillo-xcvr Release Notes
===========================

Every release of ocotillo-xcvr is the whole block on IHP SG13G2, and every one
is built from this repository beside the others. Release 1.0 is the first
layout. Each later release starts from an earlier one's RTL or routed layout,
while the released RTL, testbench, constraints and flow scripts stay as they
were, so ``make signoff`` rebuilds every release from a clean checkout. The RTL
and tests of a later revision are patches that make applies to a copy under
``build/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Revision and ID
     - Made from
     - Configuration and build folder
     - Commit
   * - 1.0
     - 1.0, 0x0C07_0100
     - the RTL frozen at 947d76c (run rtl-freeze)
     - ``signoff/ocotillo_xcvr.toml``, ``build/flow`` and ``build/route``
     - 01d4e17
   * - 1.1
     - 1.1, 0x0C07_0101
     - engineering change 1 on release 1.0's routed layout
     - ``signoff/ocotillo_xcvr_eco1.toml``, ``build/eco``
     - 8598851
   * - 2.0
     - 1.1, 0x0C07_0101
     - revision 1.1 synthesized again and laid out in a smaller outline (the
       compact derivative)
     - ``signoff/ocotillo_xcvr_compact.toml``, ``build/compact``
     - 777c408
   * - 2.1
     - 2.1, 0x0C07_0201
     - metal-only change 2 on release 2.0's routed layout
     - ``signoff/ocotillo_xcvr_compact_eco2.toml``, ``build/eco2``
     - a0db1f1
   * - 3.0
     - 3.0, 0x0C07_0300
     - revision 2.1 with errata E5 to E8 fixed in the RTL, synthesized again
       and laid out in release 1.0's outline with release 1.1's pins
     - ``signoff/ocotillo_xcvr_rev3.toml``, ``build/rev3``
     - 33d6cbf (run release-6)
   * - 4.0
     - 4.0, 0x0C07_0400
     - revision 3.0 at 156.25 MHz, with cycle-exact timing changes in the
       RTL, synthesized again and laid out in release 1.1's outline and pins
     - ``signoff/ocotillo_xcvr_156.toml``, ``build/g156``
     - not released (see 156.25 MHz grade below)

The latest whole run, signoff-11, was one ``make signoff`` on a clean checkout
of e407f96. It built all five layouts in about 27 minutes and took 13,697 s in
all. It gave SIGNOFF PASS for the five configurations, each with its lock check
passing and its record check equal to ``runs/signoff.csv``, and every fault
that a whole run plants caught. Every own check passed on revision 3.0, and on
every earlier release except the gate-level check, whose slow run 12 fails on
erratum E8 (see Gate-level runs with delays below). No released layout has
changed since its release.

Errata E5 to E8 hold for all four releases and are fixed in revision 3.0. The Integration Notes give each
erratum's case, effect, workaround and fix (*ocotillo-xcvr Integration Notes*,
Errata), and each one has a pending row in ``signoff/pending``. The section of
each release below gives how the errata showed on its layout.

Release 1.0
-----------

Release 1.0 is commit 01d4e17, with the RTL of 947d76c and FFE_TAPS = 6. It
contains the specification and interface, the Murphi models of the line
protocol and of the transmit pipeline (``make model``), the reference models in
``model/``, the full-size RTL, the testbench with the bit-exact receive DSP
model and the stopped-clock cases, the three-mode constraints, the flow from
synthesis to GDS with scan, clock trees and an ECO stage, the hand-off views
and their checks, and the switching result at the slow, typical and fast
corners (*ocotillo-xcvr Clock Switching Result*). The design is flat, so flat
timing across a hierarchy does not apply.

The RTL is frozen at 947d76c (run rtl-freeze). A later RTL change needs a
reason from a report, a review or a failing test. Engineering change 1 changes
it only by the patch in ``eco/``, for the reason in row C1 of the design review
table (*ocotillo-xcvr Design Review*).

.. image:: images/layout.png
   :width: 640
   :alt: routed layout, SRAM block at the north edge, receive band along the south

The routed layout of run signoff-1 (commit 85406be), which runs signoff-3,
signoff-4 and signoff-5 rebuilt unchanged. Eight SRAMs stand in two columns at
the north edge with their capture registers in the channels below them, the
receive band runs along the south edge, and the grid has vertical TopMetal1
and horizontal Metal5 straps.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make signoff`` builds release 1.0 first, from synthesis to GDS in
``build/flow`` and ``build/route``. It then runs ``signoff run
signoff/ocotillo_xcvr.toml``, builds the hand-off views from that run's
extraction (``make views``, into ``build/views``) and runs the own checks
(``make own-checks``). A release run is ``signoff run
signoff/ocotillo_xcvr.toml --release`` after it. The views and what each holds
are given in *ocotillo-xcvr Integration Notes*, Hand-off.

``make signoff`` on a clean checkout of 01d4e17 gave SIGNOFF PASS in all three
modes (func_full, func_half, scan_shift) on one layout, with LOCK PASS, the
die-area goal met and every own check passing (run signoff-5, 41 minutes). The
release run then gave SIGNOFF PASS with every planted fault caught (run
release-1). Runs signoff-6 to signoff-9 rebuilt the layout from later commits
with every figure equal to ``runs/signoff.csv``. The derivative's commits add a
variant hook and an extraction procedure to the flow scripts and let the flow's
constraint check pass over spare flops, and release 1.0's routed DEF rebuilt
from them is byte for byte the one of run signoff-6 (run signoff-7).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from run signoff-5 unless the row names another run. Its layout,
timing and deck figures equal those of signoff-3 and signoff-4 to the last
digit. The insertion and skew rows give the project's clock tree check, which
judges those targets. Sign-off's own clock report gives a mean core arrival of
2.534 ns and a skew of 0.278 ns instead (run signoff-1).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - setup, func_full, slow corner, 5 % OCV, 0.2 ns uncertainty
     - slack >= 0 at 7.142 ns
     - +0.142 ns
   * - setup, func_half and scan_shift (40 ns), slow corner
     - slack >= 0
     - +1.912 ns and +17.235 ns
   * - hold, all three modes, fast corner
     - slack >= 0
     - +0.103 ns (scan_shift), +0.112 ns (func_full, func_half)
   * - core insertion from the PLL pins through the mux, slow
     - 2.0 to 2.7 ns
     - 2.197 to 2.546 ns func_full, 2.166 to 2.488 ns func_half, earliest to
       latest register (run signoff-6)
   * - receive insertion, slow
     - at most 2.7 ns
     - 1.578 to 1.666 ns func_full, 1.549 to 1.637 ns func_half (run signoff-6)
   * - skew in each domain, slow
     - at most 0.6 ns
     - 0.349 ns (core, func_full, run signoff-6)
   * - line cycles per line word (workload)
     - at most 4
     - 4.0
   * - receive latency, sample port to decision port
     - at most 6 cycles
     - 6 (worst symbol)
   * - clock mux phases while switching, routed netlist
     - no phase under 3.5 ns, then relock
     - 3.523 ns slow, 3.538 ns typical, 3.554 ns fast (rx_clk low). The link
       relocks and passes frames at each corner (run switching-1).
   * - gate-level simulation with delays, slow and fast corners
     - every bench run passes, timing checks only in the check's classes
     - 23 of 24 runs pass. Run 12 at the slow corner fails on erratum E8 (run
       gatesim-2).
   * - reset reach, slow corner
     - one cycle (7.142 ns, 20 ns for hresetn)
     - rst_core_n 4.879 ns, rst_rx_n 4.483 ns, hresetn 2.708 ns (run signoff-9)
   * - static IR drop per rail
     - 2.5 %
     - 0.108 % (1.30 mV, fed at the block pins)
   * - start utilization, outline
     - 53 %, 1.6:1
     - 52.9 %, core 1,624.80 x 1,016.82 um (1.598:1), 60.0 % when routed
   * - die area (goal of the limits)
     - at most 1,692,600 um2
     - 1,692,547 um2 (1,640.16 x 1,031.94 um)
   * - cells
     - about 31,000
     - 31,821 synthesized (29,559 without buffers and ties)
   * - DRC, LVS, antenna, router checker
     - clean
     - 0 markers, pass, 0, 0
   * - coverage (lines, branches)
     - 90 %
     - 99.7 % and 98.3 % by the main bench alone
   * - mutants (all, control)
     - 85 %, 70 %
     - 100 % and 95 % by the main bench alone, as a release counts them (run
       release-1)
   * - hand-off views against the routed layout
     - agree
     - Liberty within 9 ps of flat timing, constraints within 4e-6 ns, abstract
       exact (run handoff-1)
   * - power on the workload, typical corner
     - none
     - 45.4 mW

Own checks and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run signoff-5 every own check passed: the clock switch at the slow and fast
corners, the timer's clock phases at both, the four-state check on the RTL and
the netlist, the scan shift, the clock tree, the Liberty views, the abstract
and the hand-off constraints. The relock run came up 1,799 cycles after the
switch to half rate and 1,805 after the switch back, with frames passing after
each. The timer's steady-state phases were at least 3.520 ns as judged. From
run signoff-9 on, the own checks also hold the reset reach check, which
passes, and the gate-level check, which fails on E8. Release 1.0's bench runs
one test a simulation, so its layout has no half-rate reset run in the clock
switch check, and the check prints a note for it.

The configuration plants five faults in every run (clock_mux_without_interlock,
bus_ready_without_reset, clock_mux_stage_without_reset, placed_sram_turned,
scan_inputs_crossed) and four at a release (clock_leaf_delayed,
view_arc_removed, abstract_pin_moved, handoff_samples_late). Run release-1
caught all nine. The three faults of the gate-level runs
(gate_sim_reset_judged_at_once, gate_sim_data_path_late, reset_net_heavy) were
added later and were caught in run signoff-9. No release run has been made
since they were added. *Checks* gives the bad input of each fault.

Open
~~~~

- The setup slack of func_full is 0.142 ns, all of it on the wander loop. The
  flow's extraction reads wire capacitance about 12 % under sign-off's at the
  slow corner, so the flow keeps a setup margin for it (run correlation-1
  gives the causes).
- The shortest mux phase is the rx_clk low phase at the slow corner, 23 ps
  above 3.5 ns. The timer's figure without common-path credit, which treats one
  cell as fast and slow at once, reaches 3.413 ns (core_clk) and is reported,
  not judged. A swap of four port inverters to sg13g2_inv_1 would give rx_clk
  10 ps more. It was only timed, never simulated or signed off (run
  switching-1).
- One mutant in control logic survives (a NACK marked as sent while the link
  is down), and no port shows it (run release-1).
- A PLL or CDR output that is held high while it is not selected leaves its
  mux output unknown, because the clock gate's latch has no reset. The
  specification requires a stopped output to be low.
- The receive DSP model is blind for 200 cycles after each receive reset, and
  after a rate change or a DSP setting change until the next receive reset.
  rst_rx_n alone or hresetn alone with the half-rate clocks stopped is not run
  (run bench-1).

Errata
~~~~~~

E5 to E8 are open. In the gate-level set of run gatesim-2, E5 showed at 4
timing checks and E7 at 8, and E6 did not show. E8 ends slow run 12 at the
receive end (``fe_decisions c7c4 fe_errors 52``, against 72 from the DSP
model). Release 1.0's failure was not traced on its own and is read as E8
from its match with release 1.1's traced one. Run gatesim-1 saw E5 in release
1.0's runs 8, 11 and 12.

Release 1.1
-----------

Release 1.1 is commit 8598851. The commits after it up to dd34dc9 change only
documents and run records, and later ones add release 2.0 and 2.1 beside it.
It is revision 1.1 (ID 0x0C07_0101), release 1.0 with engineering change 1,
which adds IRQ_STATUS and IRQ_ENABLE bit 4 for every frame that the transmit
frame engine cuts at 256 words (*ocotillo-xcvr Interface*).

The change was made the way a signed-off block is changed late. The released
RTL, testbench, constraints and flow scripts are unchanged, and the change's
RTL and testbench are patches (``eco/rtl.patch``, ``eco/tb.patch``) that make
applies to a copy in ``build/eco/src``. The patched RTL is synthesized, and a
scripted stage (``eco/eco1.tcl``, with the cone copy ``eco/cones.py``) takes
the fan-in cones of the changed and new registers into release 1.0's routed
database. Every cell of release 1.0 stays locked and only the touched nets are
routed again. Release 1.0 holds no spare cells, so the change is not
metal-only. What it means for the chip, and which views to take again, is
given in *ocotillo-xcvr Integration Notes*, Revision 1.1.

.. image:: images/eco1_cells.png
   :width: 640
   :alt: the new cells of engineering change 1, highlighted among the rows and SRAM channels

The new cells of the change (run signoff-6), highlighted in the part of the
layout that holds them: the bus registers east of the SRAM columns and the
channels between the SRAMs.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make signoff`` makes the patched copy (``make eco-src``), synthesizes it
(``make eco-synth``), runs the change's stage on release 1.0's routed database
(``make eco-route``, into ``build/eco/route``) and runs ``signoff run
signoff/ocotillo_xcvr_eco1.toml``, ``make eco-views`` and ``make
eco-own-checks``. CI runs the change's lock, design and bench checks (``make
eco-bench``).

``make signoff`` on a clean checkout built release 1.0 and the change from
committed files in 70 minutes. It gave SIGNOFF PASS with LOCK PASS for both
configurations, with every own check passing on both layouts (run signoff-6).
The release run then gave SIGNOFF PASS with every planted fault caught (run
release-2). Runs signoff-7 to signoff-9 rebuilt the change with the same
figures. The stage's tries and the first whole runs of the change are runs
eco-1 to eco-6.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from run signoff-6 unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - start database and kept items (ports, pins, pin order, outline,
       placement, clock trees)
     - unchanged but the listed exceptions
     - frozen check passes, 33 swept gates and 9 new clock sinks listed
   * - cells moved
     - 0
     - 0
   * - cells added
     - at most 200
     - 154
   * - cells removed
     - at most 40
     - 33 (1 resized in place)
   * - nets routed again
     - at most 450
     - 391
   * - worst setup and hold of every mode and corner
     - at most 10 ps below release 1.0's
     - at most 2.8 ps below (setup +0.140 ns against +0.142 ns, hold +0.103 ns
       as before)
   * - equivalence with the patched RTL, and the RTL comparison
     - proved
     - pass
   * - bench on the patched copy
     - every run passes
     - 12 of 12, with the runs truncate_irq and truncate_reset
   * - coverage (lines, branches)
     - 90 %
     - 99.7 %, 98.5 %
   * - mutants (all, control)
     - 85 %, 70 %
     - 100 %, 95 %
   * - DRC, LVS, antenna, router checker
     - clean
     - 0 markers, pass, 0, 0
   * - static IR drop per rail
     - 2.5 %
     - 0.108 %
   * - clock insertion and skew, slow (clock tree check)
     - core 2.0 to 2.7 ns, skew 0.6 ns
     - core 2.197 to 2.546 ns (func_full), 2.166 to 2.488 ns (func_half),
       worst skew 0.349 ns, equal to release 1.0's to the ps
   * - clock mux phases while switching, sign-off's extraction of each corner
     - no phase under 3.5 ns, then relock
     - 3.524 ns slow, 3.538 ns typical, 3.554 ns fast (rx_clk low)
   * - gate-level simulation with delays, slow and fast corners
     - every bench run passes, timing checks only in the check's classes
     - 23 of 24 runs pass. Run 12 at the slow corner fails on erratum E8 (run
       gatesim-2).
   * - reset reach, slow corner
     - one cycle (7.142 ns, 20 ns for hresetn)
     - rst_core_n 4.882 ns, rst_rx_n 4.484 ns, hresetn 2.709 ns (run signoff-9)
   * - resets at half rate in mid-traffic, three corners
     - no phase under 3.5 ns, then relock and frames after each
     - 3.525 ns slow, 3.539 ns typical, 3.555 ns fast. The link is up 13.3 to
       23.5 us after each reset, with frames both ways (run signoff-9).
   * - hand-off views against the change's layout
     - agree
     - Liberty, constraints and abstract checks pass. The abstract equals
       release 1.0's but for two antenna ratios of hwdata[10].
   * - power on the workload, typical corner
     - none
     - 45.47 mW

Own checks and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change runs release 1.0's own checks on its layout, with the clock switch
check at the typical corner as well, and adds the check of its abstract
against release 1.0's. All passed in run signoff-6. The abstract check had
found two antenna ratios of hwdata[10] on Metal4 raised by 0.2 %, because the
router laid the port's net again beside the new cells (run eco-6), and the item
is listed with that reason in ``checks/abstract_eco1.txt``. ``make
views-changed`` lists all 15 hand-off files as different from release 1.0's
(run signoff-6). Run signoff-9 added the reset reach check and the half-rate
reset run of the clock switch check, which pass, and the gate-level check,
which fails on E8.

The nine new registers stay off the scan chains (``eco/unchained.txt``), so the
chains and their test patterns are those of release 1.0.

The configuration plants release 1.0's five faults in every run and five at a
release, release 1.0's four and abstract_antenna_raised. Run release-2 caught
all ten, and run signoff-9 caught the three of the gate-level runs.

Open
~~~~

- The nine new registers are on no scan chain, which leaves their stuck-at
  faults to the functional tests.
- The bench reaches a truncation that waits behind another only with hclk
  slowed to a 2 us period, far below the specified 50 MHz, and one held
  truncation is all that the handshake keeps.
- The mutant draw of the sign-off command rarely lands in the small new logic.
  The patched bench caught every mutant of the new crossing that six further
  draws placed there, but those draws are not part of sign-off.
- What stays open in release 1.0 holds for release 1.1 too. The rx_clk low
  phase at the slow corner reads 3.524 ns on sign-off's extraction (run
  signoff-6).

Errata
~~~~~~

E5 to E8 are open. In run gatesim-2, E5 showed at 2 timing checks, E6 at 1 and
E7 at 8. E8 ends slow run 12 at the receive end. In the trace of run
gatesim-1, hresetn in the capture cycle of a configuration transfer let the
receive end take LMS enable 0 (275360.036 ns), and the receive model check
failed.

Release 2.0
-----------

Release 2.0 is the compact derivative of revision 1.1, built on commit 777c408.
It has the function, registers and ID (0x0C07_0101) of revision 1.1 and is
synthesized again from the patched copy of revision 1.1, then laid out afresh
in a 1.6:1 outline for 62 % starting utilization, with 14 % less die area than
release 1.0. The SRAM rows face each other in pairs across two shared channels,
which leaves the receive band 340 um. The derivative adds 37 groups of spare
cells for later metal-only changes, puts the nine registers of revision 1.1 on
the scan chains, and times its routed layout with an extraction that agrees
with sign-off's at every corner. It is built by a variant of the flow
(``FLOW_VARIANT=compact``, scripts in ``flow/compact/``). Its outline, pins,
spare cells and views are given in *ocotillo-xcvr Integration Notes*, Release
2.0, and its floorplan in *ocotillo-xcvr Specification*, Compact floorplan.

.. image:: images/compact_layout.png
   :width: 640
   :alt: routed layout of the compact derivative, SRAM rows in facing pairs at the north edge

The routed layout of the derivative (run signoff-7). Two columns of four SRAMs
stand at the north edge, the first and second rows facing the upper channel
and the third and fourth the lower one. The receive band runs along the south
edge, under vertical TopMetal1 and horizontal Metal5 straps.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make signoff`` builds the derivative from the patched copy's synthesis
(``make compact-route``, into ``build/compact``, with the per-corner timing of
its routed layout in ``build/compact/route/corner_timing.txt``). It then runs
``signoff run signoff/ocotillo_xcvr_compact.toml``, ``make compact-views`` and
``make compact-own-checks``. CI runs its lock, design and bench checks (``make
compact-bench``) and its flow through detailed placement with the flow check
(``make compact-place compact-check-flow``).

``make signoff`` on a clean checkout of 777c408 built the three layouts of that
time from committed files and gave SIGNOFF PASS with LOCK PASS for the three
configurations, with every own check passing on each layout (run signoff-7).
The release run then gave SIGNOFF PASS with every planted fault caught (run
release-3). Runs signoff-8 and signoff-9 rebuilt the derivative through later
scripts and signed it off again with its record check equal. The floorplan
tries and the first whole run are runs compact-0 to compact-2, and the flow's
timing against sign-off is run correlation-1.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from run signoff-7 unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - die area (goal of the limits)
     - at most 1,455,000 um2
     - 1,453,331 um2 (1,519.68 x 956.34 um)
   * - start utilization, outline
     - 62 %, 1.6:1
     - 61.9 % (floorplan report), core 1,504.32 x 941.22 um (1.598:1)
   * - routed utilization, standard-cell density
     - none
     - 70.2 % (cells and SRAMs over the core), 61.3 % (cells over the core
       less the SRAMs and their keep-outs)
   * - setup, slow corner, 5 % OCV, 0.2 ns uncertainty
     - slack >= 0
     - func_full +0.200 ns, func_half +2.296 ns, scan_shift +18.527 ns
   * - hold, every corner
     - slack >= 0
     - func_full and func_half +0.124 ns, scan_shift +0.103 ns (fast corner)
   * - flow's routed timing against sign-off, every mode and corner
     - within 30 ps
     - within 1 ps
   * - core insertion from the PLL pins through the mux, slow
     - 2.0 to 2.7 ns
     - 2.262 to 2.482 ns func_full, 2.170 to 2.363 ns func_half
   * - receive insertion, slow
     - at most 2.7 ns
     - 1.631 to 1.718 ns func_full, 1.628 to 1.715 ns func_half
   * - skew in each domain, slow
     - at most 0.6 ns
     - core 0.220 ns (func_full), receive 0.087 ns, bus 0.033 ns
   * - line cycles per line word, receive latency
     - at most 4, at most 6 cycles
     - 4.0, 6
   * - clock mux phases while switching, sign-off's extraction of each corner
     - no phase under 3.5 ns, then relock
     - 3.524 ns slow, 3.539 ns typical, 3.552 ns fast (rx_clk low). The link
       relocks and passes frames at each corner.
   * - gate-level simulation with delays, slow and fast corners
     - every bench run passes, timing checks only in the check's classes
     - 23 of 24 runs pass. Run 12 at the slow corner fails on erratum E8 (run
       gatesim-2).
   * - reset reach, slow corner
     - one cycle (7.142 ns, 20 ns for hresetn)
     - rst_core_n 4.908 ns, rst_rx_n 4.341 ns, hresetn 2.823 ns (run signoff-9)
   * - resets at half rate in mid-traffic, three corners
     - no phase under 3.5 ns, then relock and frames after each
     - 3.525 ns slow, 3.542 ns typical, 3.553 ns fast. The link is up 13.3 to
       23.5 us after each reset, with frames both ways (run signoff-9).
   * - static IR drop per rail
     - 2.5 %
     - 0.109 % (1.31 mV)
   * - DRC, LVS, antenna, router checker
     - clean
     - 0 markers, pass, pass, 0
   * - coverage (lines, branches)
     - 90 %
     - 99.7 %, 98.5 %
   * - mutants (all, control)
     - 85 %, 70 %
     - 100 %, 95 %
   * - scan
     - every register on a chain
     - 8 chains (core 630, 631, 631, 631, receive 457 each, bus 470), the nine
       registers of revision 1.1 included. ``make check-scan`` shifts every
       chain.
   * - spare cells
     - about 1 % of the cell area, every row point within about 150 um of a
       group
     - 37 groups, 370 spares and 111 tie cells, 5,840.6 um2 (0.98 % of the
       cell area, 0.41 % of utilization), farthest point 147.0 um
   * - pins
     - release 1.0's sides and order
     - ``make compact-check-flow`` passes, each edge in release 1.0's order
   * - power on the workload, typical corner
     - none
     - 45.68 mW, against 45.47 mW in release 1.1

The worst setup path at the slow corner is the receive frame engine's CRC-32
update in the core domain, no longer the wander loop. The worst hold at the
fast corner is scan_in[3] into its first flop in scan_shift. Run signoff-7
gives both paths and the flow's corner timing against sign-off for every mode
and corner.

Own checks and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run signoff-7 every own check passed on the derivative's layout: the clock
switch at three corners, the timer's phases, the four-state check on the
patched RTL and the routed netlist, the scan shift with the 37 spare flops off
the chains, the clock tree, the flow check on the routed layout with release
1.0's pin order, the Liberty views, the abstract, the hand-off constraints and
the spare-cell check. Run signoff-9 added the reset reach check and the
half-rate reset run, which pass, and the gate-level check, which fails on E8.

The configuration plants six faults in every run (clock_mux_without_interlock,
bus_ready_without_reset, placed_sram_turned, packetizer_pins_swapped,
spare_input_open, scan_inputs_crossed) and release 1.0's four at a release. Run
release-3 caught all ten, and run signoff-9 caught the three of the gate-level
runs.

Open
~~~~

- The spare cells are fixed in place before placement, and only the flop is
  left free for the clock tree builder. Release 2.1 has since used 15 of them.
- The routing stages repair on the router's own extraction and timer, which
  read hold on ports held against a reference register up to 76 ps short of
  sign-off and slow setup up to 34 ps off. Only the corner timing stage after
  routing uses OpenROAD's extraction and timer, which agree with sign-off
  (run correlation-1).
- The flow's placement and global-route estimates keep the platform's wire
  values and the release's setup margin before routing. Wire values fitted to
  the extraction made the global-route estimate of func_full setup read
  -2.25 ns against 0.21 ns, and were not taken (run correlation-1).
- The core tree root's shortest low phase is 3.539 ns at the slow corner,
  16 ps under release 1.1's, and rx_clk's low phase stays at 3.524 ns (run
  signoff-7).
- The one surviving mutant of release 1.0 survives here too.

Errata
~~~~~~

E5 to E8 are open. In run gatesim-2, E5 showed at 1 timing check, E6 at 10 and
E7 at 31. E8 ends slow run 12 at the core end, where the link drops
(``link dropped after hresetn 3 cycles into a transfer``).

Release 2.1
-----------

Release 2.1 is revision 2.1, made by a metal-only change on release 2.0's
routed layout and signed off on commit a0db1f1. It adds IRQ_STATUS and
IRQ_ENABLE bit 5, set when word lock is lost, and reads ID 0x0C07_0201
(*ocotillo-xcvr Interface*). The new logic is built from 15 of release 2.0's
spare cells, and only metal and via layers change. The RTL is a patch on
revision 1.1 (``eco2/rtl.patch``) and its tests a patch on the bench
(``eco2/tb.patch``). What the change means for the chip, and the views and
masks to take again, are given in *ocotillo-xcvr Integration Notes*, Release
2.1. The cases that the change was checked against are rows E1 to E4 of the
design review table (*ocotillo-xcvr Design Review*, Metal-only change 2).

The stage maps each function onto the free spare that adds least wire, and then
moves or swaps like spares while the wire shortens. It routes in a session of
its own, in which every other net is held as special wiring. Nets that only
gain a pin keep their wires and get a branch, nets that lose a pin are laid
again whole at twice the spacing, everything stays below Metal5, and a
neighbour is released only where the router reports it in the way. The
touched nets' wiring is then spliced into the patched layout. Run eco2-1
records the six tries that led there.

.. image:: images/eco2_cells.png
   :width: 640
   :alt: the spare cells that revision 2.1 uses and the nets routed again, around the bus registers

The spares in use (yellow, five groups around the bus registers) and the nets
routed again (green), drawn from the routed DEF of release 2.1.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make signoff`` makes revision 2.1's patched copy and its synthesis (``make
eco2-src eco2-synth``), runs the metal-only stage on the derivative's routed
database (``make eco2-route``, scripts in ``eco2/``, into ``build/eco2``, with
the slack rule against release 2.0 and the per-corner timing), and runs
``signoff run signoff/ocotillo_xcvr_compact_eco2.toml``, ``make eco2-views``
and ``make eco2-own-checks``. ``make eco2-masks`` compares the GDS with release
2.0's layer by layer. CI runs its lock, design and bench checks (``make
eco2-bench``).

``make signoff`` on a clean checkout of a0db1f1 built all four layouts from
committed files in 6,587 s and gave SIGNOFF PASS with LOCK PASS for the four
configurations, each with its record check equal (run signoff-8). Every own
check passed on releases 1.0, 1.1 and 2.0. On release 2.1 every own check
passed but the clock switch check, whose relock run at each corner also ran the
bench's second test. With the relock run limited to its own test (7e1748b),
the three corners passed on the same build (run switching-2). The release run
then gave SIGNOFF PASS with all twelve planted faults caught (run release-4).
Run signoff-9 signed the layout off again, and its release run caught fifteen
planted faults (run release-5).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from run signoff-8 unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - cells added, removed, moved, resized
     - 0 (goals)
     - 0, 0, 0, 0, with fill and every base layer unchanged
   * - masks that differ from release 2.0
     - as few as the change allows
     - 7 (Metal1 to Metal4 and Via1 to Via3). Metal5, Via4, TopVia1 and
       TopMetal1 are unchanged (``make eco2-masks``).
   * - nets routed again
     - only the change's
     - 46, the 41 nets that the change touches (15 new) and 5 neighbours that
       the router moved off the spares' pins
   * - worst slack lost against release 2.0, every mode and corner
     - at most 10 ps (stage and goals)
     - 4 ps on the corner timing stage and 3.5 ps on sign-off's timing (both
       func_half setup, slow)
   * - setup, slow corner
     - slack >= 0
     - func_full +0.201 ns, func_half +2.292 ns, scan_shift +18.524 ns
   * - hold, every corner
     - slack >= 0
     - func_full and func_half +0.124 ns, scan_shift +0.104 ns (fast corner)
   * - new paths through the spares, every mode and corner
     - slack >= 0
     - setup +6.389 ns, hold +0.242 ns at least
       (``build/eco2/route/new_paths.txt``)
   * - bus clock insertion and skew, slow
     - skew at most 0.6 ns
     - 0.832 to 0.873 ns, 0.041 ns (0.832 to 0.865 ns and 0.033 ns in release
       2.0)
   * - core and receive insertion, slow
     - 2.0 to 2.7 ns, at most 2.7 ns
     - 2.262 to 2.482 ns (func_full), 1.637 to 1.718 ns
   * - clock mux phases while switching, three corners
     - no phase under 3.5 ns, then relock
     - 3.524 ns slow, 3.539 ns typical, 3.552 ns fast (rx_clk low). The link
       relocks and passes frames at each corner (run switching-2).
   * - gate-level simulation with delays, slow and fast corners
     - every bench run passes, timing checks only in the check's classes
     - 23 of 24 runs pass. Run 12 at the slow corner fails on erratum E8.
       ``lock_sources`` after ``rate_switch`` passes at both corners (run
       gatesim-2).
   * - reset reach, slow corner
     - one cycle (7.142 ns, 20 ns for hresetn)
     - rst_core_n 4.909 ns, rst_rx_n 4.343 ns, hresetn 2.826 ns (run signoff-9)
   * - resets at half rate in mid-traffic, three corners
     - no phase under 3.5 ns, then relock and frames after each
     - 3.525 ns slow, 3.542 ns typical, 3.553 ns fast. The link is up 13.3 to
       23.5 us after each reset, with frames both ways (run signoff-9).
   * - static IR drop per rail
     - 2.5 %
     - 0.109 % (1.31 mV)
   * - DRC, LVS, antenna, router checker
     - clean
     - 0 markers, pass, pass, 0
   * - coverage, mutants
     - 90 %, and 85 % and 70 %
     - lines 99.7 %, branches 98.5 %, mutants 100 %, control 95 %
   * - spare cells left
     - listed
     - 355 spares and 111 tie cells in 37 groups, 5,559.3 um2, farthest row
       point 147.0 um (``eco2/spares.csv``, written by the stage)
   * - scan
     - chains of release 2.0
     - the 8 chains unchanged, the 3 new flops off them
       (``eco2/unchained.txt``)
   * - power on the workload, typical corner
     - none
     - 45.69 mW, against 45.68 mW in release 2.0

The three new flops are spare flops without scan, so they stay off the chains
and release 2.0's test patterns apply unchanged. Their stuck-at faults and those
of the twelve spare gates of the change, 100 of 262,936 fault sites (0.04 %,
from 50 of the 131,468 connected cell pins), are left to functional test. The
three flops are 0.07 % of the 4,367 functional registers.

Own checks and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change runs release 2.0's own checks on its layout and adds the abstract
against release 2.0's, which finds every pin, shape, obstruction and antenna
figure equal, the lists of used and free spares, and the mask comparison. In
run signoff-8 all passed but the clock switch check, which passed in run
switching-2 as above. Run signoff-9 added the reset reach check and the
half-rate reset run, which pass, and the gate-level check, which fails on E8.

The configuration plants eight faults in every run (lock_lost_edge_late,
spare_used_twice, bypassed_input_open, slack_lost_against_release,
clock_mux_without_interlock, bus_ready_without_reset, scan_inputs_crossed,
spare_flop_without_reset) and release 1.0's four at a release. Run release-4
caught all twelve. Run release-5, on the checkout of run signoff-9, caught
those and the three of the gate-level runs, fifteen in all.

Open
~~~~

- Five neighbouring nets (_00158_, _04862_, net50, net5145, net5344) are routed
  again besides the 41 that the change touches, because their wires crossed
  the pins of the spares in use. The router left markers until they were
  released.
- The three new flops are off the scan chains, which leaves 0.04 % of the
  stuck-at fault sites to functional test.
- A link disable alone does not take word lock away while the far end sends
  markers, so it sets no bit 5. The bench checks that it does not, and tests
  the loss by four missing markers, rst_rx_n and a rate change.
- The stage's routing session and the splice of its wiring are own scripts
  around the router, and hold only as long as the router keeps special wiring
  in place.
- The assertion of rst_rx_n or rst_core_n reaches the data input of
  rx_config_dirty or core_config_dirty through the clear of the bus side's
  reset synchronizer, with no phase to hclk. On the router's own extraction
  gate-level run 3 meets it as a setup check 2 ps inside the cell's window.
  In the traced events the flag's value could not start a transfer, but this
  was reasoned, not proven (run trace-1). Revision 3.0 synchronizes these
  resets in bus_clk.
- The FFE's sample registers meet setup checks while the receive mux and the
  front end's sample timing differ, after a core reset at half rate (E7) and
  in the changeover of the rate change that follows it. Whether the
  changeover's checks are allowed was not settled (run trace-1).
- What stays open in release 2.0 holds for release 2.1 too.

The failure that run signoff-8 showed under the layout's delays, where
``lock_sources`` ran after ``rate_switch`` from a second power-up, is closed.
Run gatesim-1 traced it to the bench, which sampled pkt_ready 0.635 ns after the
pins fell, and the setup failures were at registers that the reset cleared by
their next edge. With ``tb_delays.patch`` the run passes at the three corners
and in the gate-level check (runs signoff-9 and gatesim-2).

Errata
~~~~~~

E5 to E8 are open. In run gatesim-2, E5 showed at 1 timing check, E6 at 21 and
E7 at 31. E8 ends slow run 12 at the core end, where the link drops. Run
gatesim-1 traced E5 to E8 on this layout. E5 was seen 2 ps inside the clock
gate's 202 ps setup window (run 4), E6 up to 108 ps inside (slow run 7, fast
runs 8 and 12), and E7 at 31 checks in slow run 2. For E8, hresetn at
275355.083 ns cleared config_link_enable in 1.7 ns, and the core end's
handshake reset took 3.0 ns, so a core edge in between took link enable 0. E8
needs more flops than this release's spares hold, so it cannot be made in
metal (*ocotillo-xcvr Integration Notes*, Errata).

Gate-level runs with delays
---------------------------

``make signoff`` also runs every bench run of each release on its routed
netlist with the delays of the slow and fast corners (``make check-gate-sim``,
24 runs a release, eight at a time). It times each reset pin to the outputs of
its domain (``make check-reset-reach``) and resets each domain at half rate in
mid-traffic in the clock switch check. *Checks* describes both checks, their
classes of timing check and the known-fault list
(``checks/gate_sim_known.txt``). The gate-level check of one release alone
takes the same variables as the other own checks, for example, after a sign-off
run of revision 2.1, about ten minutes on eight cores::

    make check-gate-sim GATE_NAME=2.1 CHECK_ROUTE=build/eco2/route \
        PARASITICS=build/signoff/ocotillo_xcvr_compact_eco2/parasitics \
        CHECK_DESIGN=build/eco2/src/design.json

The failure after a second power-up that run signoff-8 showed is traced in run
gatesim-1. It was a fault of the bench, which judged outputs in reset at the
first port point after the pin fell. That point is 0.635 ns after the pin at
the fast corner, where the reset needs up to 4.91 ns to reach the last output
at the slow corner. No constraint leaves a clocked path out. The specification
now bounds that time to one cycle of the domain's full-rate clock
(*ocotillo-xcvr Specification*, Resets), the reset reach check holds each layout
to it, and ``tb_delays.patch`` judges outputs in reset from then on, on a copy
of the bench. The locked bench and ``eco/tb.patch`` are unchanged. The same
patch mends a second bench fault, which the runs found on releases 1.0 and 1.1
(8e7ab4a, after run signoff-9).

``make signoff`` on a clean checkout of 9b4ecda built the four layouts again
and gave SIGNOFF PASS with LOCK PASS for the four configurations, each with its
record check equal and its planted faults caught, the three new ones of each
configuration among them (run signoff-9, 9,673 s). Every own check passed
except the gate-level check of each release. Run signoff-9 ran that check with
the patch before its second fix, so run gatesim-2 ran the four sets again with
the mended patch on the same build, and the figures of the sets come from it.
CI passed on 3ca5258 (12 passed, 0 failed, 578 s, with an empty HOME).

.. list-table:: Gate-level runs, slow and fast corners, 24 a release
   :header-rows: 1

   * - Release
     - Run signoff-9
     - Run gatesim-2
     - Known faults counted (E5, E6, E7 checks)
   * - 1.0
     - 22 of 24, slow run 12 (E8) and fast run 9 (bench)
     - 23 of 24, slow run 12 (E8)
     - 4, 0, 8
   * - 1.1
     - 22 of 24, slow run 12 (E8) and fast run 9 (bench)
     - 23 of 24, slow run 12 (E8)
     - 2, 1, 8
   * - 2.0
     - 23 of 24, slow run 12 (E8)
     - 23 of 24, slow run 12 (E8)
     - 1, 10, 31
   * - 2.1
     - 23 of 24, slow run 12 (E8)
     - 23 of 24, slow run 12 (E8)
     - 1, 21, 31

No other timing check failed outside the check's classes, and no phase of the
mux outputs or of core_clk and rx_clk was under 3.5 ns. The shortest was the
rx_clk low phase, 3.525 ns at the slow corner. A set took 415 to 598 s at seven
simulations at a time, and its longest run 207 to 408 s (run gatesim-2).

Run 12 at the slow corner fails on every release on the design fault E8. The
runs also found the design faults E5 to E7, whose timing check failures the
check counts against the known-fault list. The four stand as errata, with the
RTL change that each needs, in *ocotillo-xcvr Integration Notes*, Errata, and as
rows of ``signoff/pending``. None is fixed, and no released layout changed.

Open in the gate-level runs:

- Run 12 stops at E8, so its rest (the later hresetn cases of the
  configuration-transfer loop, and ``truncate_reset`` on releases 1.1 to 2.1)
  has not run with delays at the slow corner.
- A path into pkt_ready's register made 8 ns longer than in the layout was not
  caught by the bench or the timing checks, since the data moved by a whole
  cycle and outside any setup window.
- The typical corner is not in the gate-level set, and no run sweeps a reset's
  phase against the clock gates, so E5 was seen 2 ps inside its window by
  chance.
- The reset rule and the known-fault list excuse timing check failures by
  where and when they fall, not by proof that no register after them takes
  the data. The first-stage query counts input ports as synchronous.
- The bench patch's second fix takes a flagged frame of a far-end frame's
  length that starts with its first word as full length, so a frame cut short
  to exactly that length could close with nonzero data unseen.

Revision 3.0
------------

Revision 3.0 (ID 0x0C07_0300) has the function of revision 2.1 and fixes
errata E5 to E8. It is laid out afresh from synthesis in release 1.0's outline,
with the pin places of release 1.1 and the derivative's spare-cell grid. Its
RTL is a patch on revision 2.1's (``rev3/rtl.patch``), each hunk naming its
erratum or design review row, and its tests a patch on the bench
(``rev3/tb.patch``). The plan's changes are in the Specification (Resets in
revision 3.0, Clock muxes in revision 3.0) and the Interface, and the cases
that they were reviewed against are rows H1 to H14 of the design review table
(*ocotillo-xcvr Design Review*, Revision 3.0). What it means for the chip is
given in *ocotillo-xcvr Integration Notes*, Revision 3.0.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make signoff`` makes the patched copy (``make rev3-src``), synthesizes and
lays it out (``make rev3-route``, flow variant ``flow/rev3/``, build folder
``build/rev3``), and runs ``signoff run signoff/ocotillo_xcvr_rev3.toml``,
``make rev3-views`` and ``make rev3-own-checks``. The erratum tests run with
``make errata-2.1`` and ``make errata-3.0``. CI runs its lock, design, bench,
coverage and mutants checks, its flow through placement with the flow check,
equivalence and the early sign-off.

Run signoff-11, one ``make signoff`` on a clean checkout of e407f96, built the
layout byte for byte as run rev3-layout-4 did, gave SIGNOFF PASS with the lock
and record checks passing, and every own check passed on it. The release run
at 33d6cbf gave SIGNOFF PASS with all 30 planted faults caught (run
release-6).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from run signoff-11, whose layout is byte for byte that of run
rev3-layout-4, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - setup, slow corner
     - slack >= 0
     - func_full +0.065 ns, func_half +1.680 ns, scan_shift +18.207 ns
   * - hold, every corner
     - slack >= 0
     - +0.119 ns (fast corner, every mode)
   * - core and receive insertion, slow
     - 2.0 to 2.7 ns, at most 2.7 ns
     - 2.193 to 2.698 ns (func_full), 1.982 to 2.125 ns, on the router's
       extraction; 2.275 to 2.814 ns core on sign-off's (run clocktree-1), a
       miss
   * - skew, slow
     - at most 0.6 ns
     - core 0.505 ns, receive 0.143 ns, bus 0.129 ns
   * - clock mux phases while switching, three corners
     - no phase under 3.5 ns, then relock
     - 3.562 ns slow, 3.567 ns typical, 3.566 ns fast; the link relocks and
       passes frames at each corner
   * - reset-phase sweep, slow and fast corners, both rates
     - no phase under 3.5 ns, no timing check at a clock gate
     - 3.563 ns slow, 3.567 ns fast, no failing episode of 6,144
   * - gate-level simulation with delays, three corners
     - every bench run passes, no known fault
     - 36 of 36
   * - erratum tests
     - each fails on release 2.1 and passes on revision 3.0
     - all four (run errata-1)
   * - reset reach, slow corner
     - one cycle (7.142 ns, 20 ns for hresetn)
     - rst_core_n 4.046 ns, rst_rx_n 3.407 ns, hresetn 2.920 ns
   * - start utilization
     - 53 %
     - 54.3 %, with 32,481 cells and 4,847 registers after synthesis
   * - spare cells
     - every row point within 150 um of a group
     - 440 spares and 132 tie cells in 44 groups, 6,945.5 um2, 145.2 um
       (``rev3/spares.csv``, written by the stage)
   * - scan
     - every register but the spare flops on a chain
     - core 729, 729, 729, 730, receive 478 x3, bus 496; 44 spare flops off
   * - power on the workload, typical corner
     - none
     - 47.81 mW, against 45.69 mW in release 2.1
   * - static IR drop per rail
     - 2.5 %
     - 0.094 % (1.13 mV)
   * - DRC, LVS, antenna
     - clean
     - pass, pass, pass (run release-6)
   * - coverage, mutants
     - 90 %, and 85 % and 70 %
     - lines 99.4 %, branches 97.1 %, mutants 90 %, control 95 %

The surviving mutants and why no port shows them are listed in run errata-1.

Open
~~~~

- Three mutants of the new logic survive besides release 1.0's.
- The receive FIFO's read check is masked at the ports by the word lock, so
  only its unit bench (``make rev3-check-fifo``) sees it removed.
- Core insertion misses the window on sign-off's extraction: the latest core
  register is at 2.814 ns in func_full and 2.714 ns in func_half (run
  clocktree-1). The clock report had read the router's extraction, where it
  was 2 ps inside 2.7 ns. The report now reads sign-off's extraction, and the
  miss is a pending row (``rev3-check-clock-tree``).
- The start utilization is 54.3 % against 53 %.
- The released four-state cases that start mux inputs unknown do not apply,
  since the power-up sequence holds those inputs low.

156.25 MHz grade
----------------

Release 4.0 (level ``ocotillo_xcvr_156``, ID 0x0C07_0400) runs revision 3.0's
function at 6.4 ns and 12.8 ns word clocks, cycle for cycle at every port
except for the mends of errata E9 to E13, in the outline and pins of release
1.1. Its RTL is revision 3.0's with two patches, the timing changes
(``g156/rtl.patch``, each hunk naming the path class that it serves) and the
mends (``g156/mend.patch``). Its bench is the bench of revision 3.0 with a patch
that sets the grade's clock periods, the ID, the gate-level reset reach bound
and the adaptation rule of the receive DSP model (``g156/tb.patch``,
``g156/tb_delays.patch``). The plan is the Specification's section 156.25 MHz
grade and the Receive DSP's Arithmetic of the 156.25 MHz grade, reviewed in
rows K1 to K9 of *ocotillo-xcvr Design Review*. What it means for the chip is
given in *ocotillo-xcvr Integration Notes*, 156.25 MHz grade.

Timing work
~~~~~~~~~~~

Run g156-trial-1 synthesized and placed revision 3.0 unchanged at 6.4 ns and
sorted the failing endpoints into classes. The grade changes each class at its
cause and keeps every port cycle:

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - How it stays cycle-exact
   * - wander loop
     - nine estimate candidates formed from the registers, one per count of
       positive signs, selected by the count; the step held as a one-hot unit
       in the configuration crossing
     - proven register for register for each of the 16 steps, the unit by
       induction (``make g156-check-equal``)
   * - FFE and LMS
     - two copies of each coefficient, one per half of the lane row, loaded
       with the accumulator
     - the equalizer proven equal with both copies from one bus, the copies
       equal to the accumulators by induction
   * - transmit frame engine
     - the acknowledgement compared before and after a frame start at once
     - proven register for register
   * - SRAM access, clock tree
     - each SRAM's clock pin taken up past its own leaf buffer; a fixed leaf
       slew aim and skew bound; the later mode centred
     - layout only
   * - resets
     - the reset pin bound read after the wires are estimated
     - layout only

Layouts 1 and 2 (runs g156-layout-1 and g156-layout-2) missed setup by 0.056 ns
and 0.394 ns. Layout 3 met timing after detailed routing, and a scripted stage
on the routed layout buffered a scan input that the repair had left bare and
took out the core root's compensator to bring core insertion into the window
(run g156-layout-3).

Mends
~~~~~

Five faults of revision 3.0 are mended in ``g156/mend.patch`` and laid out
with the timing changes (errata E9 to E13 in *ocotillo-xcvr Integration
Notes*). Each has a test at the block's ports in ``tests/unit/mends``, which
``make g156-check-mends`` runs on the grade and on a copy without the mends,
and each test fails on that copy.

.. list-table::
   :header-rows: 1

   * - Erratum
     - Mend
     - Test
   * - E9
     - the coefficients update only in a cycle with a nonzero decision
     - quiet_line: a far end held in core reset for 8 us, word lock and link
       up return by themselves
   * - E10
     - the core end of the event handshakes takes no event while hresetn is
       asserted
     - bus_reset_events: truncation and CRC-32 events during hresetn after odd
       and even counts leave IRQ_STATUS at 0
   * - E11
     - each domain marks its copy missing until it applies a bank, and the bus
       sends the bank on the mark
     - receive_bank: a receive reset released inside hresetn gets the bank,
       and the loops run
   * - E12
     - a SNAPSHOT write during a capture asks for a second capture
     - snapshot_again: SNAPSHOT stays 1 through two captures, and each group
       changes twice
   * - E13
     - the two words after an empty descrambler history travel without word
       lock, so the slot after the marker that gives lock is not read
     - lock_slot: the far end's payload makes the slot after each of its
       markers a raw INIT with RESTART, rst_rx_n inside the frame puts the
       lock there, and every frame is delivered once both ways with the
       numbers kept

Results
~~~~~~~

Layout 5 carries the mends of E9 to E13 (run g156-layout-5), laid out from
synthesis with layout 4's flow, and met every margin after one ECO round. Run
g156-signoff-3 on it: setup +0.120 ns and hold +0.098 ns, the worst of every
mode and corner; core insertion 2.143 to 2.523 ns and receive insertion 1.915
to 2.000 ns on sign-off's extraction; power on the workload 52.94 mW at the
typical corner against 47.81 mW for revision 3.0; static IR drop 0.104 %;
DRC, LVS and antennas clean; the pins equal to release 1.1's. Sign-off's
verdict was SIGNOFF OPEN, with 28 of 28 planted faults caught and only bench,
coverage, mutants and the gate-level runs open on the locked bench's pending
rows. Every own check passed, the gate-level check with 36 of 36 runs, and the
reset arrival pairs measured 1.077, 0.789 and 0.930 ns at the slow corner
against 4.2, 4.2 and 12 ns. The README gives the whole table.

Open
~~~~

- The locked bench fails one run at the grade's clocks,
  restart,mux_reset_phase seed 9: the far end's restart falls inside a frame,
  and the stream monitor takes the full-length flagged frame for one cut
  short. The fix exists only in the gate-level patch, and the grade's bench
  patch may not carry it. The bench, coverage, mutants and gate-level checks
  are open on pending rows, so coverage and mutants of the grade are not
  measured.
- The quiet-line test of E9 holds the bench channel's slow offset drift at 0,
  without which it does not catch the unmended copy.
- The lock-slot test of E13 places the lock with rst_rx_n alone and tries one
  raw slot word. The other causes of a lock rest on reasoning.
- The start utilization is 56.0 % against 53 %.
- ``make signoff`` runs the six levels one after another, not side by side,
  and has not been run as one command with the grade.

