ocotillo-xcvr Specification
===========================

ocotillo-xcvr is the modified-duobinary link transceiver of the camera
serializer. It carries eight symbols per clock in each direction, 1.12 Gbaud
at full rate (140 MHz, 7.142 ns) and 560 Mbaud at half rate (70 MHz) for long
harnesses. The transmitter takes a 32-bit valid/ready packet stream, frames it,
scrambles it, precodes it and hands eight bits per cycle to the front-end
driver. The receiver takes eight 6-bit ADC samples per cycle, equalizes them to
the 1-D^2 target, removes baseline wander, decides three-level symbols and
returns decisions and error signs to the front end's CDR. Sent frames stay in
eight 256x32 SRAMs until the far end acknowledges them and are sent again after
a NACK or a timeout.

The block is built flat as one level, ``ocotillo_xcvr``, on IHP SG13G2 with the
PDK's standard cells and its RM_IHPSG13_1P_256x32_c2_bm_bist SRAM. It is sized
for about 31,000 cells and eight SRAM macros. Registers are reached over a
32-bit AHB-Lite port on the bus clock.

The ports, registers and the rules that a testbench checks at the boundary are
given in *ocotillo-xcvr Interface*. The line format, framing and replay rules
are given in *Line Protocol*, and the equalizer, adaptation and slicer
arithmetic in *Receive DSP*. This document does not repeat them.

Revisions
---------

The ID register tells the revisions apart. Its fields are given below, and
software must compare the code and the major revision before it uses a
register.

.. list-table:: ID (0x000)
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:16
     - block code
     - 0x0C07
   * - 15:8
     - major revision
     - 0x01 in revisions 1.0 and 1.1, 0x02 in revision 2.1, 0x03 in
       revision 3.0, 0x04 in the 156.25 MHz grade
   * - 7:0
     - minor revision
     - 0x00 in revisions 1.0 and 3.0 and in the 156.25 MHz grade, 0x01 in
       revisions 1.1 and 2.1

Revision 1.1 adds IRQ_STATUS and IRQ_ENABLE bit 4, set by each frame that the
transmit frame engine cuts at 256 words. Its event crosses from the core clock
into hclk by a toggle handshake of its own, beside the one for header and
CRC-32 errors. Ports, pins, clocks, memories and port budgets are those of
revision 1.0. Revision 1.1 is made by an engineering change on the routed
layout of revision 1.0, as described in *ocotillo-xcvr Integration Notes*.

The compact derivative, released as 2.0, has the function, registers and ID of
revision 1.1 (0x0C07_0101) and is laid out again in a smaller outline. Its RTL
is revision 1.1's, synthesized again. The derivative holds spare cells for
later metal-only changes, and the nine registers that revision 1.1 added are on
the scan chains like every other register. Its outline, pins and views are
given in *ocotillo-xcvr Integration Notes*, and its floorplan in the section
"Compact floorplan" below.

Revision 2.1, released as 2.1, adds IRQ_STATUS and IRQ_ENABLE bit 5, set when
the synchronized word_lock falls, and reads ID 0x0C07_0201. It is made by a
metal-only change on the routed layout of release 2.0: the new logic is built
from that layout's spare cells, no cell is added, moved or resized, and only
metal and via layers change. The change and the masks that it touches are
described in *ocotillo-xcvr Integration Notes*.

Revision 3.0 has the function and registers of revision 2.1 and reads ID
0x0C07_0300. It changes how the resets and the clock switches reach the clock
muxes, the receive FIFO, the register crossings and the sample registers, so
that no register takes data that another domain's reset changes at once. These
are the fixes of errata E5 to E8 (*ocotillo-xcvr Integration Notes*, Errata).
Revision 3.0 is synthesized again and laid out afresh in the outline and pin
places of release 1.1. Where a section below gives revision 3.0's behaviour on
its own, revisions 1.0 to 2.1 keep the behaviour that the section gives for
them.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - Period
     - Relation
   * - pll_full
     - south
     - 7.142 ns
     - synchronous with pll_half, common origin
   * - pll_half
     - south
     - 14.284 ns
     - rises with every other rise of pll_full
   * - cdr_full
     - south
     - 7.142 ns
     - recovered, asynchronous to every other clock
   * - cdr_half
     - south
     - 14.284 ns
     - recovered, asynchronous to every other clock
   * - hclk
     - north
     - 20.0 ns
     - asynchronous

There are three clock domains. The core domain (``core_clk``) runs from a
glitch-free mux of pll_full and pll_half. The receive domain (``rx_clk``) runs
from a second glitch-free mux of cdr_full and cdr_half. The bus domain runs from
hclk. No phase relation is given between the two CDR outputs, so
they are treated as asynchronous to each other.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Contents
   * - clocking
     - xcvr_clocking
     - all
     - two glitch-free muxes, six test muxes, reset synchronizers, and in
       revision 3.0 a clock monitor on each mux input but pll_full
   * - bus registers
     - ahb_regs
     - bus
     - AHB-Lite slave, control and status registers, interrupt
   * - register crossing
     - cfg_cdc
     - bus, core, receive
     - held configuration with toggle handshakes, snapshots
   * - link control
     - link_ctrl
     - core
     - link state, INIT exchange, rate change sequence, held rate select
   * - transmit frame engine
     - tx_frame_engine
     - core
     - intake with skid buffer, 32-entry frame table, sequence numbers,
       window, replay timer, CRC-32, line word composer
   * - replay buffer
     - replay_buffer
     - core
     - 2,048-word circular buffer over eight ``sram_256x32``, port
       arbitration, read capture, read select
   * - transmit line
     - tx_line
     - core
     - marker insertion, scrambler, precoder, 32-to-8 serializer
   * - equalizer
     - rx_ffe
     - receive
     - eight lanes of an FFE_TAPS-tap FIR (FFE_TAPS planned 5, 4 to 7
       allowed)
   * - adaptation
     - rx_lms
     - receive
     - sign-sign LMS on every tap
   * - slicers
     - rx_slicer
     - receive
     - baseline-wander loop, even and odd three-level slicers, error signs
   * - aligner
     - rx_aligner
     - receive
     - marker search, word lock, 32-bit word assembly
   * - receive FIFO
     - async_fifo
     - receive to core
     - eight line words with their slot flags, Gray-coded pointers
   * - receive frame engine
     - rx_frame_engine
     - core
     - descrambler, deframer, CRC and sequence checks, ACK and NACK
       requests, receive stream

Every cell that the RTL names from the PDK sits behind a wrapper:
``sram_256x32`` (BIST inputs off, A_DLY tied to 1, bit mask all ones),
``clk_gate`` (sg13g2_slgcp_1, test enable from scan_en), ``clk_mux`` and
``clk_test_mux`` (kept through synthesis) and ``sync_2ff``. Reset
synchronizers are ``sync_reset``.

Transmit path
-------------

The packetizer delivers frames of 1 to 256 words, the last marked by
pkt_last. The transmit frame engine writes each word into the replay buffer and
enters the frame in a 32-entry frame table, so up to 32 frames or 2,048 words
are outstanding. pkt_ready falls early enough that words already in the input
and output registers fit the intake's skid buffer.

A frame goes on the line as a header word, its payload and a CRC-32 word. The
header and CRC are made again at every sending, so only payload is stored.
Between frames the line carries control words. The composer answers each
request of the transmit line with one 32-bit line word, an IDLE when it has
nothing else.

The transmit line inserts the alignment marker as word 0 of every 64-word
block and requests the control slot as word 1. Every word other than the marker
passes the self-synchronizing x^58 + x^39 + 1 scrambler and then the precoder
b(n) = a(n) xor b(n-2). The serializer sends one line word in four cycles,
byte 0 first and bit 0 of each byte first. One line word therefore leaves every
four core cycles at either rate.

Of every 64 line words, one is the marker and one the control slot, so at most
62 carry frame words. A 256-word frame takes 258 of them. The payload rate is
therefore at most 35 Mword/s x 32 bit x 62/64 x 256/258, or 1.077 Gbit/s at
full rate and half of it at half rate.

Receive path and latency
------------------------

