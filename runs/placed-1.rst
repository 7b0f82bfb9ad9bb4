First full-size placement
=========================

The first run of the whole flow on the complete RTL went from synthesis through
detailed placement and the placed timing report without a stop. Synthesis gave
29,504 cells and 848,413 um2 with five FFE taps. The floorplan took 452,686 um2
of standard cells and 395,908 um2 of SRAM at 53%, which gives a core of
1,600.32 by 1,001.70 um. The core is under 1,095 um tall, so the channels
narrowed to 41.3 um and held the receive band at 320 um.

Timing is taken at the slow corner in func_full, with placement parasitics,
ideal clocks, the scan flops in, 5% derates and 0.2 ns of setup uncertainty.

.. code-block:: text

   worst setup slack 0.366 ns, total 0.000 ns
   worst hold slack -0.391 ns
     u_rx_slicer          0.370  u_rx_slicer.wander_upper[11]$_DFF_PP0_/D
     u_tx_frame_engine    0.380  u_tx_frame_engine.reads_left[7]$_DFFE_PP0P_/D
     u_replay_buffer      0.520  u_replay_buffer.capture_data[79]$_DFF_PP0_/D
     u_rx_lms             0.810  u_rx_lms.tap_update[1].used.accumulator[20]$_DFFE_PP1P_/D
     u_rx_ffe             0.840  u_rx_ffe.partials[148]$_DFF_PP0_/D

Every unit meets the period with at least 0.37 ns, so no path went back to the
RTL owners. The count came out 1,500 cells under the planned 31,000, and six
taps (31,829 cells) came nearest to it, so the next run used six
(``placed-2``). Hold is not repaired before the clock tree, and the negative
hold slack is left to that stage.

The flow's own checks ran on the placed DEF. The flow check first failed on
all eight chains, because timing repair had turned the scan_in buffers into
inverter pairs that the check did not follow. With inverter pairs and delay
cells followed, it passes: eight chains of 628 or 629 (core), 440 (receive)
and 443 (bus) flops, each in one domain and none ending on a synchronizer's
first stage. The equivalence check proved the placed netlist equal to the RTL
in 11 s, with scan_en held at 0. The early sign-off passed lock, sdc,
constrained and exceptions in all three modes.

The specification gives no port budget to fe_rate_half or, in the functional
modes, to scan_in. The early check fails a port delay that no budget covers and
also a port left without one, so both are bounded like crossings (7.142 ns with
no hold check): fe_rate_half is the held rate select, which changes only with
the link down, and scan data is ignored while scan_en is low.

.. list-table::
   :header-rows: 1

   * - Figure
     - Five taps
     - Six taps (placed-2)
   * - cells
     - 29,504
     - 31,829
   * - core, W by H
     - 1,600.32 by 1,001.70 um
     - 1,624.80 by 1,016.82 um
   * - channel width
     - 41.3 um
     - 44.3 um
   * - worst setup slack
     - 0.366 ns
     - 0.465 ns
   * - wander loop slack
     - 0.370 ns
     - 0.460 ns

Not checked here: clock trees, routing, and hold in any mode. The slack rests
on ideal clocks.
