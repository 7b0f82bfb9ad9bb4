Engineering change stage, first sign-off checks
===============================================

The third try of the stage, ahead of commit 024213f, copied 154 cells and swept
33, with no net over the fanout limit. The equivalence check of its netlist
against the patched RTL (``make eco-equivalence``) passed. The sign-off command
then ran its frozen, slack, electrical and goals checks on it
(``signoff run signoff/ocotillo_xcvr_eco1.toml --only frozen,slack,electrical,goals``),
with the goals written beforehand from the patch's size.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 67 s
           error run: yosys exited with 1: .../layout/final.v:38608: ERROR: Cannot add cell `\_27873_'
           because a signal with the same name was already created at .../layout/final.v:25311.7-25311.14!
   PASS  electrical   28 of 28 items passed, 181 s
   PASS  slack        63 of 63 items passed, 182 s
           fail setup_slack_func_half_slow_1p08V_125C_ns: 1.8954 (at least 1.9019)

The copy had kept the new netlist's name for a new net wherever the layout had
no net of that name, and ``_27873_`` was already the name of a cell. Generated
names are now always prefixed with ``eco1_``.

func_half lost 16.5 ps at the slow corner, 6.5 ps more than the change may. Its
worst path runs from rst_core_n along the reset trunk to the pll_half mux
synchronizer. No wire of the trunk moved, but the new wires of the register
decode run beside its net ``net10665`` on Metal3, at 0.42 and 0.84 um for about
60 um, and sign-off's extraction gave that net 34.82 fF against 31.54 fF in
release 1.0:

.. code-block:: text

   release 1.0   1   31.5436    0.1134    0.1833    3.2286 ^ load_slew10665/X (sg13g2_buf_2)
   change        1   34.8215    0.1234    0.1913    3.2377 ^ load_slew10665/X (sg13g2_buf_2)

The trunk buffer that drives the net, ``load_slew10665``, has free sites on its
right, so it is now resized in place to sg13g2_buf_4 (``eco/resize.txt``).

.. list-table:: Worst slack change against release 1.0, sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func_full
     - -3.0
     - -0.1
     - -0.1
     - 0.0
     - 0.0
     - 0.0
   * - func_half
     - -16.5
     - -9.8
     - -5.2
     - 0.0
     - 0.0
     - 0.0
   * - scan_shift
     - -2.5
     - -1.4
     - -0.8
     - +0.9
     - -1.8
     - 0.0
