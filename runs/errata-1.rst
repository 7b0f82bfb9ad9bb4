Erratum tests E5 to E8 on revisions 2.1 and 3.0
================================================

Each erratum has one run of the bench, written from the specification and
listed in ``tests/cases/errata/runs.txt`` with where revision 2.1 must fail
and how. ``make errata-2.1`` ran the four runs on release 2.1's bench with the
tests patched in, at zero delay and on release 2.1's routed netlist with
sign-off's extraction of it, at the slow and fast corners. ``make errata-3.0``
ran them on revision 3.0's bench, at zero delay and on revision 3.0's routed
layout with the capture gate change of design review H14 and sign-off's
extraction of that layout, at the slow, typical and fast corners. Both ran on
the working build of commit cfa526a, before the run ``bus_reset_apply`` was
added to the bench, with four simulations at a time
beside other jobs. Release 2.1's set took 5 minutes 28 seconds and revision
3.0's took 6 minutes 4 seconds. The zero-delay part on revision 3.0 had passed
once before, run alone from a copy of the script's commands, before the new
layout was in place.

The bench patch for release 2.1 and revision 3.0's bench patch were checked
against each other first. Their erratum tests, the power-up sequence and the
far end's sample timing are the same text. Revision 3.0's patch differs only
in the ID, the truncation rule at rst_core_n and its run list, which carries
the four erratum runs, and later in the run ``bus_reset_apply`` described
below. Both patches applied, and every run of the list exists in both benches.

.. code-block:: text

   E7 zero delay: BENCH FAIL COEFF0 reads ffff3400 after rows in the changeovers of a core reset at half rate, not its start value (at 171003.500 ns)
   CHECK FAIL gate_sim: BENCH FAIL link dropped after hresetn in a configuration transfer (trial 61) (at 96725.056 ns)
   CHECK FAIL gate_sim: BENCH FAIL fe_decisions c17c fe_errors f7, the receive DSP model gives c17c f3 (14173 cycles checked) (at 104471.607 ns)
   E5 slow: 5 timing checks of E5
   E6 slow: 17 timing checks of E6
   CHECK PASS errata 2.1: every erratum test as expected (fail)
   CHECK PASS errata 3.0: every erratum test as expected (pass)

.. list-table::
   :header-rows: 1

   * - Erratum
     - Run
     - Release 2.1
     - Revision 3.0
     - Seconds, 2.1 (zero delay, slow, fast) and 3.0 (zero delay, slow,
       typical, fast)
   * - E5
     - mux_reset_phase
     - passes at zero delay. 5 timing checks at the clock gates at slow and
       3 at fast
     - passes everywhere, no timing check of E5
     - 2, 86, 83 and 1, 56, 58, 53
   * - E6
     - rx_reset_word
     - passes at zero delay. 17 timing checks in the receive frame engine at
       slow and 3 at fast
     - passes everywhere, no timing check of E6
     - 2, 250, 215 and 3, 191, 180, 156
   * - E7
     - half_core_reset
     - fails at zero delay, slow and fast: COEFF0 reads ffff3400 (ffff3000
       at fast) after rows in the changeovers
     - passes everywhere
     - 1, 52, 54 and 1, 54, 52, 52
   * - E8
     - bus_reset_transfer
     - passes at zero delay. Fails at slow (link dropped, trial 61) and at
       fast (receive DSP model disagrees)
     - passes everywhere
     - 1, 54, 58 and 2, 88, 89, 78

E5 and E6 are timing races, so their runs pass at zero delay. On release 2.1
they finish with BENCH PASS and meet timing checks that the erratum's line of
the known-fault list matches, with each line judged alone. E7 is a logical
fault and fails at zero delay as well. E8 is a race between the bus registers'
reset and the handshake's, and fails only with delays: at the slow corner the
core end took link_enable 0, and at the fast corner the receive end took the
reset values of its bank, so the receive DSP model's error signs differ from
the port's.

The runs of E5 and E6 on release 2.1 also meet timing checks outside the
synchronizers' first stages that no erratum line matches (325 and 170 for E5,
19 and 4 for E6, slow and fast). They were not traced in this run. These counts
were made with an empty known-fault list. Run trace-1 traced them later: the E6
run's are all of E5 and E6, and the E5 run's are of E5, E7's event, ordinary
rate changes and a reset pin reaching core_config_dirty. On revision
3.0 every run passed at all three corners with an empty known-fault list. The
shortest phases seen were core_clk 3.565 ns, rx_clk 3.572 ns, the receive mux
3.563 ns and the core mux 3.564 ns at the slow corner, against 3.539, 3.525,
3.556 and 3.564 ns on release 2.1.

Mutants
-------

The mutants check on revision 3.0's RTL with the H14 change caught 26 of 30
over all modules (86.7 %) and 19 of 20 in control logic. A new survivor was the
core capture gate's enable inverted. The gate then opens in every core cycle
but the capture, so the capture register follows the bus registers. When
hresetn comes one to two core cycles before the apply, the core takes the bus
registers' reset values, which the specification rules out. The E8 run places
hresetn only up to about 12 ns after the request toggles, before the apply
window, so it never met this case. A new run, ``bus_reset_apply``, asserts
hresetn in 0.5 ns steps across core and receive edges 5 to 11 after the write,
from the capture to past the apply. It fails at trial 21 with this mutant
(link dropped). A copy of the RTL with the receive gate's enable inverted by
hand fails both this run and the E8 run. With the new run the check caught 27
of 30 (90 %) and 19 of 20, and ``--only lock,design,bench`` passed with 19 of
19 bench items in 158 s, the new run placing hresetn at 196 points.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason it stays
   * - u_core_mux.u_half_count_sync.stage1[1] stuck at 0
     - The monitor then takes pll_half for stopped in half of its counts and
       can clear the half-rate synchronizer while rst_core_n holds the core
       domain. The rate select is at full rate then, so that synchronizer is
       already going to 0. No port changes at zero delay. Only a recovery
       check at the synchronizer in a gate-level run could show it.
   * - gate_opened stuck at 0 in ffe_rst_n
     - The equalizer is then cleared one edge later, and the slicer takes the
       last row of the old rate at the first edge through the new gate. A
       gate opens only with the link down, adaptation is stopped at that
       edge, and fe_decisions and fe_errors have no meaning up to edge 46, so
       no port shows it.
   * - u_full_count_reset reset in test mode stuck at 1
     - In test mode the monitor's clear is replaced by the reset pin, so no
       register reads the counter. It shows only in a scan capture, and the
       chains exist only in the netlist.
   * - u_link_ctrl.link_up stuck at 1 in nack_next
     - Release 1.0's survivor (run bench-1).

Not run: the erratum runs at the typical corner on release 2.1, and
``bus_reset_apply`` with delays. The timing checks outside the erratum lines on
release 2.1 were not traced in this run (see run trace-1).
