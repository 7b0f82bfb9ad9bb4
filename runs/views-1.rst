Hand-off views against the routed layout
========================================

The timing views and the LEF abstract were compared with the routed layout
that signed off in ``signoff-3``, built from a clean checkout of ff544ab. The
six Liberty views and the abstract were written from that layout's
``6_final.odb`` and ``6_final.spef`` by ``flow/views.tcl`` and
``flow/abstract.tcl``, each view in a session of its own, into a build folder
of their own. They came out identical to the views of the working build. The
checks ran at commit 2944876 (``checks/liberty_views.tcl`` and
``checks/abstract.tcl``, described in ``checks/README.rst``).

Liberty views
-------------

Every view agreed with flat timing within the 15 ps tolerance, in all three
modes at both corners, and the check passed:

.. code-block:: text

   mode       corner group            quantity                 view     flat     diff  arcs
   func_full  slow  packetizer_in    setup                  -1.264   -1.264   -0.000    68
   func_full  slow  packetizer_in    hold                    1.790    1.790   -0.000    68
   func_full  slow  stream_out       clock_to_output_max     3.803    3.800   +0.004    72
   func_full  slow  samples_in       setup                  -0.490   -0.490   -0.001    96
   func_full  slow  decisions_out    clock_to_output_max     2.749    2.746   +0.003    48
   func_full  slow  bus_in           setup                   3.474    3.472   +0.009    81
   func_full  slow  bus_out          clock_to_output_min     1.410    1.410   -0.000    70
   func_full  slow  core_scan_in     setup                  -0.690   -0.684   -0.009     8
   FIGURE liberty_view_misses 0
   CHECK PASS liberty_views

The table gives the worst value of each group on each side and the widest
difference of one arc (view less flat). The widest difference of each quantity
over all groups was:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Clock to output, max (ns)
     - Clock to output, min (ns)
   * - func_full slow
     - +0.009 (bus_in)
     - 0.000
     - +0.004 (stream_out)
     - -0.003 (packetizer_out)
   * - func_full fast
     - -0.009 (core_scan_in)
     - 0.000
     - +0.001
     - -0.001
   * - func_half slow
     - +0.009 (bus_in)
     - 0.000
     - +0.004 (stream_out)
     - -0.003 (packetizer_out)
   * - func_half fast
     - -0.009 (core_scan_in)
     - 0.000
     - +0.001
     - -0.001
   * - scan_shift slow
     - +0.009 (bus_in)
     - +0.002 (core_scan_in)
     - +0.004 (scan_out)
     - -0.003 (stream_out)
   * - scan_shift fast
     - -0.009 (core_scan_in)
     - +0.002 (core_scan_in)
     - +0.001
     - -0.001

The largest differences sit on the heaviest port nets (scan_in at about
0.1 pF, haddr[7] to haddr[9] at 13 fF), and they stayed within 13 ps at input
slews of 0 and 0.0966 ns as well, which are points of the tables. Before the
first run the views' conventions were measured on pkt_last and pkt_ready at
func_full slow: the check arcs hold the 5% derates and no uncertainty, and the
clock-to-output arcs are nominal, so the chip's own derates apply to them. A
view must be read with propagated clocks. With ideal clocks every arc came out
shifted by the view's clock tree insertion, about 2 ns at the slow corner.

These arcs were listed in each functional mode and not compared, because the
constraints bound them as crossings: hresetn to the core and receive pin
clocks, rst_core_n to hclk and to the other PLL pin, and rst_rx_n to hclk and
to the other CDR pin. The views carry hold arcs for hresetn into the core and
receive reset synchronizers, which the constraints declare false
(``set_false_path -hold -to``), since the views leave out exceptions with
``-to``.

Against sign-off's extraction
-----------------------------

