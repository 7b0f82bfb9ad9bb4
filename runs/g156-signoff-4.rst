Sign-off of the 156.25 MHz grade from an empty build folder
============================================================

Sign-off and the grade's own checks ran again on layout 5, this time on a
build that ``make g156-route`` and ``make place`` made from an empty build
folder at commit 55d16d9. The routed layout came out with the same timing as
run g156-layout-5 (setup +0.120 ns and hold +0.098 ns after one ECO round,
the ECO stage's first timing reading +0.027 ns).

Planted fault with no sources to compare
----------------------------------------

From a clean checkout of 8c9b37b, sign-off failed the faults item on the
wander candidate fault's clean run::

   error wander_candidate_three_steps_wrong: the command fails without the fault: CHECK FAIL grade_equal: coefficient_copies not proved, see build/checks/g156_equal_fault/coefficient_copies/proof.log

The fault's command compares revision 3.0's sources with the grade's
unmended copy in ``build/g156/unmended``. Only the fault's build step and
``make g156-check-equal`` made that copy, and a clean run has no build step,
so the equality script ran every proof on empty paths and the line above was
the last of its failures. Run g156-signoff-3 had passed the item only because
an earlier make had left the copy in the working build. The same line was seen
here on a clean clone of 8c9b37b with that fault alone in the configuration.

The command now makes the unmended copy itself, and the equality script
fails at once, naming the folder, when a source folder has no ``rtl/``
(55d16d9). On a clean clone the fault then passed: the clean run printed
CHECK PASS grade_equal and the planted run "CHECK FAIL grade_equal:
wander_loop not proved".

Sign-off
--------

``signoff run signoff/ocotillo_xcvr_156.toml -j 8`` (not recorded) ran in
2,424 s by the wall clock, and its figures equal those of run g156-signoff-3::

   PASS  faults       28 of 28 items passed, 1002 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles_per_word=4 bench_rx_latency_cycles=6 synth_cells=34871 ... power_mw=52.944 period_ns=6.4 setup_slack_ns=0.12004 hold_slack_ns=0.097949
   SIGNOFF OPEN ocotillo_xcvr_156 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels

Bench, coverage, mutants and gatesim stand on the locked bench's pending
rows, with the same failing run, restart,mux_reset_phase seed 9. Static IR
drop is 0.104 %.

Own checks
----------

``make g156-views`` and ``make -k g156-own-checks`` then ran on sign-off's
extraction. Every own check passed, with the figures of run g156-signoff-3
(core insertion 2.143 to 2.523 ns, shortest judged phase 3.155 ns, clock
switch 3.163 ns, gate-level 36 of 36 runs, reset reach 3.481 ns), except the
abstract check against release 1.1's, which could not run::

   CHECK FAIL abstract_change: no build/eco/views/ocotillo_xcvr.lef

``make signoff`` builds release 1.1's views before it reaches the grade, and
this run did not. They were then built (``make eco-route``, sign-off's
extraction of release 1.1, ``make eco-views``), and ``make g156-check-views``
ran again:

.. code-block:: text

   FIGURE abstract_change_differences 2123
   FIGURE abstract_change_unexpected 0
   CHECK PASS abstract_change

Not run: ``make signoff`` as one command (this run covers the grade's part of
it alone), the release run (``--release``) with its six release-only faults,
and coverage and mutants of the grade, which stop on the locked bench's
failing run.
