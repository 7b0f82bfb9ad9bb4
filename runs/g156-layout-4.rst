Layout 4 of the 156.25 MHz grade
================================

Layout 4 lays out the grade with the mends of errata E9 to E12
(``g156/mend.patch``) from synthesis on, with layout 3's flow and settings
(``make g156-route``, working build, commits 1d49e68 to 602e430, 8 threads).
The build folder was empty, so every stage ran.

Synthesis gave 34,806 cells with 4,966 registers (layout 3: 34,820 and
4,955), a start utilization of 55.9 % and 65.5 % after the ECO stage. Global
routing left 392 gcell edges over the adjusted capacity, all with free
tracks, and detailed routing ended with no violation.

Two flow faults stopped or misled the first tries, and both were mended
before the run that made the layout:

- The ECO stage's first round stopped in the constraint reader, whose check
  on the constraints' warnings caught STA-3290, the parasitics' notice of
  resistor loops. The reader now passes that notice (6afdfe5).
- The grade's ``read_modes`` estimated wires from placement before reading the
  modes. The ECO stage reads the routed extraction and then the modes, so its
  repair had worked on placement estimates. On this layout the router read
  +2.187 ns on the path below, which the corner timing read at -0.418 ns. A
  stage that has read an extraction now keeps it (bd9af98), and the router
  then read -0.417 ns. Layout 3's ECO rounds, which it dropped, ran with the
  same fault.

The routed layout missed setup on one SRAM read path, where an ``a221oi_1``
drove 0.131 pF of wire across the SRAM field::

   Startpoint: u_replay_buffer.capture_valid$_DFF_PP0_
   Endpoint: u_replay_buffer.read_data[8]$_DFFE_PP0P_
        1    0.131    2.548    1.655    8.194 ^ _56926_/Y (sg13g2_a221oi_1)
                                     -0.627   slack (VIOLATED)

.. list-table:: ECO rounds, corner timing as sign-off times it
   :header-rows: 1

   * - Round
     - func_full setup, slow
     - worst hold
   * - 1 (routed layout)
     - -0.627 ns
     - +0.029 ns, scan_shift fast
   * - 2
     - +0.179 ns
     - +0.092 ns, scan_shift fast

Round 2 met every margin, so the stage stopped there. The fixing stage of
layout 3 (``flow/g156/fix.tcl``) found every scan input buffered and no core
root compensator, and routed nothing again. It was taken out of the build
(602e430), and the final DEF and netlist built without it are byte-equal to
those built through it.

.. list-table:: Final corner timing (``build/g156/route/corner_timing.txt``)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func_full
     - 0.179
     - 1.607
     - 1.848
     - 0.303
     - 0.172
     - 0.097
   * - func_half
     - 1.688
     - 3.545
     - 4.469
     - 0.303
     - 0.172
     - 0.097
   * - scan_shift
     - 19.042
     - 20.999
     - 22.078
     - 0.295
     - 0.170
     - 0.092

The layout picture is ``doc/images/g156_layout.png``. Sign-off and the own
checks of this layout are in run g156-signoff-2.