Sample lane i of cycle n is symbol 8n+i. Lane i of the equalizer uses samples
8n+i-k for k from 0 to FFE_TAPS-1, with tap 0 the precursor and tap 1 the
cursor, so each lane needs the last FFE_TAPS-1 samples of the cycle before.
The FFE output goes to the wander loop and the two interleaved three-level
slicers. Decisions and error signs leave at the decision port, and the data bit
of each decision (1 when the decision is not 0) goes to the aligner.

.. list-table:: Receive pipeline
   :header-rows: 1

   * - Stage
     - Register
     - Logic ahead of it
   * - R0
     - sample register, in the bottom rows beside the sample pins
     - none
   * - R1
     - FFE products and first adder level
     - FFE_TAPS signed multiplies per lane
   * - R2
     - FFE outputs, eight lanes
     - rest of the adder tree, rounding and saturation
   * - R3
     - decisions, error signs, wander estimate
     - subtract, slice, combine eight error signs, update the estimate
   * - R4
     - decision and error registers beside their pins
     - none

R0 has no logic ahead of it because the 3.9 ns input delay leaves
7.142 - 3.9 - 0.2 = 3.04 ns, and 2.7 ns after the scan flop's 0.35 ns setup,
which is spent on the wire from the south edge.

A sample at the port in cycle k is captured by R0 at the end of cycle k, and
its decision is at the port in cycle k+5. The output of lane i equalizes
symbol 8n+i-1, so lanes 1 to 7 decide symbols 0 to 6 of their own cycle in five
cycles. Symbol 7 of a cycle needs the precursor sample in lane 0 of the next
cycle and is decided in lane 0 of that cycle, six cycles after its own sample.
The CDR's loop bandwidth sets six cycles as the limit, so no stage can be added
to this path and the cursor stays at tap 1.

The wander loop closes in one receive cycle. The estimate w is held as five
registers (w, w+T, w-T, w+A, w-A for threshold T and target level A) that are
updated together. Each lane compares its FFE output with all five at once. The
two threshold compares give the decision, which selects one of the three level
compares as the error sign. The loop is then one compare, a one-bit select, a
count of eight signs and one add. A serial compare, select and compare failed
at full rate with a 10-bit slicer input. The plan placed the five registers in the
middle of the lane row, between lanes 3 and 4. Held there, the loop measured
6.21 ns at placement, against 6.11 ns where the placer puts them, beside the
FFE outputs over lanes 5 to 7 (run placed-4), so the placer's position is
kept.

The aligner searches the decided bit stream for the marker at every bit
offset, locks after two markers 64 words apart at the same offset and loses
lock after four consecutive missing markers. It strips the marker and writes
every other word with its slot flag into the receive FIFO. The receive frame
engine in the core domain descrambles, deframes and checks each word, streams
good in-sequence frames to the receive stream and asks the transmit side for
ACK and NACK words.

Memories
--------

The replay buffer is one 2,048-word circular buffer over eight
RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs. Word address bits 2:0 select the SRAM
and bits 10:3 the SRAM row, so consecutive words fall in different SRAMs. Each
SRAM is 416.64 by 118.78 um (49,488 um2), 395,904 um2 for all eight.

The intake writes up to one word per cycle and the line reads one word every
four cycles. When both want one SRAM in the same cycle, the read wins and the
intake word waits in the skid buffer. Space freed by an ACK stays reserved until
the frame that is being sent from it ends, so a replay never reads a word that
the intake has overwritten.

A read takes four cycles from request to data: the SRAM inputs are registered
in its channel, the SRAM is accessed, DOUT is captured in a register in the
SRAM's own channel, and the eight-way select is registered in the next cycle.
The capture register is there because of the read path's margin at the slow
corner:

.. list-table:: SRAM read path at the slow corner, full rate
   :header-rows: 1

   * - Item
     - ns
   * - clock period
     - 7.142
   * - A_CLK to A_DOUT, Liberty, at the capture register's load
     - 5.10 to 5.30
   * - late derate, 5% of 5.30
     - 0.27
   * - setup uncertainty
     - 0.20
   * - scan flop setup
     - 0.35
   * - left before clock branches and wire
     - 1.03
   * - clock branches under derate and a short wire (estimate)
     - 0.08
   * - margin (estimate)
     - 0.95

The margin is an estimate until placed timing gives the SRAM read path's
slack, which then replaces the last two rows. At half rate the same path has
7.142 ns more. Should the margin not hold, the fallback is a two-cycle
multicycle path on DOUT, which is valid only with a testbench assertion that no
access to an SRAM follows a read of it in the next cycle.

Clocking and modes
------------------

Glitch-free muxes
~~~~~~~~~~~~~~~~~

Each mux has, for each input, a two-flop synchronizer clocked by that input
whose output enables a latch clock gate on that input. The two gated clocks are
combined in an OR gate. The latch passes the enable only while its clock is
low, so a gate opens and closes at a falling edge and neither a short last
pulse nor a short first phase can reach the output.

The inputs are interlocked. Each input's request is the rate select qualified
by the other input's synchronized enable being off, and this is formed ahead of
the input's own synchronizer. A gate can therefore open only after the other
gate has closed. Without the interlock, the two gates of the receive mux,
whose inputs have no known phase, could be open together and give a phase as
short as the offset between the two clocks.

A switch from the half-rate input to the full-rate input takes up to three
pll_half (or cdr_half) periods for the old gate to close and then up to three
full-rate periods for the new gate to open, about 64 ns, during which the
output is low. The reverse switch takes as long. In revisions 1.0 to 2.1 a
reset clears both enables of the mux whose domain it resets, so the output
stops in reset and restarts on the selected input after release. Both enables
of each mux are brought out as status, synchronized into the core clock, for
the rate change sequence.

A gate's enable changes only on edges of its own input, so a switch cannot
leave an input that has stopped. If that input is held low, as a recovered clock can be
before the CDR locks, its gate stays open, the other gate never opens and the
mux output stays low. For the receive mux this holds the rate change sequence
in its wait for the mux status. The link stays down, rate_change_busy stays 1
and the receive domain gets no clock edge, so fe_decisions and fe_errors keep
their values, while the rate outputs already show the new rate. Once the
stopped clock runs again, the switch and the sequence complete and the link
comes up at the new rate.

In revisions 1.0 to 2.1 a reset clears both enables without a clock edge,
which also frees a mux whose selected input has stopped. After rst_core_n the
core mux opens pll_full while pll_half is still stopped, and after rst_rx_n
with the select at full rate the receive mux opens cdr_full while cdr_half is
still stopped, so the block comes back at full rate. The reload after rst_core_n applies the bus copy of
rate_half_request, which software must therefore set to 0 before or during
such a reset. Otherwise the reload starts a change back to half rate that waits
for the stopped clock.

Each gated path takes its pin directly, so the full-rate and half-rate paths
through a mux have the same cells and the same insertion delay. The requirement
of no high or low phase under 3.5 ns leaves 71 ps of duty-cycle distortion at
full rate (half period 3.571 ns), so the gates are chosen for balanced rise and
fall.

Clock muxes in revision 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision 3.0 no reset acts on a mux enable. Each enable changes only just
after a rising edge of its own input, as the output of that input's
synchronizer, so a gate's latch never sees its enable change inside its setup
window (erratum E5). rst_core_n still returns the rate select to full rate, and
both muxes then move to their full-rate input through the interlock, exactly
as in a rate change. rst_rx_n leaves the receive mux as it is. The core and
receive clocks therefore keep running through their resets, apart from the
switch itself. At half rate the core mux has closed pll_half and opened
pll_full within 64 ns of rst_core_n, inside the minimum reset length, so the
core domain always leaves reset at full rate.

The select reaches each input's synchronizer as data from a core_clk register.
The gate-level check tells clocks apart by the set of clock pins that reach a
register, through buffers, clock gates and each mux's OR, and a register is a
first stage when no register with its own set feeds it. core_clk registers
have the set {pll_full, pll_half}, the pll_half synchronizer {pll_half} and the
pll_full synchronizer and monitor registers {pll_full}, so each synchronizer's
first stage is a first stage in that sense. Physically, at half rate core_clk
is pll_half, and the select's change at rst_core_n can meet a pll_half edge at
the first stage, which may then go metastable. The second stage resolves it, as
in any synchronizer, and the same holds for the monitor's view of the core
reset on pll_full.

