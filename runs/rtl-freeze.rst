RTL freeze
==========

The RTL is frozen at commit 947d76c. Its last change held the LMS and wander
adaptation off after a receive reset until the configuration reload arrives,
after the bench's register run saw COEFF0 move with LMS disabled. The first
whole sign-off (``signoff-1``) then passed bench, coverage, gatesim, equiv,
rtl, structure and crossings on it, so no report, review or failing test calls
for a further change. A later RTL change needs such a reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard-cell area after synthesis (FFE_TAPS = 6)
     - 478,572 um2 (31,821 cells)
   * - SRAM area, eight RM_IHPSG13_1P_256x32_c2_bm_bist
     - 395,908 um2
   * - core from (478,572 + 395,908) / 0.53 at 1.6:1
     - 1,624.80 x 1,016.82 um (269 rows), 52.9 % start utilization
   * - die, with the core margin of 7.68 um (x) and 7.56 um (y)
     - 1,640.16 x 1,031.94 um

The figures are those of the floorplan stage of ``signoff-1`` (commit 85406be,
the RTL of 947d76c).
