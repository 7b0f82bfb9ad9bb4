First routed layout
===================

The clock tree, routing, ECO and finishing stages ran for the first time on
the six-tap placement with the clock roots beside the pins (``placed-3``), and
wrote a GDS. The block meets setup and hold in all three modes at both corners
on the extracted layout, and the clock trees meet their insertion and skew
targets. The router's checker still finds 774 markers, all of them in the
power grid that the floorplan stages build.

Clock trees
-----------

Three choices came out of the trial runs of the tree stage.

The first tree, on the ``placed-2`` placement, was built in a session that had
read both corners' libraries before any scene named its own. The builder then
worked with the fast delays: 1,208 buffers against 806 with the slow library
alone, and at the slow corner the core arrivals spread over 2.21 to 3.05 ns.
The tree is now built on the slow scene of func_full. On this placement,
building it with all three modes' slow scenes gave the same tree as func_full
alone (868 buffers).

The builder treats each mux input's clock gate as a sink of that pin's tree.
The pll_full tree also carries every register in shift, and it put its gate
six inverters deep, while the pll_half gate stayed on its pin. The two rates
then reached the core registers 0.37 ns apart, and func_full missed the window.
The stage now moves each gate's clock pin back onto its own clock pin and
removes the branch that fed it alone, so both rates pass the same cells.

The tree alone reaches the core registers at 1.53 to 1.93 ns (derated), under
the 2.0 ns that the window asks for. Buffers (sg13g2_buf_2) go in ahead of the core test
mux until the middle of the core arrivals is nearest the middle of the window,
2.35 ns. This run took seven. They delay both rates alike and leave the shift
path out.

.. list-table::
   :header-rows: 1

   * - Core arrivals, slow corner, extracted (ns)
     - gate in the pll_full tree
     - gate on its pin
   * - func_full, earliest to latest
     - 2.576 to 2.824
     - 2.251 to 2.495
   * - func_half, earliest to latest
     - 2.205 to 2.422
     - 2.200 to 2.414
   * - clock tree check
     - fail (2.824 over 2.7)
     - pass

The receive tree spans 1.397 to 1.487 ns in func_full and 1.373 to 1.463 ns in
func_half, the bus tree 0.762 to 0.792 ns. With a target window of 2.3 to 2.7 ns
and a skew limit of 0.2 ns the check failed on both functional modes, as it
should.

Timing and routing
------------------

Hold is repaired at the fast corner in all three modes at once, with 0.05 ns
in hand and 0.1 ns at the SRAM inputs. Global routing ended with no overflow
against the layers' tracks. Against the reduced capacities (0.65 on Metal2,
0.5 on Metal3, 0.15 above) 273 gcell edges stayed over, most of them at the
west mouth of the channel under the second SRAM row, where the capture
registers and write data meet. Detailed routing took 21 s and left no marker on
a signal net. The ECO stage found hold under the margin in three fast scenes
and put in 62 hold buffers, which the router laid in one pass.

.. code-block:: text

   final
     mode       setup_slow setup_fast hold_slow hold_fast
     func_full      0.29     2.56     0.29     0.09
     func_half      1.86     4.91     0.32     0.10
     scan_shift    15.89    20.51     0.33     0.11
   router: 774 violations, 570 Cut Short on TopVia1, 204 Short on Metal5.

The worst setup path is the wander loop, u_rx_ffe.equalized[51] to
u_rx_slicer.wander_low[4], with 0.29 ns. The worst core path,
u_rx_frame_engine.descrambled_word[31] to decode_crc_term[8], has 0.63 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - func_full setup (ns)
     - worst hold, fast (ns)
     - note
   * - clock tree, placement wires
     - 0.42
     - 0.05
     - 162 hold buffers
   * - global route
     - 0.40
     - 0.05
     - 88 hold buffers
   * - detailed route, extracted
     - 0.29
     - 0.04
     -
   * - ECO and fill
     - 0.29
     - 0.09
     - 62 hold buffers

Open
----

The 774 markers lie in the power grid of the placed database and are there
before any wire is routed: TopVia1 cuts of VDD that short (570) and VDD against
VSS on Metal5 (204), repeating every 75.6 um. The Metal5 straps overlap Metal1
rails, so the rails' via stacks to TopMetal1 cross straps of the other supply.
Sign-off's routing check counts fixed wires, so the layout fails it until the
grid changes. The sign-off command, the kit's DRC and LVS and the clock switch
simulation on the routed netlist have not been run on this layout. Timing here
is the router's own extraction with nominal wires, not sign-off's.
