Gate-level runs with delays and the failure after a second power-up
===================================================================

These runs read the build of run release-4 (a clean checkout of a0db1f1), its
four routed netlists and sign-off's extraction of each at the slow, typical and
fast corners. The delay files were written by ``checks/write_sdf.tcl`` as in the
clock switch check. The bench runs of the failing case used the released
benches unchanged. The gate-level check (``checks/gate_sim.sh``) was then
developed on the same build, from commit 24972c2 to 9b4ecda, and its last form
is the one that run signoff-9 ran.

The failure
-----------

Run signoff-8 ran ``+test=rate_switch,lock_sources +seed=3`` of revision 2.1 in
the clock switch check's relock run. Run again alone on release 2.1's netlist:

.. list-table::
   :header-rows: 1

   * - Corner
     - Released bench
     - With ``tb_delays.patch``
   * - slow
     - ``BENCH PASS``
     - ``BENCH PASS``
   * - typical
     - ``BENCH FAIL pkt_ready is high during core reset (at 146310.204 ns)``
     - ``BENCH PASS``
   * - fast
     - ``BENCH FAIL pkt_ready is high during core reset (at 146309.445 ns)``
     - ``BENCH PASS``

Releases 1.0 to 2.0 have no ``lock_sources``. Their benches allow a second
power-up after ``rate_switch`` through the test list of revision 1.1's bench, so
``+test=rate_switch,truncate_irq +seed=3`` ran on releases 1.1 and 2.0 at the three
corners. Release 1.0's bench runs one test a simulation and was not run.
``rate_switch,workload``, the first choice for this, fails at zero
delay too (``TX_FRAMES reads 568, the bench counted 717``), since ``workload``
counts frames from the first power-up; it was not used.

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - Released bench
     - With ``tb_delays.patch``
   * - 1.1
     - slow / typical / fast
     - pass / ``pkt_ready is high during core reset`` (146310.293 ns) / same (145809.522 ns)
     - pass / pass / pass
   * - 2.0
     - slow / typical / fast
     - pass / ``pkt_ready is high during core reset`` (146310.204 ns) / same (146309.445 ns)
     - pass / pass / pass

Waveforms
---------

At the fast corner on release 2.1 the previous test ended at full rate. The
bench asserted all three resets at 146308.810 ns, 5 ns after the last bus edge.
The packetizer had already woken on the pll_full edge at 146307.441 ns and
sampled at the core port point 2.004 ns later, 146309.445 ns, 0.635 ns after the
pins fell. At that point the core reset synchronizer's second stage had cleared
(146309.142 ns) but the reset tree had not yet reached pkt_ready's register, so
pkt_ready was 1, not unknown. The path runs from rst_core_n through the input
buffer, the clear arc of ``u_clocking.u_core_reset.u_sync.stage2``, the core
reset tree, the clear arc of ``u_tx_frame_engine.pkt_ready`` and the output
buffer. At the slow corner the same path took 3.54 ns (pin 148870.056 ns,
register 148873.339 ns, port 148873.595 ns), and the sample point, 4.116 ns after
the edge, fell after it.

Sign-off's timing does not follow clear arcs, so it gives this path no figure.
The constraints hold the reset pins to 7.142 ns only up to the synchronizers'
reset inputs. ``checks/reset_reach.tcl`` times it with the clear arcs followed:

.. list-table::
   :header-rows: 1

   * - Release
     - rst_core_n, last output, slow
     - rst_rx_n, slow
     - hresetn, slow
     - First output, fast
   * - 1.0
     - 4.879 ns
     - 4.483 ns
     - 2.708 ns
     - 0.580 ns (hresetn)
   * - 1.1
     - 4.882 ns
     - 4.484 ns
     - 2.709 ns
     - 0.580 ns
   * - 2.0
     - 4.908 ns
     - 4.341 ns
     - 2.823 ns
     - 0.666 ns
   * - 2.1
     - 4.909 ns
     - 4.343 ns
     - 2.826 ns
     - 0.666 ns

Both muxes kept their phases through the reset. At the slow corner the core
mux's full-rate enable cleared 1.798 ns after the pins. The pll_full edge at
148871.419 ns had already passed the gate, so the output gave one full high
phase (148871.772 to 148875.303 ns, 3.53 ns) and then stayed low. The receive
mux did the same on cdr_full.

