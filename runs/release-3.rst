Release run of the derivative
=============================

``signoff run signoff/ocotillo_xcvr_compact.toml --release`` ran on the same
checkout right after run signoff-7 and gave SIGNOFF PASS in 22 minutes. All ten
planted faults failed their checks: the six of every run (clock mux without
its interlock, bus ready without reset, a turned SRAM, two packetizer pins
swapped, an open spare input, crossed scan inputs) and the four of a release
(a delayed clock leaf, a Liberty arc removed, an abstract pin moved, late
samples in the hand-off constraints).

.. code-block:: text

   PASS  faults       10 of 10 items passed, 179 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr_compact: 31 passed; not applicable: frozen, rebuilt, levels

Nothing stands in ``signoff/pending``.