A reset must still free a mux whose selected input has stopped, because a
gate closes only at an edge of its own input. Each input other than pll_full
has a clock monitor for this. A two-bit Gray counter on the input, behind the
input's pin-root test mux, is sampled on pll_full through a two-flop
synchronizer, and the input counts as stopped when the sample shows no change
over three pll_full periods. A running input at either rate changes the
counter at least once in that time, and the counter keeps counting while the
mux's domain is in reset. While the input counts as stopped and a two-flop
synchronizer on pll_full shows the reset synchronizer of the mux's domain low,
a register on pll_full clears that input's synchronizer without a clock edge.
No edge of a stopped input can meet this clear. The pll_half monitor answers
rst_core_n, and the cdr_full and cdr_half monitors answer rst_rx_n.

The counters are cleared by hresetn and released through a two-flop reset
synchronizer on their own input, so that they start from a known value. While
hresetn holds a counter, and for 80 ns after hresetn is released, the monitor
could take a running input for a stopped one, so a chain of four hclk registers
from the bus reset keeps every monitor from clearing until 80 to 100 ns after
hresetn's release. In test mode the reset pins clear the mux synchronizers
directly and the monitor clears are off, as in earlier revisions.

.. list-table:: Clock monitor
   :header-rows: 1

   * - Item
     - Value
   * - input counts as stopped
     - no change of its counter over 3 pll_full periods (21.4 ns)
   * - clear after the reset pin falls, input already stopped
     - at most 4 pll_full periods (28.6 ns)
   * - clear after the last edge of an input that stops during its reset
     - at most 7 pll_full periods (50 ns)
   * - clear ends
     - at most 4 pll_full periods after the input's first edge, or after the
       domain's reset synchronizer releases
   * - no clear
     - from hresetn's assertion until 80 to 100 ns after its release
   * - registers
     - 13 for each monitored input, 2 for each mux's view of its reset, and 6
       for the hresetn chain

pll_full must run whenever any domain runs or is reset after power-up. An input
other than pll_full may stop only by being held low. Once stopped it must stay
low for at least 100 ns, and an input that is stopped while its domain's reset
is asserted must stay low until at least 200 ns after the later of that reset's
assertion and the release of hresetn, so that its first edge cannot meet the
clear. Outside a reset a stopped input is never cleared, and a switch away
from it waits for it as in earlier revisions.

A mux's synchronizers start in an unknown state at power-up, and with both of
its inputs running they could hold both gates open until the interlock
resolves, giving short phases on the mux output. The power-up sequence
therefore keeps every input but pll_full low until the monitors have cleared
their synchronizers:

1. Assert rst_core_n, rst_rx_n and hresetn. Hold pll_half, cdr_full and
   cdr_half low from power-on.
2. Start pll_full and hclk, and release hresetn no sooner than 80 ns later.
3. Keep pll_half, cdr_full and cdr_half low, and rst_core_n and rst_rx_n
   asserted, until at least 200 ns after hresetn's release. Then release
   rst_core_n and rst_rx_n in any order, and start the other inputs.

A gate whose input is low gives no edge, and the one gate on pll_full alone
gives only full phases, so the mux outputs have no short phase at power-up. A
recovered clock is low before the CDR locks in any case. Starting from an
unknown state, the synchronizers of the held inputs are known within 200 ns of
hresetn's release, and the pll_full synchronizer two pll_full edges after the
pll_half one. The domain resets are held over that time because a four-state
simulation lets unknown clock edges release a reset synchronizer, after which
no monitor clears. A four-state simulation of power-up that follows this
sequence finds every mux register known from 200 ns after hresetn's release,
and a test from a random start state must apply the same sequence.

After rst_core_n with pll_half stopped at half rate, the monitor clears the
pll_half synchronizer, the interlock opens pll_full, and the block comes back at
full rate. After rst_rx_n with cdr_half stopped and the select at full rate,
the receive mux opens cdr_full the same way, and after rst_rx_n with cdr_full
stopped and the select at half rate it opens cdr_half. The reload after
rst_core_n applies the bus copy of rate_half_request, as described above.

Receive mux switch in revision 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A switch of the receive mux, in a rate change or after rst_core_n at half rate,
and the front end's change of its sample timing happen at independent moments.
A sample register clocked by the new input before the front end has followed,
or by the old input after it has, takes samples that change inside its setup
window (erratum E7). In revision 3.0 the front end keeps its old timing until
the old gate has closed and follows within a bounded time (*ocotillo-xcvr
Interface*, Rate outputs), and the block takes no samples over that time.

The equalizer's registers, R0 to R2, are held in reset at the first 40 rising
edges of rx_clk after each opening of a receive mux gate and after the receive
domain leaves reset, so the sample registers take nothing from fe_samples over
that time and no logic is added ahead of R0. The edges are counted from the
first one through the newly opened gate, or the first after the receive reset
synchronizer releases, as edge 1, so the first sample used is taken at edge
41.

Two registers on rx_clk take the two enables, and two more take them again. An
enable that is high while its second register is low marks an opening and
holds the equalizer's reset. An enable rises only while both gates are closed,
so this reset is in place before edge 1, at a time when the receive clock has
no edges. A counter then keeps the reset to the end of edge 40 and releases it
just after that edge. An enable falls just after the last edge of its own
input, which marks nothing. LMS and wander updates stop from edge 1 through edge
47, so adaptation never runs on held samples, and fe_decisions and fe_errors
carry no meaning up to edge 46. The hold costs 18 registers and four gates on
the equalizer's reset, whose release is timed as a recovery check.

The front end's bounds follow from the switch times. Let M be the later of 60 ns
after fe_rate_half changes at its pin and the fourth rising edge of the old
input's clock after that change. Before M the front end drives the old timing,
and from 200 ns after M the new one.

* The old gate passes its last edge at or before the third edge of the old
  input after the select changes. When the old input runs, that is at most
  47.2 ns after the pin if rst_core_n reaches the select at most 4.3 ns after
  it reaches fe_rate_half. The reset reach check holds each layout to 12 ns
  for this, which still leaves the last edge before 60 ns. When the old input
  has stopped, its synchronizer closes the gate at its second or third edge
  after it runs again, before the fourth edge after the pin.
* The first new edge comes at least one old and two new periods after the
  select's change, so the sample taken at edge 41 was launched at least 225 ns
  after M: in a rate change to full rate, fe_rate_half changes one core cycle
  after the select, the 40th new edge is at least 285.7 ns after the pin and M
  is 60 ns after it. After rst_core_n the margin is larger, and when the old
  input restarts late the 40th new edge is at least 264 ns after M.

Rate select
~~~~~~~~~~~

The rate select of both muxes is one held register, ``rate_half``, in link_ctrl.
It changes only in link_ctrl's rate change sequence, with the link down, and
returns to full rate on rst_core_n. It crosses to each mux input through that
mux's own synchronizers. A bus write only requests a change. The sequence
takes the link down, holds pkt_ready and rx_valid low, waits for the line word
in progress to end, changes the select, waits for the mux status and then
RATE_SETTLE (64) core cycles, and restarts the link. The three rate outputs to
the neighbours change with the select (see *ocotillo-xcvr Interface*).

Test muxes and modes
~~~~~~~~~~~~~~~~~~~~

A test mux at every clock root selects the pll_full pin while test_mode is 1.
There are six: on the pll_half, cdr_full, cdr_half and hclk pin roots, and on
the outputs of both glitch-free muxes. The pin-root test muxes clock only the
mux synchronizers and the bus domain, never a gated path, so they add no
insertion to one rate only. The muxes after the glitch-free muxes make scan
shift independent of the mux flops, which shift with the rest.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Selection
     - Clocks
   * - func_full (main)
     - pll_full and cdr_full gates open by case analysis
     - all five at their periods
   * - func_half
     - pll_half and cdr_half gates open by case analysis
     - all five at their periods
   * - scan_shift
     - test_mode = scan_en = 1
     - every register from the pll_full pin at 40 ns

