Whole sign-off of the change with its bench
===========================================

The change's configuration ran whole with ``--record`` on commit 2a28990, with
the layout rebuilt after the escaping of bracketed names and the patched
testbench in the copy. It gave SIGNOFF PASS in 32 minutes, with LOCK PASS, all
25 goals met and all five planted faults caught, and wrote the change's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 219 s
   PASS  parasitics   3 of 3 items passed, 494 s
   PASS  equiv        6 of 6 items passed, 839 s
   PASS  bench        19 of 19 items passed, 873 s
   PASS  power        7 of 7 items passed, 1049 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 1762 s
   PASS  goals        25 of 25 items passed, 0 s
   PASS  faults       5 of 5 items passed, 49 s
   SIGNOFF PASS ocotillo_xcvr_eco1: 31 passed; not applicable: rebuilt, levels, record

.. list-table:: Worst slack, release 1.0 and the change (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func_full slow
     - 0.1423 / 0.1400
     - 0.3738 / 0.3738
   * - func_full typical
     - 2.3171 / 2.3170
     - 0.2154 / 0.2154
   * - func_full fast
     - 2.5722 / 2.5722
     - 0.1122 / 0.1122
   * - func_half slow
     - 1.9119 / 1.9341
     - 0.3738 / 0.3738
   * - func_half typical
     - 3.8951 / 3.9066
     - 0.2154 / 0.2154
   * - func_half fast
     - 4.9973 / 4.9998
     - 0.1122 / 0.1122
   * - scan_shift slow
     - 17.2347 / 17.2319
     - 0.3444 / 0.3453
   * - scan_shift typical
     - 19.7754 / 19.7738
     - 0.1966 / 0.1940
   * - scan_shift fast
     - 21.1844 / 21.1836
     - 0.1028 / 0.1028

The project's own checks then ran on this layout with the run's extraction
(``make eco-views eco-own-checks``). All passed but the comparison of the
abstract with release 1.0's, which found two antenna ratios of hwdata[10] on
Metal4 raised by 0.2 % (178.464 to 178.785 and 805.650 to 808.091). The port's
net to its input buffer is among the 108 nets that the router laid again beside
the new cells. The item now stands in ``checks/abstract_eco1.txt`` with that
reason, and the check passes. The release views of that checkout were stale, so
its list of changed hand-off files was not used.
