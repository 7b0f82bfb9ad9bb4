Release run of revision 3.0
===========================

``signoff run signoff/ocotillo_xcvr_rev3.toml --release -j 10`` ran on the
second clean checkout of run signoff-10, moved to commit 33d6cbf, with its
sources made again for that commit (``make rev3-src``). It took 1,354 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    17 of 17 items passed, 184 s
   PASS  bench        19 of 19 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 717 s
   PASS  faults       30 of 30 items passed, 536 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr_rev3: 31 passed; not applicable: frozen, rebuilt, levels

A first release run at commit c004f31 failed only in its faults check (29 of
30): the planted removal of the receive FIFO's read check was given to the
coverage check, whose run of the FIFO's unit bench then stopped with an error
rather than a failed item, which is no catch. The fault is now judged by the
own check ``make rev3-check-fifo``, which runs that unit bench alone and was
seen to fail with the plant (``BENCH FAIL the reset value was passed on after
word 48``) and pass without it. An earlier sign-off run at commit 8b312fb was
stopped, because the checkout's sources had not been made again for that commit
(the unit bench was missing) and the crossings check found the receive mux's
half-rate enable entry missing on this layout; the entry was restored (commit
c004f31).

The configuration plants 30 faults, 6 of them at a release only: the clock mux
interlock, four-state, bench, flow, scan, clock tree, clock phase and switch,
spare, view, abstract, gate-level, reset reach, sweep and FIFO faults listed in
``signoff/ocotillo_xcvr_rev3.toml``. All 30 were caught.
