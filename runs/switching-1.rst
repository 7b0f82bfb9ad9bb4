Clock switching at three corners
================================

The clock switch check ran on the routed layout of commit ff544ab (RTL 947d76c)
at the slow, typical and fast corners, with the same eight rounds and phase
offsets at each. The slow corner takes the router's extraction, the other two
sign-off's extraction of their corner. Every corner passed, and the results are
in *ocotillo-xcvr Clock Switching Result*.

Two faults of the check came up on the way. The delay file was written before
the clocks were propagated, so every cell on a clock network was timed with an
ideal input slew. The clock gate took 0.127 ns to rise instead of 0.155, the
second port inverter 0.039 instead of 0.073, and the simulation read the rx_clk
low phase 12 ps shorter than the timer did.

.. code-block:: text

   (INSTANCE u_clocking\.u_rx_mux\.u_gate_full\.u_icg)   ideal:      (IOPATH CLK GCLK (0.1268::0.1268) (0.1010::0.1010))
   (INSTANCE u_clocking\.u_rx_mux\.u_gate_full\.u_icg)   propagated: (IOPATH CLK GCLK (0.1547::0.1547) (0.1267::0.1267))

With the clock cells at their own delays the relock run then failed at the slow
corner:

.. code-block:: text

   [1978.034 ns] partner word lock
   BENCH FAIL link not up within 60.0 us after power-up (STATUS 00000022, partner lock 1 up 0) (at 60684.285 ns)

The testbench read the ports 1 ns after the midpoint of the tree, 3.271 ns after
the pll_full edge, while the core outputs change up to 3.623 ns after it
(fe_tx_bits[7] at 3.266 ns, rx_valid at 3.585 ns). The far end found the
unscrambled markers but read scrambled words with bits of two cycles, so no INIT
arrived. The check now passes each domain's latest output change less 0.5 ns as
the testbench's skew, which puts the sample point 0.5 ns after the outputs have
settled, and the fast run passed with either sample point.

.. list-table::
   :header-rows: 1

   * - Slow corner, router's extraction
     - Ideal clock slews, tree midpoint
     - Propagated slews, tree midpoint
     - Propagated slews, outputs settled
   * - rx_clk, shortest high / low (ns)
     - 3.631 / 3.511
     - 3.619 / 3.523
     - 3.619 / 3.523
   * - core_clk, shortest high / low (ns)
     - 3.620 / 3.522
     - 3.589 / 3.553
     - 3.589 / 3.553
   * - core skew passed (ns)
     - 2.271
     - 2.271
     - 3.123
   * - relock run
     - ``BENCH PASS``
     - ``BENCH FAIL``, link not up
     - ``BENCH PASS``

The timer's steady-state report (``clock_phase.tcl``) gives the same slow
figures to 1 ps. Its derated figures, with the common-path credit, are at most
13 ps under the nominal ones, and the smallest is the rx_clk low phase, 3.520 ns.
The figure without the credit reaches 3.413 ns at core_clk and is not judged.

Margin and a candidate ECO
--------------------------

No figure that is judged is under 3.5 ns. The rx_clk low phase keeps 23 ps at
the slow corner. Its falling edge is 49 ps later than its rising edge: the OR
gate adds 48 ps and the test mux 31 ps, and the clock gate takes 28 ps back.
Swaps of single cells were timed in a scratch session on a copy of the database,
with placement and wires unchanged, nominal high / low at the slow corner:

.. list-table::
   :header-rows: 1

   * - Candidate
     - core_clk
     - rx_clk
   * - none
     - 3.591 / 3.551
     - 3.619 / 3.523
   * - both OR gates to sg13g2_or2_2
     - 3.629 / 3.513
     - 3.649 / 3.493
   * - both test muxes to sg13g2_mux2_2
     - 3.600 / 3.542
     - 3.629 / 3.513
   * - second port inverters (four pins) to sg13g2_inv_1
     - 3.566 / 3.576
     - 3.609 / 3.533
   * - first port inverters (four pins) to sg13g2_inv_4
     - 3.587 / 3.555
     - 3.616 / 3.526
   * - every second core insertion inverter to sg13g2_inv_1
     - 3.557 / 3.585
     - 3.619 / 3.523
   * - cdr_full_port_b, cdr_half_port_b, core_insertion_3_b, core_insertion_4_b
       to sg13g2_inv_1
     - 3.567 / 3.575
     - 3.609 / 3.533

The last row is the candidate, from sg13g2_inv_2 to sg13g2_inv_1 on four
instances. It leaves the pll_full pin pair alone, which would move the core mux
output the other way. Both recovered-clock pins change, so the two rates still
reach the receive mux through the same cells.

.. list-table::
   :header-rows: 1

   * - Candidate, nominal high / low (ns)
     - Slow before
     - Slow after
     - Fast before
     - Fast after
   * - core mux output
     - 3.579 / 3.563
     - 3.579 / 3.563
     - 3.574 / 3.568
     - 3.574 / 3.568
   * - core_clk
     - 3.591 / 3.551
     - 3.567 / 3.575
     - 3.583 / 3.559
     - 3.576 / 3.566
   * - receive mux output
     - 3.588 / 3.554
     - 3.578 / 3.564
     - 3.577 / 3.565
     - 3.574 / 3.568
   * - rx_clk
     - 3.619 / 3.523
     - 3.609 / 3.533
     - 3.591 / 3.552
     - 3.587 / 3.555
   * - core_clk root arrival, rise (ns)
     - 1.147
     - 1.250
     - 0.456
     - 0.487
   * - rx_clk root arrival, rise (ns)
     - 0.532
     - 0.606
     - 0.217
     - 0.240

The sg13g2_inv_1 is 0.48 um narrower than the sg13g2_inv_2, so each swap leaves
one site free beside the cell and needs no move. The candidate puts about
0.10 ns on the core insertion at the slow corner, whose latest sink was at
2.532 ns against the 2.7 ns limit, and 0.07 ns on the receive insertion.

Not checked: the candidate was only timed, not simulated or signed off, and its
slew at the clock gate's clock pin and the new insertion window were not run
through sign-off. The phases in the sweep are the shortest over all rounds, and
the check does not record which round or direction gave them.
