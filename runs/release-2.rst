Release run of the change
=========================

``signoff run signoff/ocotillo_xcvr_eco1.toml --release`` ran on the same
checkout right after run signoff-6 and gave SIGNOFF PASS in 18 minutes. All ten
planted faults, the five of every run and the five of a release (clock tree,
Liberty views, abstract, hand-off constraints, abstract against release 1.0),
failed their checks.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 886 s
   PASS  faults       10 of 10 items passed, 66 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr_eco1: 32 passed; not applicable: rebuilt, levels
