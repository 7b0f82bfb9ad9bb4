Release run of revision 2.1 with the gate-level faults
======================================================

``signoff run signoff/ocotillo_xcvr_compact_eco2.toml --release`` ran on the
checkout of run signoff-9 right after it and gave SIGNOFF PASS in 1,030 s. All
fifteen planted faults failed their checks: the twelve of run release-4 and the
three that the gate-level runs added (the bench's reset bound set to zero, a
data path made 8 ns longer in the delay file, a reset net 2,000 times heavier in
the extraction).

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 126 s
   PASS  goals        27 of 27 items passed, 0 s
   PASS  faults       15 of 15 items passed, 298 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr_compact_eco2: 32 passed; not applicable: rebuilt, levels

``signoff/pending`` held the rows of errata E5 to E9 at that commit. Their keys
are the project's own, so the command judged nothing by them. The E9 row went
later, when run 9's failure proved a fault of the bench.