The synchronizer flops of each mux are timed in their own source clock in
every mode, because both sources keep running while the other is selected.
Hold is repaired for all three modes on the same buffers.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - receive
     - core
     - line words and slot flags
     - async_fifo, 8 entries, Gray-coded pointers
   * - receive
     - core
     - word lock
     - two-flop synchronizer
   * - bus
     - core, receive
     - configuration bank
     - held registers, toggle handshake per destination
   * - core, receive
     - bus
     - counters, coefficients, wander estimate
     - snapshot on request, held values with a toggle handshake
   * - core, receive
     - bus
     - status bits and interrupt events
     - two-flop synchronizers, toggles for events
   * - core
     - each mux input clock
     - held rate select
     - the mux's own synchronizers
   * - each mux input
     - the other input
     - synchronized enable (interlock)
     - the other input's synchronizer
   * - mux inputs
     - core
     - mux enables (status)
     - two-flop synchronizer
   * - reset pins
     - every domain
     - rst_core_n, rst_rx_n, hresetn
     - ``sync_reset`` per clock, asserted asynchronously

In revision 3.0 every crossing takes its data either in a first stage, a
register that takes no data from a register of its own clock, or from
registers that stay unchanged until the transfer is over, including when the
sending domain is reset. Where a reset of the sending domain can still change
the data, the receiving side checks afterwards that no such reset came and
discards the data if one did. The table gives what revision 3.0 changes.

.. list-table:: Crossings in revision 3.0
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - receive
     - core
     - line words and slot flags
     - async_fifo, 8 entries, Gray-coded pointers; each entry copied on
       core_clk every cycle by a first-stage register, reads taken from the
       copies, and a word passed on two core cycles after it is read only if
       the view of the write side's reset still shows it out of reset
   * - bus
     - core, receive
     - configuration bank
     - toggle handshake; the bank taken into a capture register through a
       clock gate, and applied three destination cycles later only if the
       destination's view of the bus reset still shows the bus out of reset;
       after hresetn the bus starts no transfer to a domain until that
       domain's view has shown the reset and the bus has seen it do so
   * - core, receive
     - bus
     - snapshot values
     - toggle handshake; the bus copy loaded through a clock gate, and read as
       0 if the bus's view of the sending domain's reset falls within three
       hclk cycles of the copy
   * - core
     - bus
     - CRC-32 error and truncation events
     - toggle handshake, each end on its own domain's reset; the toggle
       crosses through four flops, and an event is taken only while the bus's
       view of the core reset shows the core up and from the sixth hclk cycle
       after hresetn
   * - each domain
     - the other domains
     - reset state
     - two-flop synchronizer of the domain's reset synchronizer output, or of
       a bus register that hresetn clears (a view of the reset)
   * - pll_half, cdr_full, cdr_half
     - pll_full
     - clock monitor counters, and the core and receive reset views
     - two-flop synchronizers
   * - receive mux enables
     - rx_clk
     - gate openings for the sample hold
     - registers on rx_clk; the path from an input's enable is timed in that
       input's mode as a path of one clock, and an enable rises only while
       both gates are closed

The receive FIFO's write side also holds a flag that rst_rx_n sets and that
it clears only once it has seen, through a synchronizer, the read side's view
show the write side down. The read side's view takes this flag, so a read side
whose clock was stopped through rst_rx_n still sees the reset when its clock
runs again.

Resets
------

There are three resets, one for each domain. rst_core_n and rst_rx_n are
asserted asynchronously and released through two-flop reset synchronizers.
hresetn is released synchronously to hclk by the system and resets the bus
slave's flops directly, so an access in the first hclk cycle after its release
is taken. In test mode every synchronizer is bypassed and the pin resets the
flops. A port never accepts a transfer while the logic behind it is in reset.

In revisions 1.0 to 2.1, rst_core_n and rst_rx_n have a reset synchronizer in
each clock that they reach, and hresetn reaches the core and receive ends of
the bus handshakes through synchronizers of their own. Assertion reaches every
flop at once, directly or through the synchronizer copies, which it clears
without a clock edge. Release follows the pin by two to three cycles of each
domain's own clock. Revision 3.0 is described in its own section below.

Assertion takes time to reach the outputs. Each output of a domain shows its
reset value no later than one cycle of the domain's full-rate clock after the
reset pin falls, which is 7.142 ns for rst_core_n and rst_rx_n and 20 ns for
hresetn. Until then it may still show its value from before the reset, so a
testbench judges the outputs in reset from that point on. On the routed
layouts of releases 1.0 to 2.1 the last output clears at most 4.91 ns after
rst_core_n, 4.48 ns after rst_rx_n and 2.83 ns after hresetn at the slow
corner, and the first one changes no sooner than 0.58 ns after its pin at the
fast corner (reset reach check, run signoff-9).

.. list-table:: What each reset alone does in revisions 1.0 to 2.1
   :header-rows: 1

   * - Item
     - rst_core_n
     - rst_rx_n
     - hresetn
   * - logic reset
     - core domain: link control, both frame engines, replay buffer control,
       transmit line, counters
     - receive domain: FFE coefficients to start values, wander estimate 0,
       aligner unlocked
     - bus registers, interrupt state, bus ends of every handshake
   * - receive FIFO
     - read pointer directly, write pointer through a synchronizer in
       rx_clk
     - write pointer directly, read pointer through a synchronizer in
       core_clk
     - none
   * - FIFO after release
     - reads empty until both sides are out of reset
     - reads empty until both sides are out of reset
     - unchanged
   * - bus handshakes
     - both ends of the bus to core handshakes, the bus end through a
       synchronizer in hclk
     - both ends of the bus to receive handshakes, the bus end through a
       synchronizer in hclk
     - both ends of every bus handshake, the far ends through synchronizers
       in their clocks
   * - held configuration
     - core copy to reset values, then reloaded from the bus registers after
       release
     - receive copy to reset values, then reloaded from the bus registers
       after release
     - unchanged in core and receive; bus registers read their reset values
   * - rate select
     - back to full rate
     - unchanged
     - unchanged
   * - link
     - down, restarts with INIT carrying RESTART
     - down (word lock lost), restarts with INIT without RESTART
     - keeps running
   * - replay buffer and frame table
     - emptied, unacknowledged frames are lost
     - kept
     - kept
   * - sequence numbers at this end
     - transmit and expected receive numbers to 0
     - kept
     - kept
   * - sequence numbers at the far end
     - expected receive number to 0, unacknowledged frames renumbered from
       0, on receiving RESTART
     - kept
     - kept
   * - packetizer port
     - pkt_ready low in reset and for RATE_SETTLE core cycles after
     - unchanged
     - unchanged
   * - receive stream
     - rx_valid low; an open frame is not closed
     - an open frame is closed with one error word
     - unchanged

A core reset at one end is a loss of that end's state. Frames still
unacknowledged in its buffer are dropped. Frames that it delivered in the last
acknowledgement interval before the reset, whose ACK had not reached the far
end, are sent again after the restart and can be delivered a second time. A
receive reset loses nothing, since the sequence state in both cores is intact
and the far end resends what was not acknowledged.

Because rst_core_n returns the rate select to full rate, a core reset at half
rate also switches both muxes. The reload that follows release then applies
the bus configuration, and if it still requests half rate, link_ctrl runs an
ordinary rate change back to half rate before the link restarts.

Resets in revision 3.0
~~~~~~~~~~~~~~~~~~~~~~

In revision 3.0 a reset pin clears at once only the registers of its own
domain: rst_core_n those on core_clk, rst_rx_n those on rx_clk and hresetn
those on hclk. rst_core_n and rst_rx_n are released through a reset
synchronizer in their own domain's clock. Apart from the clock monitors, which
the section on the clock muxes describes, no reset reaches another clock's
registers. Another domain learns of a reset only through its view of it, a
two-flop synchronizer in its own clock of that reset synchronizer's output, or
for hresetn of a bus register that hresetn clears at once. The domain acts on
its view at its own clock edges. A view falls within three of its clock cycles
of the pin and rises within three of its cycles of the reset synchronizer's
release.

