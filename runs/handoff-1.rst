Hand-off views from sign-off's extraction
==========================================

The hand-off views were rebuilt by ``make views`` at commit e3dd4fd in a copy of
the build of run signoff-3 (the routed layout of ff544ab), and every hand-off
check ran on them with ``make check-liberty-views``, ``make check-abstract``,
``make check-view-constraints`` and ``make check-clock-tree``. The layout was not
rebuilt.

Cause and fix
-------------

Run views-1 found the timing views optimistic against sign-off. They were
written with the router's nominal extraction at both corners, while sign-off
extracts each corner on its own (wire capacitance 1.12 times nominal at the
slow corner, 0.88 at the fast). Compared with flat timing on sign-off's
parasitics, the slow views gave outputs up to 0.23 ns early and hold checks up
to 0.13 ns low, and the fast views hold checks up to 79 ps low (4,713 misses).

``flow/views.tcl`` now reads the SPEF of its corner, which ``make views`` copies
from the extraction that the sign-off run leaves behind. The same files are the
hand-off SPEF (``ocotillo_xcvr_slow.spef``, ``_typ.spef``, ``_fast.spef``), and
the hand-off constraints are written from them. ``make signoff`` now builds the
views after the sign-off command and runs the view checks among the project's
own checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - views-1 (router's extraction)
     - handoff-1 (sign-off's extraction)
   * - Liberty views against flat timing on sign-off's parasitics
     - 4,713 misses
     - 0 misses in 152 rows, widest arc 9 ps (bus_in setup, slow)
   * - abstract against the layout
     - pass, 268 pins
     - pass, 268 pins, 379 shapes, 261 antenna areas
   * - hand-off constraints against the project's
     - not built
     - pass in all three modes at both corners, every endpoint within 4e-6 ns

.. code-block:: text

   func_full  slow  stream_out       clock_to_output_max     4.008    4.004   +0.004    72
   func_full  slow  samples_in       setup                  -0.551   -0.551   -0.004    96
   FIGURE liberty_view_misses 0
   CHECK PASS liberty_views

   hand-off constraints against the project's, func_full at the slow corner (ns, tolerance 0.001)
                           project   hand-off difference
     worst setup          0.141931   0.141931   0.000000
     worst hold           0.373881   0.373881   0.000000
   CHECK PASS view_constraints func_full slow

The clock tree check now also reports the fast corner, which the integration
notes give beside the slow one. Its slow figures are those of signoff-3.

.. code-block:: text

   fast corner, extracted wires, nominal arrivals from the clock pins (ns)
   mode       domain   earliest   latest   skew   target
   func_full  core        0.944    1.084  0.140   reported
   func_full  receive     0.678    0.713  0.035   reported
   func_full  bus         0.333    0.347  0.014   reported
   func_half  core        0.931    1.059  0.128   reported
   func_half  receive     0.667    0.703  0.036   reported
   func_half  bus         0.333    0.347  0.014   reported

Planted faults
--------------

``signoff run --only faults`` on the same copy planted the five faults that
every run plants, and each failed its check (5 of 5, 41 s). The four faults
planted only at a release were planted by hand in the copy with the same
scripts, and each check failed as it must:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Result
   * - a leaf buffer of the core tree made a delay cell
     - ``check-clock-tree``
     - core insertion 2.997 ns and skew 0.800 ns, fails
   * - the setup arc of pkt_valid taken out of a view
     - ``check-liberty-views``
     - 2 arcs missing, fails
   * - pkt_data[0] moved one track in the abstract
     - ``check-abstract``
     - pin mismatch, fails
   * - fe_samples input delay 0.1 ns later at the slow corner
     - ``check-view-constraints``
     - 48 endpoints differ, fails

Not run here: the views from a clean checkout, which the next whole sign-off
run builds, and the release run itself.
