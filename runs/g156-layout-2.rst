Layout 2 of the 156.25 MHz grade
================================

Layout 2 took the two changes that layout 1 called for: the configuration
crossing holds the wander step also as its one-hot unit, so the estimate
candidates need no shifter, and each SRAM's clock pin is taken up past the
small leaf buffer that the tree builder gave it. It ran ``make g156-route`` in
the working build from synthesis on.

Synthesis gave 34,828 cells and 923,876 um2, placement 64.0% of the core. At
the tree stage every SRAM was taken up one level (``clock roots:
u_replay_buffer.u_sram_0.u_macro clocked from clknet_19_58__f__00307_`` and so
on), and the SRAM read paths did not appear among the routed misses. The wander
step's path was gone.

.. list-table:: func_full, slow
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Worst path
   * - global route, after repair, router's estimate
     - +0.22
     - +0.20
     -
   * - routed, sign-off's way of timing (ECO round 1)
     - -0.107
     - +0.139
     - frame_crc[30] to frame_crc[5], launch clock 0.23 ns after capture
   * - ECO round 2
     - -0.014
     - +0.136
     -
   * - ECO round 3
     - -0.416
     - +0.136
     - capture_valid to read_data[5] through an inserted buffer driving
       0.127 pF with 0.81 ns slew
   * - final
     - -0.394
     - +0.143
     -

Routed core insertion was 2.280 to 2.600 ns in func_full (skew 0.320 ns) and
receive insertion 1.870 to 1.966 ns, on the router's extraction.

The routed layout read 0.33 ns worse than the global router's estimate after
its repair (0.20 ns on layout 1), so the margin that the repair at global
routing keeps did not cover the difference. The ECO stage's third round then
undid the second: its repair added buffers whose new wires, routed in a crowded
area, made the path slower than it was before the round. The stage kept the
last round's layout rather than the best.

Changes for layout 3
--------------------

- The repair at global routing keeps 0.45 ns of setup in hand in place of
  0.2 ns, to cover the difference seen on both layouts.
- The ECO stage keeps the timed layout with the best worst setup among those
  whose hold is met, so a round that makes things worse is dropped.

Not run: sign-off, the own checks.