The slow corner showed 247 setup failures outside cells named as first stages
within 3.7 ns of the pins' fall, for example
``u_rx_fifo.entries[0][27]`` with its edge at 148872.595 ns. That edge came
from cdr_full through the receive mux before its enable cleared. The register's
reset input was already low (148872.069 ns), and its data had moved through the
write enable, which the receive reset's clear arc drives. No clock launched it,
so there is no clocked path to time. The same path launched by rx_clk is timed
in func_full with 2.984 ns of slack at the slow corner. Every one of these
registers was cleared by its next edge.

Diagnosis and fix
-----------------

The failure is a bench fault: the bench judged outputs in reset at the first
port point after the pin fell, which only zero delay makes true. No constraint
leaves a clocked path out, and no output was high or unknown once the reset had
reached the logic behind it. The specification now gives the bound (one cycle
of the domain's full-rate clock, *ocotillo-xcvr Specification*, Resets), the
reset reach check holds each layout to it, and ``tb_delays.patch`` judges the
outputs from that point on. The locked bench and ``eco/tb.patch`` are
unchanged. With the patch's bounds set to zero, release 1.1's runs 6, 7, 8 and
12 fail at the slow corner on outputs in reset, so the released benches would
have failed four of their twelve runs under delays.

The gate-level set
------------------

The whole set of each release ran on this build with the check as it was at
2ec1ebc. It then judged scan-input checks by their limits, which the final form
replaces by taking them out of the delay file. The counts below are from the
final rules applied to those logs.

.. list-table::
   :header-rows: 1

   * - Release
     - Runs passed
     - Failed, with cause
   * - 1.0
     - 22 of 24
     - slow run 12 (E8), fast run 9 (bench, fixed)
   * - 1.1
     - 22 of 24
     - slow run 12 (E8), fast run 9 (bench, fixed)
   * - 2.1
     - 23 of 24
     - slow run 12 (E8)

Release 2.0 was not run on this build. The design faults below were counted in
runs that passed, except E8, which ends its run. The faults are described, with their fixes, in the
*ocotillo-xcvr Integration Notes*, Errata.

- E5. At the slow corner an assertion of rst_rx_n or rst_core_n cleared a mux
  enable 200 ps before a rising edge reached the clock gate, 2 ps inside its
  setup window (release 2.1 run 4, release 1.0 runs 8, 11 and 12).
- E6. rst_rx_n cleared the FIFO's read registers, and the receive frame
  engine took the change up to 108 ps inside its setup window (release 2.1 slow
  run 7, fast runs 8 and 12).
- E7. After a core reset at half rate, the receive sample registers took the
  front end's half-rate samples on cdr_full (31 checks in release 2.1 slow run
  2).
- E8. hresetn at 275355.083 ns, in the capture cycle of a configuration
  transfer, cleared config_link_enable in 1.7 ns. The core end's handshake
  reset took 3.0 ns, and a core edge in between took link enable 0
  (275359.651 ns). The link dropped (release 2.1). On release 1.1 the receive
  end took LMS enable 0 the same way (275360.036 ns), and the receive model check
  failed.
- Run 9 of releases 1.0 and 1.1 at the fast corner failed on ``a frame cut short
  after 10 words is closed with data 690001f8, not 0`` at 40322.182 ns. A trace
  of the receive frame engine showed the link still up after the far end's
  restart at 40063.785 ns. The engine streamed the frame to its length with
  what the line then carried (four words of 690001f8), entered its CRC state at
  40292.8 ns and closed the frame at 40321.55 ns with rx_last and rx_error on its
  last word, as stream rule 3 gives for a failed CRC-32. The bench took any
  flagged frame that differs from the far end's in more than one word for a
  frame cut short. That is a bench fault, and ``tb_delays.patch`` now takes a
  flagged frame of a far-end frame's length that starts with its first word as
  full length (8e7ab4a). Release 1.1's run 9 then passed at the fast corner,
  and the restart test passed at zero delay. The fix lets a frame cut short
  whose length happens to equal the far-end frame's close with nonzero data,
  which the bench no longer catches.

Not run or not checked: the typical corner in the whole set, release 1.0's
bench with a second power-up, and a sweep of the reset's phase against the
clock gates.
