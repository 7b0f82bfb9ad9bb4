Compact derivative, try 0: the release's arrangement at 62 %
=============================================================

Release 1.0's floorplan script was run on the patched netlist of revision 1.1
(480,756 um2 of cells, 395,908 um2 of SRAMs) with the starting utilization set
to 62 % and nothing else changed. It was run to the floorplan only, in a
scratch folder, and is not part of the flow.

The script hangs four rows of two SRAMs from the north edge, with a channel
below each row and one more above the receive band, and narrows the channels
to 40 um before the band drops under 280 um. At 62 % the 1.6:1 core is
1,502 by 939 um, the band would be 264 um, and the script held the core at the
height that keeps 280 um:

.. code-block:: text

   floorplan: cells 480756 um2, macros 395908 um2, core 1530.24 x 956.34 um, utilization 59.9%
   floorplan: receive band 281.2 um, channels 40.0 um
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 1545.600 971.460 ) um

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release arrangement at 62 %
   * - die area
     - 1,455,000 um2
     - 1,501,478 um2
   * - starting utilization
     - 62 %
     - 59.9 %
   * - receive band
     - 
     - 281 um (320 um in release 1.0)

The arrangement misses the die area by 3 % and cannot keep the band, so the
derivative's floorplan was designed again (run compact-1). Nothing was placed
or routed in this try.
