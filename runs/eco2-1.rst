Metal-only change 2: the routing of the spare cells
===================================================

Revision 2.1 was mapped onto release 2.0's spare cells by ``eco2/eco2.tcl``,
and the touched nets were routed on release 2.0's routed layout (``make
compact-route`` rebuilt on this machine, its corner timing equal to run
signoff-7's). Five versions of the routing step were tried, each timed by the
derivative's corner timing stage against release 2.0 and, from the third on,
held to the stage's rule of at most 10 ps lost in any mode and corner. The
equivalence check proved the routed netlist of the third try equal to the
synthesis of revision 2.1 (``make eco2-equivalence``, scan_en held at 0), and
sign-off's equivalence check passed on tries 5 and 6.

The mapping was the same in every try: 15 spares in five groups (g16, g17,
g24, g25 and g26, around the bus registers at x 1,240 to 1,410 um), chosen first
by the wire that each adds and then improved by moves and swaps of like spares,
3,401 um of wire by half perimeter. A first version that took the nearest free
spare to the centre of each function's known ends, in the order of most known
ends, spread the chain over g17, g25, g26, g34 and g35 with runs of 200 to 240
um and a clock leaf 273 um from the flop, and was not routed.

.. list-table::
   :header-rows: 1

   * - Try
     - Routing
     - Router markers
     - Nets changed outside the change
     - Worst slack lost
     - Masks that differ
   * - 1
     - touched nets laid again whole, every other net free to move
     - 0
     - 4
     - not timed
     - not compared
   * - 2
     - every other net held as special wiring; neighbours released from
       markers, touched nets laid again whole
     - 5, then 1, then 0
     - 3
     - scan_shift slow setup -14 ps
     - not compared
   * - 3
     - as 2, nets that only gain a pin keep their wires
     - 0 in the second round
     - 3
     - scan_shift slow setup -5 ps
     - Metal1 to Metal5, Via1 to Via4
   * - 4
     - as 3, touched nets below Metal5
     - 0 in the second round
     - 5
     - scan_shift slow setup -12 ps
     - not compared
   * - 5
     - as 4, nets laid whole at twice the spacing on Metal2 to Metal4
     - 0 in the second round
     - 5
     - func_full slow setup -9 ps
     - Metal1 to Metal5, Via1 to Via4
   * - 6
     - as 5, no clock leaf, reset or released neighbour with wires on Metal5
     - 0 in the second round
     - 5
     - func_half slow setup -4 ps
     - Metal1 to Metal4, Via1 to Via3

In try 1 the router moved four neighbouring nets (_04780_, net5145, _04862_,
net50) where their wires crossed the pins of the chosen spares. Holding every
other net as special wiring (try 2) left the router five markers in the first
round: two shorts with net50 and _04862_ and three Metal1 spacing markers at
the spares. The nets named in markers were released for a second round, which
left one Metal1 spacing marker between the output of spare_g24_and2 and the
abutting spare_g24_or2. Keeping vias inside Metal1 pins did not remove it.
Releasing the held nets within 1.5 um of that marker did, and the stage now
does both in up to three rounds.

The timing rule failed in try 2 on the reset path of rst_rx_n, which has 18.5
ns of slack in scan_shift:

.. code-block:: text

   release 2.0   6    0.052    0.181    0.303   18.804 ^ _27967_/X (sg13g2_mux2_2)
   try 2         6    0.055    0.189    0.308   18.811 ^ _27967_/X (sg13g2_mux2_2)
   CHECK FAIL slack_lost: more than 10 ps lost: scan_shift slow setup -0.014

Net _00307_ behind the mux gained 2.94 fF of coupling to net6664, a reset
net that gained one flop and was laid again whole beside it, and net6700 two
stages on gained 2.91 fF to _04536_. From try 3 on, a net that only gains a
pin keeps its wires and gets a branch, and only the 14 existing nets that lose
a pin are laid again whole. Try 3 met the rule, but the new wires used Metal5,
so nine masks differed.

Try 4 kept the touched nets below Metal5, and the rule failed again with the
same 2.94 fF on _00307_, now from _27886_, the old next state of irq. Try 5
gives the nets laid whole twice the spacing on Metal2 to Metal4, and met the
rule with 9 ps lost at most. Metal5 and Via4 still differed, because three nets
lost their Metal5 wires: the clock leaf clknet_leaf_35__00295_, which had
gained the flop of IRQ_ENABLE bit 5 and was rerouted below Metal5, and two
neighbours released by the 1.5 um rule (net8023, net939). The stage now passes
over clock leaves and resets with wires on Metal5 when it joins a flop, and
releases no held net with wires on Metal5. In try 6 the flop of IRQ_ENABLE bit
5 took clknet_leaf_37__00295_, 61 um from its driver, and Metal5 and Via4
are release 2.0's.

.. code-block:: text

   eco2: released for the next round: net50, _04862_, _00158_, _00159_, _00161_, net5145, net5344
   eco2: 38163 nets held as special wiring, 48 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   splice: wiring of 48 nets taken from the router's session
   func_half  slow     2.296    2.292  -0.004    0.377    0.377  +0.000
   CHECK PASS slack_lost

Of the seven released neighbours, five changed their wiring (_00158_,
_04862_, net50, net5145, net5344), so 46 nets differ from release 2.0: the 41
that the change touches and those five. The sign-off of try 5, run on the way,
failed only its frozen check on those three nets' Via4 and Metal5 shapes:

.. code-block:: text

   fail layer/Metal5: 3 changes: clknet_leaf_35__00295_ (Via4_YX gone from 1414.56 569.1), net8023 (...), net939 (...)

Try 6 is the stage as committed, and run signoff-8 signs it off.