.. list-table:: Reset views in revision 3.0
   :header-rows: 1

   * - View
     - Clock
     - Takes
     - After its own domain's reset
     - Acts on
   * - core view of the receive reset
     - core_clk
     - the FIFO write side's reset flag
     - receive domain in reset
     - receive FIFO read side
   * - core view of the bus reset
     - core_clk
     - the bus's ready flag for the core
     - bus up
     - core ends of the configuration and snapshot transfers
   * - receive view of the bus reset
     - rx_clk
     - the bus's ready flag for the receive domain
     - bus up
     - receive ends of the configuration and snapshot transfers
   * - bus view of the core reset
     - hclk
     - core reset synchronizer
     - core up
     - bus ends of the transfers to and from the core, core events
   * - bus view of the receive reset
     - hclk
     - receive reset synchronizer
     - receive domain up
     - bus ends of the transfers to and from the receive domain
   * - monitor views
     - pll_full
     - core and receive reset synchronizers
     - none, they start within two pll_full cycles
     - clock monitors

The bus views start at up after hresetn, so hresetn alone starts no transfer
and answers no snapshot with zeros. The core view of the receive reset starts
at down after rst_core_n, so the FIFO read side takes the write pointer before
it reads.

A domain whose clock is stopped cannot take a view. hresetn therefore clears a
ready flag for each of the core and the receive domain, and the bus sets it
again only once the domain's view has shown the bus reset and the bus has seen
that through a synchronizer of its own. Until then the bus starts no
configuration or snapshot transfer to that domain. A domain that was stopped
through hresetn thus clears its end of the transfers when its clock runs again
and the bus waits for it. In the same way the FIFO's write side keeps its reset
flag set until it has seen the read side's view show it.

The two event handshakes from the core to the bus (CRC-32 errors and
truncations) keep each end on its own domain's reset. The toggle crosses to
hclk through four flops, two more than the view of the core reset, so a toggle
that rst_core_n clears reaches the bus after the view has fallen, and the bus
takes no event while the view shows the core down. After hresetn the bus takes
no event until the sixth hclk cycle, when its synchronizers hold the core's
toggles again, and the core end waits for the bus end's acknowledge as usual.
An event that the core domain takes shortly before rst_core_n can therefore be
dropped (*ocotillo-xcvr Interface*, Interrupt).

.. list-table:: What each reset alone does in revision 3.0
   :header-rows: 1

   * - Item
     - rst_core_n
     - rst_rx_n
     - hresetn
   * - logic reset
     - core domain: link control, both frame engines, replay buffer control,
       transmit line, counters
     - receive domain: FFE coefficients to start values, wander estimate 0,
       aligner unlocked
     - bus registers, interrupt state, bus ends of every handshake
   * - clocks
     - core_clk keeps running and moves to pll_full if at half rate, and the
       receive clock moves to cdr_full, both through the interlock
     - rx_clk keeps running at its rate
     - unchanged; the clock monitors pause
   * - stopped mux input
     - a stopped pll_half is released by its monitor
     - a stopped cdr_full or cdr_half is released by its monitor
     - none
   * - receive FIFO
     - read side at once, which then takes the write pointer as its own before
       it reads
     - write side at once; the read side stops within three core cycles,
       drops the words that it holds, and takes the write pointer again
     - none
   * - configuration and snapshot transfers
     - core end at once, bus end within three hclk cycles
     - receive end at once, bus end within three hclk cycles
     - bus end at once; core and receive ends within three of their own
       cycles once their clocks run, and no transfer starts before
   * - event handshakes
     - core end at once; the bus drops an event still crossing
     - none
     - bus end at once; the bus drops an event still crossing
   * - held configuration
     - core copy to reset values, then reloaded from the bus registers after
       release
     - receive copy to reset values, then reloaded from the bus registers
       after release
     - unchanged in core and receive, or the new bank of a transfer in flight;
       never the bus registers' reset values; bus registers read their reset
       values
   * - rate select
     - back to full rate
     - unchanged
     - unchanged
   * - equalizer registers, R0 to R2
     - at half rate, held at 0 for 40 receive edges after the receive mux
       opens cdr_full
     - held at 0 for 40 receive edges after release
     - unchanged
   * - snapshot groups
     - the core group unchanged when no capture is in flight, 0 when one is
       (*ocotillo-xcvr Interface*, Snapshots)
     - the same for the receive group
     - bus copies to 0, a capture in flight dropped
   * - link, buffer, sequence numbers, packetizer port, receive stream
     - as in revisions 1.0 to 2.1
     - as in revisions 1.0 to 2.1
     - as in revisions 1.0 to 2.1

A configuration transfer is taken by the core or receive domain in a capture
register that is loaded through a clock gate, so that it is a first stage, and
it is applied three of the domain's cycles later, only if the domain's view of
the bus reset still shows the bus up (erratum E8). The gate opens for one cycle
on each change of the request toggle. Its enable comes from a synchronizer of
the request and a register after it that no reset clears, so that no reset,
asserted at any time, changes the enable while the gate's latch is open. At
power-up the enable is unknown until the domain's clock has run three cycles,
and the capture register may take any value then, since nothing reads it before
a transfer is applied. The handshake takes the request
through a third register, so its acknowledge never leaves before the capture,
and the three cycles count from that register's change. While the domain is in
reset the gate still opens on each change of the request, and the reset, which
clears the count, drops the capture. When hresetn is asserted
before the capture edge, it has cleared the ready flag by the next edge, so the
view's first stage takes the low flag there and the transfer is dropped: the
domain keeps its old bank. When hresetn is asserted within one domain cycle
after the capture edge, the domain keeps its old bank or applies the new one.
When it comes later, the domain applies the new bank. The domain never takes
the bus registers' reset values and never a mix. The next transfer cannot reach
the domain within those three cycles, because the acknowledge must first cross
to hclk and back. A capture that the reset itself causes, when the request
toggle returns to 0 before the view falls, is dropped by the same check.

The receive FIFO's read side is cleared only by rst_core_n (erratum E6). Its
read register takes a copy of the addressed entry, made on core_clk every cycle
by a first-stage register, and a word read in one cycle reaches the receive
frame engine two core cycles later, only if the core view of the receive reset
still shows the write side up. rst_rx_n clears the entries and the write
pointer and sets the write side's reset flag at once, so a word read from a
copy that the reset has changed is always dropped. A word read before the
reset can still reach the frame engine in the first three core cycles after
the pin. While the view shows the write side in reset, and for one cycle after,
the read side reads nothing and takes the synchronized write pointer as its
own, so it never reads a stale word or a word twice. Words written after
rst_core_n but before the read side took the write pointer are dropped the same
way. The write side needs no view of the core reset, and the receive clock need
not run during rst_core_n.

A snapshot group whose copy met the sending domain's reset is cleared by a
pulse on the copies' reset, so the copies stay first stages with no logic on
their data inputs. The group then reads 0 from at most three hclk cycles after
its answer, and can read any value before that.

Three registers drive reset inputs in revision 3.0: the equalizer hold, the
snapshot clear pulse and the clock monitor clears. In test mode all three are
off and the pins alone reset every register, so a chain through the equalizer
or the snapshot copies shifts whatever the other registers hold. The monitor
counters are clocked through the pin-root test muxes and shift from pll_full
like every other register.

Three of these arguments rest on the arrival of a reset at two places. The
reset reach check measures each on every routed layout, at the slow and the
fast corner, as the latest arrival at any of the later places less the
earliest arrival at any of the earlier ones at that corner:

.. list-table:: Reset arrival limits in revision 3.0
   :header-rows: 1

   * - Reset
     - Later arrival
     - Earlier arrival
     - Limit
   * - hresetn
     - data input of the core or receive view's first stage, through the bus
       ready flag
     - data input of any configuration capture register, through the bank
     - at most 5.0 ns later
   * - rst_rx_n
     - data input of the FIFO read side view's first stage, through the write
       side's reset flag
     - data input of any entry copy, through the entries
     - at most 5.0 ns later
   * - rst_core_n
     - data input of the receive mux synchronizers' first stages, through the
       rate select
     - fe_rate_half pin
     - at most 12 ns later

