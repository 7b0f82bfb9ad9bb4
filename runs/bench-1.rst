Main bench alone against the mutants
====================================

A release counts only the main bench, and in ``signoff-4`` the main bench
alone caught 70 % of the 30 mutants drawn over all modules, under the bar of
85 %. Seven of them lay in the receive DSP and the snapshots, which only the
second bench checked, and two more (a test-mode select stuck at 1 on the
cdr_full root mux, and the core mux's half-rate synchronizer stage without its
reset) showed at no checked output. Five more survived in control logic.

The main bench now compares fe_decisions and fe_errors in every run with the
bit-exact receive DSP model, fed with the samples the block took, and the
coefficient and wander snapshots with the model's state. Its half run stops
the recovered clock that a rate change leaves and checks that the receive
outputs hold and the link stays down until that clock runs again, and resets
the core and both domains with the half-rate clocks stopped and checks that the
block returns at full rate. The registers, reset_rx and workload runs check
snapshots across single domain resets, the closing word of a cut frame and
that no NACK is sent on a clean line. The RTL did not change.

``signoff run --only bench,coverage,mutants -j 4`` at commit b378e2a (the
bench of 724c48d) gave:

.. code-block:: text

   mutants   100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
             95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: all: 100.0% by the design's own bench alone, which is what binds at a release
   note: control: 95.0% by the design's own bench alone, which is what binds at a release
   note: survivor 104 (control): rtl/rx_frame_engine.v:325: u_link_ctrl.link_up stuck at 1 in
         'nack_wanted && link_up', in the logic of u_rx_frame_engine.nack_next

.. list-table::
   :header-rows: 1

   * - Figure, main bench alone
     - signoff-4
     - bench-1
   * - mutants, all
     - 70 % (21 of 30)
     - 100 % (30 of 30)
   * - mutants, control
     - 75 % (15 of 20)
     - 95 % (19 of 20)
   * - lines / branches covered
     - 99.4 % / 98.0 %
     - 99.7 % / 98.3 %
   * - the twelve runs together
     - 7.9 s
     - 10.3 s

The survivor only marks a NACK as sent while the link is down. The transmit
engine takes no NACK request while the link is down, and the first cycle of
link_up clears the mark, so no output differs. The bench also passed on the
synthesized and final netlists from three random starts and from all ones
(``--only gatesim``, 24 of 24). The workload's power on the routed layout of
signoff-4 moved from 45.601 to 45.411 mW with this bench (``--only power``).

Not covered: the DSP model is blind for 200 cycles after each receive reset and
after a rate change or a DSP setting change until the next receive reset, and
rst_rx_n alone or hresetn alone with the half-rate clocks stopped is not run.
