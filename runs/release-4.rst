Release run of revision 2.1
===========================

``signoff run signoff/ocotillo_xcvr_compact_eco2.toml --release`` ran on the
same checkout right after run signoff-8 and gave SIGNOFF PASS in 929 s. All
twelve planted faults failed their checks: the eight of every run (bit 5 set on
the rise of word lock, caught by the bench; a spare listed for two functions;
the tied input of the bypassed gate left open; 11 ps of slack lost against
release 2.0; the clock mux without its interlock; bus ready without reset;
crossed scan inputs; the spare flop of IRQ_ENABLE bit 5 without its reset,
caught by the four-state read of hrdata) and the four of a release (a delayed
clock leaf, a Liberty arc removed, an abstract pin moved, late samples in the
hand-off constraints).

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 122 s
   PASS  goals        27 of 27 items passed, 0 s
   PASS  faults       12 of 12 items passed, 235 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr_compact_eco2: 32 passed; not applicable: rebuilt, levels

Nothing stands in ``signoff/pending``.
