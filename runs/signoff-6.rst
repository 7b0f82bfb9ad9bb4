Release 1.1 sign-off
====================

``make signoff`` ran at eight threads on a clean checkout of 8598851, made
beside the project's checkout so that the lock runs, with its build folder
empty. It rebuilt release 1.0 from synthesis to GDS, signed it off, wrote its
views and ran its own checks, then built engineering change 1 from the patches,
signed it off, wrote its views and ran its own checks. The whole target took
70 minutes and ended with exit code 0.

.. code-block:: text

   SIGNOFF PASS ocotillo_xcvr: 31 passed; not applicable: frozen, rebuilt, levels
   own checks passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        25 of 25 items passed, 0 s
   PASS  faults       5 of 5 items passed, 28 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr_eco1: 32 passed; not applicable: rebuilt, levels
   CHECK PASS clock_switch top slow
   CHECK PASS clock_switch top fast
   CHECK PASS clock_switch top typ
   CHECK PASS scan_shift
   CHECK PASS abstract_change
   own checks passed
   FIGURE views_changed 15
   make signoff rc 0 after 4189 s

Release 1.0's figures equal ``runs/signoff.csv`` (its record check passed with
17 of 17), so the released scripts still rebuild its layout unchanged. The
change's figures equal those of run eco-6: 154 cells added, 33 removed, 1
resized, 0 moved, 391 nets routed again, setup +0.140 ns and hold +0.103 ns, no
mode and corner more than 2.8 ps below release 1.0, power 45.469 mW, IR drop
0.108 %, mutants 100 % and 95 %, lines 99.7 % and branches 98.5 %. All 15
hand-off files of the change differ from release 1.0's.