At full rate the first two leave 7.142 - 5.0 = 2.1 ns for the view's setup and
the clock skew between the two registers. The third keeps the old receive
gate's last edge before the front end's 60 ns bound.

A first synthesis of revision 3.0 with FFE_TAPS = 6 gives 32,404 cells and
4,839 registers against revision 2.1's 31,869 and 4,367, and eight clock gates
against four. Of the 472 added registers, 264 are the FIFO's entry copies and
68 its check stages. The cells fill about 54.9% of release 1.1's core, against
52.9% for release 1.0.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Clearing needs no clock, so the length is set by the synchronizer copies. Each
copy must be held low across at least two edges of its own clock, so that its
release follows the pin by two to three of its own cycles whatever the phase of
the pin, and a pulse cannot end inside the removal window of the only edge that
saw it. Two edges fall within two periods of any start, and the minimum doubles
that as margin for the spread of the reset tree and the removal window. The
minimum length is therefore four periods of the slowest clock that the reset
reaches:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clocks reached
     - Slowest
     - Minimum length
   * - rst_core_n
     - core, receive (FIFO write side), bus (handshake ends)
     - hclk, 20 ns
     - 80 ns
   * - rst_rx_n
     - receive, core (FIFO read side), bus (handshake ends)
     - hclk, 20 ns
     - 80 ns
   * - hresetn
     - bus, core and receive handshake ends
     - hclk, 20 ns
     - 80 ns (4 hclk cycles)

At half rate the core and receive clocks need 4 x 14.284 = 57 ns, so hclk sets
the figure in both functional modes. Every clock that a reset reaches must run
during it. A stopped clock delays only the release of its own copy, and the
receive FIFO reads empty and bus transfers to that domain wait until the copy
is released.

In revisions 1.0 to 2.1 the unselected PLL or CDR output of each mux may be
stopped while a reset is asserted, as long as it is held low, because the mux
synchronizers are cleared without a clock. A clock gate's latch has no reset,
so an input held high from power-up leaves the mux output unknown.

In revision 3.0 a reset clears its own domain without a clock, and reaches
each other domain through a view, which must take the low output of the reset
synchronizer at two of its own edges to fall whatever the phase. That output
stays low for the pin's length plus two to three cycles of the domain's clock.
The slowest view clock, hclk, has two edges in any 40 ns, so 80 ns, four hclk
periods, keeps the margin of the earlier revisions for every reset. A clock
monitor acts within 28.6 ns of the pin on an input that has already stopped.

.. list-table:: Minimum reset length in revision 3.0
   :header-rows: 1

   * - Reset
     - Clocks that must run during it
     - Minimum length
   * - rst_core_n
     - pll_full (monitor views), hclk (bus view)
     - 80 ns
   * - rst_rx_n
     - pll_full (monitor views), hclk (bus view)
     - 80 ns
   * - hresetn
     - hclk
     - 80 ns (4 hclk cycles)

A domain whose own clock is stopped is still cleared at once and leaves reset
when the clock runs again. A core clock that is stopped through rst_rx_n, or a
core or receive clock that is stopped through hresetn, only delays the end of
the reset for that domain's side of the crossings: the FIFO read side and the
far ends of the transfers take the reset from their flags when their clock
runs again, and the bus starts no transfer to them before. The requirements on
a stopped mux input and the power-up sequence are given in the section on the
clock muxes in revision 3.0.

Floorplan
---------

Core size
~~~~~~~~~

The core is a 1.6:1 rectangle with the long edge south, sized at 53% starting
utilization:

    core area = (standard-cell area + 395,904 um2) / 0.53,
    H = sqrt(core area / 1.6), W = 1.6 H.

The first estimate is 1,760 by 1,100 um (1,936,000 um2). At 53% it holds
1,026,080 um2, of which 630,176 um2 are standard cells, about 20 um2 for each of
31,000 cells. This cell area is the plan's estimate. Rounded to the rows
(3.78 um) and sites (0.48 um) of the standard cells, H is 291 rows
(1,099.98 um) and W is 3,667 sites (1,760.16 um). The die adds 7.68 um (16
sites) on the west and east and 7.56 um (two rows) on the south and north for
the pins, which gives 1,775.52 by 1,115.10 um at the estimate.

.. list-table:: Core size
   :header-rows: 1

   * - Figure
     - Estimate
     - First synthesis
   * - standard-cell area
     - 630,176 um2
     - to be entered from the first synthesis
   * - SRAM area
     - 395,904 um2
     - 395,904 um2
   * - core, W by H
     - 1,760 by 1,100 um
     - to be entered from the first synthesis
   * - die, W by H
     - 1,775.52 by 1,115.10 um
     - to be entered from the first synthesis
   * - utilization
     - 53%
     - 53%

Regions
~~~~~~~

Coordinates count from the south-west corner of the core. The SRAM block is
anchored to the north edge and the receive band takes the height that is left,
so the SRAMs stay inside the core at any core height.

The SRAM block holds two columns of four SRAMs, 40 um apart, with pins facing
south and a channel of width c below each row. Its height is
4 x 118.78 + 4c, which is 715 um at c = 60 um. A 60 um gap separates it from
the receive band, which ends at y = H - 60 - 4 x (118.78 + c). Its width is
2 x 416.64 + 40 = 873.28 um inside an 880 um slot from x 300 to x 1,180. Every
SRAM has a 5 um keep-out on each side.

.. list-table:: Regions at H = 1,100 um, c = 60 um
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - receive band
     - x 500 to W, y 0 to H - 775 (325 um)
     - rx_ffe, rx_lms, rx_slicer, rx_aligner, FIFO write side, lanes 0 to 7
       from west to east
   * - clock roots
     - x 300 to 500, y 0 to 120
     - both glitch-free muxes and the test muxes, beside the clock pins
   * - transmit line
     - x 0 to 300, y 0 to H - 775
     - tx_line beside the fe_tx_bits pins
   * - SRAM block
     - x 300 to 1,180, y H - 715 to H
     - eight SRAMs, their channels, capture registers and input drivers
   * - west strip
     - x 0 to 300, y H - 775 to H
     - packetizer registers at the edge, tx_frame_engine
   * - east
     - x 1,180 to W, y H - 775 to H
     - rx_frame_engine and FIFO read side in the lower half; ahb_regs,
       cfg_cdc and link_ctrl above

At W = 1,760 um the band's eight lanes are 157.5 um wide each.

The channels stay at 60 um while the band is 280 um or more, and narrow
toward 40 um to keep it there in a smaller core. The first synthesis fixes
the row of the table below that applies. At the first estimate
(H = 1,100 um) the band is 325 um.

.. list-table:: Channel width and band height against core height
   :header-rows: 1

   * - Core height H
     - Channel c
     - Receive band
     - Standard-cell area at 53%
   * - 1,055 um or more
     - 60 um
     - H - 775, 280 um or more
     - 548,000 um2 or more
   * - 975 to 1,055 um
     - (H - 815) / 4, 40 to 60 um
     - 280 um
     - 410,000 to 548,000 um2
   * - under 975 um
     - 40 um
     - H - 695, under 280 um
     - under 410,000 um2

A core under 975 um tall leaves the band under 280 um, too little for the
eight lanes, and the utilization would then have to be lowered instead. Before
the block was anchored to the north edge, a fixed stack of a 320 um band, the
gap and the block needed H = 1,095 um, so any synthesis under 621,000 um2 put
the top row of SRAMs outside the core.

Each channel carries the signal pins of its two SRAMs (76 each: 8 address, 32
data in, 32 data out, clock and three enables), the 64 captured read bits and
the shared write data and addresses along its length. Metal3 and Metal5 run
horizontally at a 0.42 um pitch, which gives about 280 tracks in a 60 um
channel and 190 in a 40 um channel, less the Metal5 power straps. A channel
also has room for 15 (or 10) rows of cells, far more than its 64 capture
registers need, so routing, not cell area, sets the 40 um floor.

Pins
~~~~

