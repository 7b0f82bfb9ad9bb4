Engineering change stage, second try
====================================

The second try, still ahead of commit 024213f, kept only hierarchical names as
kept cells and put a delay cell ahead of the five new registers that a register
feeds. It copied 215 cells and swept 33.

.. code-block:: text

   eco: 215 cells added, 33 nets emptied, 368 nets touched, 151 wires destroyed
   router: 0 violations

Hold came back to release 1.0's figures and the frame CRC path recovered, but
two new faults showed. Eight nets of the layout now had more than the fanout
limit of 8 loads (net63 had 12, ``u_ahb_regs.write_address[0]`` 11), because each
leaf pin of a cone took the nearest buffered copy of its signal whatever its
load. The recovery paths lost up to 0.126 ns (``u_replay_buffer.bank_address``
reset pins 2.086 to 1.960 ns, the pll_half mux synchronizer 2.213 to 2.175 ns,
which is the worst path of func_half). The reset logic of the new registers had
been copied whole, so new gates loaded the reset trunks far from their sinks.

Worst slack at the router's extraction (ns), release 1.0 and the change:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func_full
     - 0.25 / 0.24
     - 2.56 / 2.56
     - 0.34 / 0.34
     - 0.11 / 0.11
   * - func_half
     - 2.21 / 2.17
     - 5.05 / 5.03
     - 0.36 / 0.36
     - 0.12 / 0.12
   * - scan_shift
     - 17.34 / 17.34
     - 21.13 / 21.13
     - 0.36 / 0.36
     - 0.12 / 0.12

Two rules were added to the cone copy. A signal of the new netlist that also
reaches an unchanged register is taken from that register's pin in the layout,
where it has the same function, so shared resets and selects are no longer
copied. Each leaf pin takes the nearest copy with fewer than 8 loads, and where
every copy is full a new buffer takes over the load of the nearest copy that is
closest to the new pin. The next try copied 154 cells, 4 of them such buffers,
and no net was over the limit.