The views are written from the router's extraction at both corners, while
sign-off extracts each corner with its own rules (about 11% from nominal). The
same check was run once with ``CHECK_PARASITICS`` pointing at the corner SPEF
files of the ``signoff-3`` build. It failed with 4,713 misses:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Clock to output, max (ns)
     - Clock to output, min (ns)
   * - func_full slow
     - -0.199 (bus_in)
     - -0.128 (packetizer_in)
     - -0.201 (stream_out)
     - -0.186 (stream_out)
   * - func_full fast
     - +0.117 (bus_in)
     - -0.036 (bus_in)
     - -0.028 (transmit_out)
     - -0.026 (transmit_out)
   * - func_half slow
     - -0.199 (bus_in)
     - -0.130 (packetizer_in)
     - -0.204 (stream_out)
     - -0.188 (stream_out)
   * - func_half fast
     - +0.117 (bus_in)
     - -0.036 (bus_in)
     - -0.028 (transmit_out)
     - -0.025 (transmit_out)
   * - scan_shift slow
     - -0.131 (bus_in)
     - -0.122 (packetizer_in)
     - -0.229 (scan_out)
     - -0.211 (scan_out)
   * - scan_shift fast
     - +0.126 (bus_in)
     - -0.079 (core_scan_in)
     - -0.043 (transmit_out)
     - -0.040 (transmit_out)

At the slow corner the views give outputs up to 0.23 ns early and hold
constraints up to 0.13 ns low, and at the fast corner hold constraints up to
79 ps low. Both are optimistic for the chip. Writing each view from the
corner's sign-off SPEF (or from an extraction with that corner's rules) in
``flow/views.tcl`` would remove the difference. This was not changed here.

Abstract
--------

.. code-block:: text

   outline 1640.16 by 1031.94 um
   pins 268 in the abstract, 268 in the layout, 379 shapes compared
   antenna areas compared 261
   obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, 113 TopMetal1 straps checked
   FIGURE abstract_misses 0
   CHECK PASS abstract

Every pin matched in shape, layer, direction and use, including the 57 VDD and
56 VSS pin shapes on TopMetal1. Each of the 140 connected inputs has
ANTENNAGATEAREA, the 7 inputs with antenna diodes and the 114 outputs have
ANTENNADIFFAREA, and all agree with the cells on their nets. The 12 inputs
without antenna areas (haddr[1:0], hsize, htrans[0] and hwdata[31:26]) drive
no cell. Obstructions cover the whole die on
Metal1 to Metal5 and TopMetal1, and nothing is on TopMetal2, so
``flow/abstract.tcl`` needed no change.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - views as written
     - ``CHECK PASS liberty_views``, 0 misses
   * - setup arc of pkt_valid taken out of func_full slow (``drop_arc.sh``)
     - ``CHECK FAIL``, 2 misses: ``pkt_valid setup_rise: the view has no arc``
       and ``setup_fall``
   * - func_full slow view written from the clock tree database with
       placement wires (``clock_tree_view.sh``)
     - ``CHECK FAIL``, 882 misses in func_full slow, up to 0.89 ns
       (core_scan_in setup), 0.12 ns on pkt_data setup
   * - func_half fast view missing, scan_shift fast view cut short
     - ``CHECK FAIL``: ``no view`` and ``the view session did not finish``
       (``STA-0164 ... a string has no end``)
   * - abstract as written
     - ``CHECK PASS abstract``
   * - pkt_data[0] moved 0.48 um north (``moved_pin.sh``)
     - ``CHECK FAIL``: ``pin pkt_data[0]: ... layout only: {Metal3 0 456440
       720 456640}, abstract only: {Metal3 0 456920 720 457120}``
   * - Metal4 obstruction left out (``open_metal4.sh``)
     - ``CHECK FAIL``: ``obstruction Metal4: covers 0.0% of the die``

The damaged views and abstracts are scratch copies that the scripts in
``tests/cases/liberty_views/`` and ``tests/cases/abstract/`` make.

Not checked
-----------

- The views' pin capacitances, transition limits and the clock tree arcs
  (insertion, minimum period and pulse width) are not compared.
- No port has a driver on either side, so how the chip's own driver meets the
  heavy port nets (scan_in at 0.1 pF) is not measured.
- The abstract's partial metal and cut areas and its antenna ratios are not
  compared.
- The TopMetal1 obstruction covers the supply pins, and the Metal2 and Metal3
  obstructions cover the signal pins at the die edge. Whether the chip's router
  reaches them through these was not tried.
- The make targets were run on the views of this folder and the frozen
  layout, not on a fresh ``make views``.