The south edge holds, from the west, fe_tx_bits and fe_rate_half, the four
clock pins at the clock roots, then fe_samples, fe_decisions and fe_errors
grouped by lane from 0 to 7, each lane's nine pins inside its own lane. The
packetizer pins (pkt_*) lie on the west edge between y 450 and 750 um, the
receive stream pins (rx_*) on the east edge between y 400 and 650 um, and the
bus, reset and test pins on the north edge east of x 1,180 um. No signal can
cross an SRAM from north to south, since the SRAMs block Metal1 to Metal4 and
TopMetal1 carries the grid, so the bus pins stay off the SRAM block. Pins on
the south and north edges are on Metal2, those on the west and east edges on
Metal3.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Length used
   * - south
     - 85 (8 transmit bits, rate, 4 clocks, 72 lane pins)
     - whole edge
   * - west
     - 36
     - 300 um
   * - east
     - 36
     - 250 um
   * - north
     - 109 (89 bus, 20 reset and test)
     - about 580 um

Compact floorplan
~~~~~~~~~~~~~~~~~

Release 2.0 is sized at 62 % starting utilization in the same 1.6:1 form, with
the same die margins. The patched netlist holds 480,756 um2 of standard cells,
so the core is 1,504.32 by 941.22 um (249 rows of 3.78 um, 3,134 sites of
0.48 um) and the die 1,519.68 by 956.34 um, 1,453,331 um2 against the limit of
1,455,000 um2.

The release's stack no longer fits in that height. Four rows with five
channels of 40 um leave a 264 um band, and holding the band at 280 um would
raise the core to 1,530.24 by 956.34 um and the die to 1,501,478 um2. The SRAM
rows of the derivative therefore face each other in pairs:

.. list-table:: SRAM rows of the compact floorplan, from the north edge
   :header-rows: 1

   * - Row
     - SRAMs
     - Turn
     - Pins face
     - y of the lower edge (um, die)
   * - 1
     - u_sram_0, u_sram_1
     - R0
     - south, channel 1
     - 830.00
   * - 2
     - u_sram_2, u_sram_3
     - MX
     - north, channel 1
     - 653.17
   * - 3
     - u_sram_4, u_sram_5
     - R0
     - south, channel 2
     - 524.39
   * - 4
     - u_sram_6, u_sram_7
     - MX
     - north, channel 2
     - 347.56

Each channel is 58 um wide and carries the pins of four SRAMs, their capture
registers and input drivers. The second and third rows stand back to back
10 um apart, and the fourth row's back faces the receive band. The columns are
40 um apart from x 300 um of the core, as in the release. The block is then
601.2 um tall, and the band keeps 340 um, 20 um more than in the release, so
the wander loop and the FFE's sample paths from the south edge have the room
that they had. The band's eight lanes are 125.5 um wide each.

The west strip, the clock roots beside the clock pins and the east region
above the band keep their places and widths from the core's west edge. The
east region is 331 um wide. The pins keep release 1.0's order on each edge,
and their positions follow the same rules measured from the new band and SRAM
block.

A Metal1 obstruction 0.3 um wider than each SRAM keeps routed Metal1 off the
SRAM edges. The kit's rule M1.e wants 0.22 um beside the SRAM's wide Metal1
there, while the router spaces wires from an obstruction at the narrow rule.

Spare cells
~~~~~~~~~~~

The derivative holds 37 groups of spare cells for later metal-only changes,
fixed on a grid of 9 by 4 with one more group where the grid left a gap, so
that every point of the standard-cell rows lies within 150 um of a group
centre, the SRAM channels included. Each group holds two inverters, NAND2,
NOR2, AND2, OR2, XOR2, a two-input mux, a buffer and a flop with reset
(sg13g2_dfrbp_1), and three tie-low cells that drive every spare input, the
flop's clock and reset included. Spare outputs are left open, the spares are
on no scan chain, and every cell of a group but the flop is held against
repair. The list ``flow/compact/spares.csv``, written by the flow's spare
stage, gives each spare's name, cell, group and place.

.. list-table:: Spare cells
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 37
   * - spare cells, tie cells
     - 370, 111
   * - area with the tie cells
     - 5,840.6 um2, 0.98 % of the routed standard-cell area
   * - cost in utilization
     - 0.41 % of the core
   * - farthest row point from a group centre
     - 147.0 um

Power grid
----------

The grid uses Metal1 rails along the standard-cell rows, horizontal Metal5
straps and vertical TopMetal1 straps. Signals use Metal1 to Metal5, and
TopMetal2 is left empty for the chip.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Connected to
   * - Metal1 rails
     - 0.44 um
     - every row (3.78 um)
     - TopMetal1 by via stacks
   * - Metal5 straps over the cells
     - 2.2 um
     - 75.6 um
     - TopMetal1
   * - Metal5 straps over the SRAMs
     - 2.2 um
     - 24.0 um
     - the SRAMs' Metal4 supply pins and TopMetal1
   * - TopMetal1 straps
     - 3.28 um
     - 75.6 um (20 rows)
     - the block's VDD and VSS pins

The Metal1 rails run parallel to the Metal5 straps and never cross them, so
they climb straight to TopMetal1, and every point of a rail lies within
37.8 um of a feed. The SRAM straps land VDD on both VDD! and VDDARRAY! and VSS
on VSS!, which run upright on Metal4 in each SRAM.

The static drop is held within 2.5% of the supply on each rail (30 mV at the
1.2 V typical corner), measured from the block's TopMetal1 pins under the
workload's power. The chip grid's drop down to those pins adds to this share
and belongs to the chip's budget. The power and the drop will be entered from
the first routed run with the workload's activity.

Test
----

Every functional register is scanned except the SRAMs. Eight chains stay inside
one clock domain each (four in the core, three in the receive domain and one in
the bus domain) and are balanced by length. No chain ends on a synchronizer's
first stage. The chains are stitched by location after the first global
placement, and scan_out is forced to 0 while scan_en is 0, so it is constant in
the functional modes. Chain lengths will be entered from the first stitched
netlist.

Shift runs at 25 MHz (40 ns) from the pll_full pin, with 16 ns input and output
delays on the scan ports. test_mode and scan_en are static in every mode, and
scan_en reaches the flops and the clock gates' test enables through a buffer
tree.

156.25 MHz grade
----------------

Release 4.0 is a faster grade of revision 3.0 for 1.25 Gbaud at full rate and
625 Mbaud at half rate. Its function is revision 3.0's with errata E9 to E13
mended (*ocotillo-xcvr Integration Notes*, Errata), and its ID is 0x0C07_0400.
Apart from the five mends it matches revision 3.0 cycle for cycle at every
port. It is synthesized again and
laid out afresh in the outline and pin places of release 1.1, so that a chip
can take either grade in one floorplan.

.. list-table:: Clocks of the 156.25 MHz grade
   :header-rows: 1

   * - Clock
     - func_full and func_half
     - scan_shift
   * - pll_full, cdr_full
     - 6.4 ns
     - 40 ns
   * - pll_half, cdr_half
     - 12.8 ns
     - 40 ns
   * - hclk
     - 20 ns
     - 40 ns

The constraints take the word-clock period from one variable, set by the
grade's mode files, and the crossing bound and the rate-select bound follow
it. Margins, port budgets in ns, the insertion window, layers and IR drop are
those of the release.

Budgets at 6.4 ns
~~~~~~~~~~~~~~~~~

.. list-table:: Derived budgets, slow corner
   :header-rows: 1

   * - Path
     - At 7.142 ns
     - At 6.4 ns
   * - sample pin to R0, after 3.9 ns input delay, 0.2 ns uncertainty and
       0.35 ns setup
     - 2.69 ns
     - 1.95 ns
   * - packetizer pins to their registers, after 2.5 ns input delay
     - 4.09 ns
     - 3.35 ns
   * - R4 to decision and error pins, after 3.6 ns output delay
     - 3.34 ns
     - 2.60 ns
   * - core register to fe_tx_bits pins, after 3.6 ns
     - 3.34 ns
     - 2.60 ns
   * - core register to receive stream pins, after 3.2 ns
     - 3.74 ns
     - 3.00 ns
   * - SRAM read, 5.3 ns access with 5% derate, uncertainty and setup
     - 1.03 ns
     - 0.29 ns
   * - one receive cycle for the wander loop, after uncertainty and setup
     - 6.59 ns
     - 5.85 ns
   * - crossing bound, rate-select bound
     - 7.142 ns
     - 6.4 ns
   * - reset assertion at the domain's outputs (rst_core_n, rst_rx_n)
     - 7.142 ns
     - 6.4 ns
   * - shortest phase on either mux output while switching
     - 3.5 ns
     - 3.136 ns
   * - later reset arrival against the earlier (hresetn, rst_rx_n), see
       Resets in revision 3.0
     - 5.0 ns
     - 4.2 ns

The budgets are before the 5% OCV on cells and wires, which the timing checks
add. The bus ports keep their 9 ns budgets on the 20 ns hclk. The shortest
phase of 3.136 ns and the reset arrival limit of 4.2 ns are the grade's own
targets in place of 3.5 ns and 5.0 ns, measured by the project's own checks.
The 4.2 ns limit keeps the 2.14 ns that 5.0 ns left of a 7.142 ns cycle. The
rst_core_n limit of 12 ns is set by the 60 ns in the front end's rule below and
is kept.

The port budgets count from the mean clock arrival of the port registers, so
they are met by placing those registers beside their pins, as in revision
3.0, and hold only inside the insertion window. The shortest phase scales with
the period (3.5 ns times 6.4/7.142) and leaves 64 ps of duty-cycle loss at the
mux outputs, against the 9 ps that revision 3.0's roots lose.

Path map
~~~~~~~~

Revision 3.0's RTL was synthesized and placed unchanged at 6.4 ns with its own
flow, with scan flops, clock gates, 5% OCV and 0.2 ns uncertainty (run
g156-trial-1). Before timing repair, with ideal clocks, the failing endpoints
fall into five classes:

.. list-table:: Failing endpoints at placement before timing repair, func_full, slow
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack
     - Cells on the worst path
     - Worst path
   * - transmit frame engine
     - 87
     - -2.006 ns
     - 34
     - frame table pointer to the replay timer's expiry flag
   * - wander loop
     - 71
     - -1.176 ns
     - 35
     - estimate fraction through the step add to the offset registers
   * - FFE and LMS
     - 96
     - -1.008 ns
     - 26
     - LMS accumulator through the multipliers to R1
   * - resets
     - 12
     - -0.794 ns
     - 11
     - rst_rx_n pin to the cells that it clears at once
   * - SRAM access
     - 51
     - -0.461 ns
     - 22
     - write pointer to the SRAM address register; DOUT to the capture
       register

No endpoint of the slicers, the FIFO, the ports, the clocking or the other
units misses. On the FFE path half of the 6.85 ns goes on the fanout of one
coefficient bit, which drives 48 multiplier inputs over the eight lanes. After
the flow's timing repair, the clock tree and global routing, only the reset
pin bound (-0.093 ns) and one CRC-32 path (-0.078 ns) still miss, while core
insertion reaches 2.873 ns, outside the window.

Changes at the causes
~~~~~~~~~~~~~~~~~~~~~

Wander loop. The estimate's next value is one of nine, since the count of
positive error signs is 0 to 8. The grade computes all nine from the registers
in parallel with the compares::

   candidate(k) = w + (k - 4) * 2^(15 - wander_step),   k = 0 .. 8

together with each candidate's four offsets, and the count selects one. A held
estimate takes candidate 4, which is the present estimate with its offsets
rebuilt, exactly as revision 3.0 loads them. The loop becomes one compare, a
one-bit select, a count of eight signs and a nine-way select, and the shift
and the 26-bit add leave it. Every register of the loop keeps its width,
value and timing, so the decisions, errors and estimate are revision 3.0's in
every cycle.

FFE and LMS. The coefficients at the multipliers come from two copies of the
top eight bits of each accumulator, one for lanes 0 to 3 and one for lanes 4 to
7, placed with their lanes. Each copy is loaded with the accumulator's new top
bits at the same edge and under the same enable, and resets to the same value,
so it equals the accumulator's top bits in every cycle. A coefficient bit then
drives 24 multiplier inputs over half the lane row. The multipliers and adder
trees keep their stages.

Transmit frame engine. The cumulative acknowledgement is taken when its
distance is at most the highest sent index after the word choice. The grade
compares the distance with the present highest index and with the index of the
frame that the word choice may start, in parallel, and the start decision only
selects between the two results. The replay timer's clear and its expiry flag
then no longer wait for the word choice's compares.

Coefficient copies sit in ``rx_lms`` and are cleared by the receive reset
alone, like the accumulators, never by the equalizer's reset of the sample
hold. Synthesis keeps every register as written, so the copies are not merged
back into the accumulators, and the grade's checks count 96 copy registers in
the netlist at FFE_TAPS = 6.

The CRC-32 path that still misses after global routing (transmit word register
to the frame CRC register, 16 cells, -0.078 ns on the router's estimate) is left
to the flow's repair after routing, with the slack of each layout in its run
record.

Resets. Two bounds apply, and only the second scales with the period. The
flow bounds the path from each reset pin to its synchronizers and to the cells
that it clears at once to 1.5 ns after the mean clock arrival, and the path
from a synchronizer through its tree to 3.5 ns, as in revision 3.0. The
assertion at the domain's outputs is then checked on the routed layout against
one full-rate cycle, 6.4 ns. The trial misses the pin bound by 0.093 ns after
global routing, where revision 3.0's layout met it, so the grade's layout must
meet it by the same buffering.

Sample hold. The hold after a receive gate opens counts the same 40 edges as
revision 3.0, so it is shorter in time. On a change to full rate the 40th new
edge comes at least 12.8 + 39 x 6.4 = 262.4 ns after fe_rate_half changes at
its pin, which is 202.4 ns after M. The front end must therefore drive
fe_samples at the new rate from 175 ns after M at the grade, in place of 200
ns, which leaves 27.4 ns for the delay from the select to the pin and for clock
jitter. The other cases (a change to half rate, rst_core_n, an input that
restarts late) leave more.

Cycle for cycle. The units changed for timing are proven equal to revision
3.0's: the wander loop and the transmit frame engine register for register, the
equalizer with both copies fed from one bus, and the copies equal to their
accumulators' top bits in every cycle after a reset by induction. The mends
change the configuration crossing (``cfg_cdc``), the LMS enable at the top and
the word lock that the receive frame engine passes with the two words after an
empty descrambler history, and nothing else. Every other unit is revision 3.0's
text. The locked bench runs on the grade with its receive DSP model brought to
the adaptation rule of release 4.0.

Clock tree. The core tree is rebuilt for the grade's placement so that core
insertion stays at least 0.1 ns inside each end of the window. The cause of
revision 3.0's rise from 2.483 to 2.698 ns between its layouts 3 and 4 is given
in run clocktree-1.

Floorplan. The outline, pins, SRAM places and regions are revision 3.0's. No
class on the map is limited by the distance between regions once the
coefficient copies sit with their lanes, so nothing is moved.

Sign-off
--------

The level is ``ocotillo_xcvr``, with the modes func_full (the main mode),
func_half and scan_shift and the clocks pll_full, pll_half, cdr_full, cdr_half
and hclk. Setup holds at the slow corner (1.08 V, 125 C) and hold at the slow
and fast corners, with 200 ps setup and 50 ps hold uncertainty and 5% OCV.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
   * - core insertion delay, PLL pins through the mux
     - 2.0 to 2.7 ns
   * - receive insertion delay
     - at most 2.7 ns
   * - skew in each domain
     - at most 0.6 ns
   * - receive latency, sample port to decision port
     - at most 6 cycles
   * - line cycles per line word, worse direction
     - at most 4
   * - shortest high or low phase on either mux output while switching
     - at least 3.5 ns
   * - static IR drop on each rail
     - at most 2.5%

The saturated workload prints ``FIGURE line_cycles_per_word``, the cycles per
line word that carries a frame word, a control word or a marker, for the worse
direction over whole words, so any stall of the window shows as idles. It
also prints ``FIGURE rx_latency_cycles``, the worst symbol's latency from
sample port to decision port. Utilization, insertion delay, skew, scan shift,
the four-state reset check and the clock-switching result are measured by the
project's own scripts. The design is flat, so flat timing across a hierarchy
does not apply.
