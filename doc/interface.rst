ocotillo-xcvr Interface
=======================

The block has four synchronous data interfaces and a register bus. The
packetizer, the receive stream and the front end's transmit bits are on the
core clock, the front end's samples and decisions on the receive clock, and the
registers on the bus clock. Every input is captured by a flop at its pin and
every output is driven by a flop, except clocks, resets, test_mode, scan_en and
the scan ports. The clocks, the muxes that make the core and receive clocks,
and the resets are described in *ocotillo-xcvr Specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Description
   * - pll_full
     - in
     - 1
     -
     -
     - core mux input, 7.142 ns (6.4 ns in the 156.25 MHz grade); scan shift
       clock in test mode
   * - pll_half
     - in
     - 1
     -
     -
     - core mux input, 14.284 ns (12.8 ns in the grade), rises with every other
       pll_full rise
   * - cdr_full, cdr_half
     - in
     - 1
     -
     -
     - receive mux inputs, asynchronous to the PLL and to each other
   * - hclk
     - in
     - 1
     -
     -
     - bus clock, 20 ns
   * - rst_core_n
     - in
     - 1
     - async
     -
     - core domain reset, active low
   * - rst_rx_n
     - in
     - 1
     - async
     -
     - receive domain reset, active low
   * - hresetn
     - in
     - 1
     - hclk
     -
     - bus reset, active low, asserted asynchronously and released
       synchronously to hclk
   * - test_mode, scan_en
     - in
     - 1
     - static
     -
     - test controls, 0 in the functional modes
   * - scan_in
     - in
     - 8
     - test
     -
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - test
     - 0
     - scan chain outputs, 0 while scan_en is 0
   * - pkt_data
     - in
     - 32
     - core
     -
     - packetizer word
   * - pkt_valid
     - in
     - 1
     - core
     -
     - a word is offered
   * - pkt_last
     - in
     - 1
     - core
     -
     - the word is the last of its frame
   * - pkt_ready
     - out
     - 1
     - core
     - 0
     - the block takes the word
   * - pkt_rate_half
     - out
     - 1
     - core
     - 0
     - held rate select for the packetizer, 1 for half rate
   * - rx_data
     - out
     - 32
     - core
     - 0
     - receive stream word
   * - rx_valid
     - out
     - 1
     - core
     - 0
     - a word is delivered (no ready)
   * - rx_last
     - out
     - 1
     - core
     - 0
     - the word is the last of its frame
   * - rx_error
     - out
     - 1
     - core
     - 0
     - the frame ending with this word is bad
   * - rx_rate_half
     - out
     - 1
     - core
     - 0
     - held rate select for the stream consumer
   * - fe_tx_bits
     - out
     - 8
     - core
     - 0
     - precoded line bits, bit 0 first in time
   * - fe_rate_half
     - out
     - 1
     - core
     - 0
     - held rate select for the front end
   * - fe_samples
     - in
     - 48
     - rx
     -
     - ADC samples, lane i in bits 6i+5 to 6i
   * - fe_decisions
     - out
     - 16
     - rx
     - 0
     - decisions, lane i in bits 2i+1 to 2i
   * - fe_errors
     - out
     - 8
     - rx
     - 0
     - error signs, lane i in bit i
   * - hsel, hwrite, hready
     - in
     - 1
     - hclk
     -
     - AHB-Lite
   * - haddr
     - in
     - 12
     - hclk
     -
     - byte address, word aligned
   * - htrans
     - in
     - 2
     - hclk
     -
     - AHB-Lite
   * - hsize
     - in
     - 3
     - hclk
     -
     - every access acts as 32-bit
   * - hwdata
     - in
     - 32
     - hclk
     -
     - write data
   * - hrdata
     - out
     - 32
     - hclk
     - 0
     - read data
   * - hreadyout
     - out
     - 1
     - hclk
     - 1
     - transfer done
   * - hresp
     - out
     - 1
     - hclk
     - 0
     - always 0 (OKAY)
   * - irq
     - out
     - 1
     - hclk
     - 0
     - interrupt, level, active high

The "In reset" column gives each output while the reset of its domain is
asserted: rst_core_n for the core outputs, rst_rx_n for the receive outputs and
hresetn for the bus outputs. rx_data carries no meaning while rx_valid is low.

Timing budgets
--------------

Each budget is the part of the cycle used outside the block, counted from the
mean clock arrival at the block's port registers. The minimum input and output
delays are 0 ns, so the block holds its inputs and the neighbour its own with
no outside delay. The inside column is what is left for the block at the slow
corner after the 200 ps setup uncertainty. In the 156.25 MHz grade it is
0.742 ns less at full rate and 1.484 ns less at half rate for the core and
receive clocks; the bus and scan rows stay as they are.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside
     - Inside, full rate
     - Inside, half rate
   * - packetizer
     - pkt_data, pkt_valid, pkt_last in
     - core
     - 2.5 ns
     - 4.442 ns
     - 11.584 ns
   * - packetizer
     - pkt_ready, pkt_rate_half out
     - core
     - 2.5 ns
     - 4.442 ns
     - 11.584 ns
   * - receive stream
     - rx_data, rx_valid, rx_last, rx_error, rx_rate_half out
     - core
     - 3.2 ns
     - 3.742 ns
     - 10.884 ns
   * - front end transmit
     - fe_tx_bits out
     - core
     - 3.6 ns
     - 3.342 ns
     - 10.484 ns
   * - front end samples
     - fe_samples in
     - rx
     - 3.9 ns
     - 3.042 ns
     - 10.184 ns
   * - front end decisions
     - fe_decisions, fe_errors out
     - rx
     - 3.6 ns
     - 3.342 ns
     - 10.484 ns
   * - bus
     - h* in and out, irq, hresetn
     - hclk
     - 9.0 ns
     - 10.8 ns
     - 10.8 ns
   * - scan (scan_shift)
     - scan_in, scan_out
     - pll_full at 40 ns
     - 16.0 ns
     - 23.8 ns
     - 23.8 ns

In func_half the core ports are timed against pll_half and the receive ports
against cdr_half, the clock at the boundary in that mode. The budgets hold only
while the neighbour's registers are clocked at the same mean arrival as the
block's port registers, which lies 2.0 to 2.7 ns after the PLL pins for the
core ports and at most 2.7 ns after the CDR pins for the receive ports.

Packetizer
----------

The packetizer hands over frames of 1 to 256 words on pkt_data, the last word
of each marked by pkt_last. Words of a frame are sent in order and the frames
in the order given.

1. A word is transferred at every rising edge of the core clock at which
   pkt_valid and pkt_ready are both high at the pins. pkt_data and pkt_last
   are taken with it.
2. pkt_valid may rise and fall in any cycle, and pkt_data and pkt_last may
   change while pkt_valid is low or pkt_ready is low. The block takes nothing
   in a cycle without a transfer.
3. A frame is the run of transferred words from the first transfer after a core
   reset, or after a word with pkt_last, up to and including the next word with
   pkt_last.
4. pkt_ready may fall in any cycle, mid-frame included. Every word transferred
   while it was high is kept, because the intake holds the words in flight in a
   skid buffer.
5. pkt_ready is low while rst_core_n is asserted and for RATE_SETTLE (64) core
   cycles after the core domain leaves reset. It is also low from at least one
   cycle before the rate outputs change until RATE_SETTLE cycles of the new
   core clock after the core mux has switched.
6. pkt_ready is low while fewer than SKID (4) words of the buffer are free.
   Space freed by an ACK counts as free only once the frame that is being sent
   from it has left the line.
7. pkt_ready is low while 32 frames are held and no frame is open. Because
   pkt_ready is registered, the first word of a 33rd frame can still be taken
   in the cycle after the 32nd frame's last word. That word waits in the skid
   buffer, with pkt_ready low, until an acknowledgement frees an entry, and
   never reaches the line early. A frame that has taken its entry can wait
   mid-frame for buffer space only.
8. The block holds at most 2,048 words and 32 frames that the far end has not
   acknowledged. pkt_ready rises again when an acknowledgement frees space or
   an entry.
9. Words of a frame after the 256th are transferred and dropped, up to and
   including the word with pkt_last. The frame is sent with its first 256 words
   and counted in TX_TRUNCATED.
10. A frame that is open when rst_core_n is asserted is discarded with the
    rest of the buffer. The first word transferred after the reset starts a new
    frame, so the packetizer must abandon its open frame when the block's core
    is reset.

The link state does not close the port. While the link is down, frames are
taken until the buffer or the table is full and wait there for the link.

Receive stream
--------------

The stream carries the payload words of frames from the far end, in order. A
frame's header and CRC words are not streamed.

1. rx_valid is high for one core cycle for each word, and the consumer must
   take the word in that cycle. There is no ready.
2. rx_last is high with the last word of a frame. rx_error is high only
   together with rx_last.
3. Frames are streamed cut-through, as their words arrive and before their
   CRC-32 has been checked. When the CRC-32 fails, the last word carries
   rx_error = 1, and the consumer must discard the frame. The far end sends it
   again and it is streamed again.
4. A frame cut short (word lock lost, rst_rx_n, the link taken down, or a rate
   change) is closed by one extra word with rx_valid, rx_last and rx_error high
   and rx_data = 0. A frame cut before any of its payload words has been
   received puts nothing on the stream, not even the error word.
5. A frame whose header check fails, a frame behind the expected sequence
   number (a duplicate) and a frame ahead of it are not streamed at all.
6. Every frame that the far end's packetizer hands over appears once on the
   stream without rx_error. The one exception follows a core reset at this
   end, after which frames delivered shortly before the reset can appear a
   second time (see the resets in *ocotillo-xcvr Specification*). Releases
   before 4.0 can also stop delivering after a word lock (erratum E13).
7. Words arrive on average once every four core cycles. Words held in the
   receive FIFO can come in consecutive cycles, so the consumer must accept one
   in every cycle.
8. While rst_core_n is asserted rx_valid is low, and a frame open at the
   reset is not closed. The consumer must drop it.
9. For a rate change the open frame is closed first. rx_valid is then low
   from at least one cycle before the rate outputs change until RATE_SETTLE
   cycles of the new core clock after the core mux has switched.

Front end
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Format
   * - fe_tx_bits[7:0]
     - eight precoded bits per core cycle, bit 0 first in time
   * - fe_samples[47:0]
     - lane i in bits 6i+5 to 6i, signed two's complement, lane 0 first in
       time
   * - fe_decisions[15:0]
     - lane i in bits 2i+1 to 2i: 2'b01 is +1, 2'b00 is 0, 2'b11 is -1
       (2'b10 is never sent)
   * - fe_errors[7:0]
     - lane i is 1 when the slicer input is above the decided level, else 0

Sample lane i of receive cycle k is symbol 8k+i. Lane i of fe_decisions and
fe_errors carries the symbol one before it in time:

* in cycle k+5, lanes 1 to 7 carry symbols 8k to 8k+6 (lanes 0 to 6 of the
  samples of cycle k),
* in cycle k+6, lane 0 carries symbol 8k+7 (lane 7 of the samples of cycle k).

The latency from sample port to decision port is thus five cycles, and six for
the last symbol of each cycle. Samples are taken at every receive clock edge
without a valid. While rst_rx_n is asserted fe_decisions and fe_errors are 0,
and in the first six receive cycles after release they carry no meaning. The
decision arithmetic is given in *Receive DSP*.

In revision 3.0 the block takes nothing from fe_samples at the first 40
receive clock edges after each switch of the receive mux and after the receive
domain leaves reset. Edge 1 is the first edge through the newly opened gate, or
the first after the receive reset synchronizer releases, and the first sample
used is the one at edge 41. fe_decisions and fe_errors carry no meaning up to
edge 46.

While rst_core_n is asserted fe_tx_bits is 0. After release the transmit line
starts with an alignment marker.

Rate outputs
------------

pkt_rate_half, rx_rate_half and fe_rate_half are the held rate select, each
from its own flop beside its pins, and 1 means half rate. They are 0 while
rst_core_n is asserted and change otherwise only in the rate change sequence,
with the link down. The packetizer and the stream consumer must clock their
port registers from pll_half while their output is 1 and from pll_full while it
is 0. The front end must send and sample at the rate given by fe_rate_half.

pkt_rate_half and rx_rate_half are timed with the other ports of their
interfaces. fe_rate_half has no port budget. It reaches its pin within
7.142 ns of the clock edge that sets it, without a hold check, and the front
end must take it as an asynchronous level through a synchronizer of its own.

A neighbour must have switched within RATE_SETTLE core cycles of the new clock
after its rate output changes, at least 64 x 7.142 = 457 ns, and
64 x 6.4 = 410 ns in the 156.25 MHz grade. The block keeps pkt_ready and
rx_valid low over that time, so no word crosses either port while the two
sides may run at different rates. After a core reset the neighbours get
the reset itself plus the same 64 cycles. If the recovered clock that the
receive mux is leaving has stopped, the rate change waits until that clock runs
again, with pkt_ready and rx_valid low and the rate outputs already at the new
rate.

In revision 3.0 the front end's samples follow a tighter rule, because the
block takes them without a valid. Let M be the later of 60 ns after fe_rate_half
changes at its pin and the fourth rising edge of the recovered clock of the old
rate (cdr_half when leaving half rate, cdr_full when leaving full rate) after
that change. The front end must drive fe_samples at the old rate until M, and
at the new rate from 200 ns after M. This holds for a rate change and for the
change to 0 at rst_core_n. The first bound lets the receive mux close its old
input before the samples change timing, also when that input was stopped and
runs again, and the second ends before the block takes samples again
(*ocotillo-xcvr Specification*, Receive mux switch in revision 3.0). The
front end's sampling of fe_tx_bits, and pkt_rate_half and rx_rate_half, keep
the rule above.

.. list-table:: fe_samples after fe_rate_half changes, revision 3.0
   :header-rows: 1

   * - Time
     - fe_samples
   * - before M
     - driven at the old rate
   * - from M to 200 ns after M
     - change to the new rate at a moment of the front end's choice
   * - from 200 ns after M
     - driven at the new rate

The 156.25 MHz grade (release 4.0) counts the same edges at 6.4 ns, so its
front end must drive fe_samples at the new rate from 175 ns after M, with M
defined as above.

Bus
---

The bus port is an AHB-Lite slave on hclk with a 4 KB address space.

* A transfer starts when hsel, hready and htrans[1] are high (NONSEQ or SEQ).
  IDLE and BUSY transfers are ignored.
* haddr[1:0] is ignored, and every access acts as a 32-bit access whatever
  hsize is.
* hresp is always 0. Every transfer completes with zero wait states, except a
  configuration write during a transfer of the configuration bank (see below).
* An address that is not in the map reads 0 and ignores writes. Read-only
  registers ignore writes. Bits not listed read 0 and ignore writes.
* A read that follows a write to the same register returns the written value.
* hresetn resets the slave directly, so an access in the first hclk cycle
  after hresetn is released is taken.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x0C07_0300
     - block code and revision (0x0C07_0400 in the 156.25 MHz grade, release
       4.0, 0x0C07_0201 in revision 2.1, 0x0C07_0101 in revision 1.1,
       0x0C07_0100 in revision 1.0)
   * - 0x004
     - CTRL
     - RW, configuration
     - 0x0000_000C
     - link enable, rate request, loop enables
   * - 0x008
     - STATUS
     - RO
     - live
     - link and rate status
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - interrupt events
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - interrupt enables
   * - 0x014
     - LMS_CFG
     - RW, configuration
     - 0x0000_0508
     - LMS and wander steps
   * - 0x018
     - SLICER_CFG
     - RW, configuration
     - 0x0058_00B0
     - target level and threshold
   * - 0x01C
     - REPLAY_TIMEOUT
     - RW, configuration
     - 0x0000_0200
     - replay timer
   * - 0x020
     - SNAPSHOT
     - W, read busy
     - 0x0000_0000
     - capture counters and coefficients
   * - 0x024
     - TX_FRAMES
     - RO, snapshot
     - 0x0000_0000
     - frames taken from the packetizer. A frame is counted when its last
       word, or its 256th, enters the replay buffer, so a frame that waits in
       the skid buffer for a table entry is not yet counted.
   * - 0x028
     - RX_FRAMES
     - RO, snapshot
     - 0x0000_0000
     - frames delivered good
   * - 0x02C
     - RX_ERRORS
     - RO, snapshot
     - 0x0000_0000
     - receive errors: a word at a frame boundary that fails its CRC-8 or
       type, a CRC-32 mismatch, and a frame whose header was taken when word
       lock is lost. A loss of word lock between frames is not counted.
   * - 0x030
     - REPLAYS
     - RO, snapshot
     - 0x0000_0000
     - replays: each NACK that the block takes while its link is up or that
       brings the link up, and each expiry of the replay timer. A NACK that
       names no frame sent is counted too, and the resending from the oldest
       frame at link up is not.
   * - 0x034
     - WANDER
     - RO, snapshot
     - 0x0000_0000
     - wander estimate
   * - 0x038
     - TX_TRUNCATED
     - RO, snapshot
     - 0x0000_0000
     - frames cut at 256 words
   * - 0x040 to 0x058
     - COEFF0 to COEFF6
     - RO, snapshot
     - 0x0000_0000
     - FFE coefficients

.. list-table:: CTRL (0x004)
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 0
     - link_enable
     - 0
     - 1 lets link control start the link once word lock is found
   * - 1
     - rate_half_request
     - 0
     - requested rate, 1 for half rate
   * - 2
     - lms_enable
     - 1
     - 1 adapts the FFE coefficients
   * - 3
     - wander_enable
     - 1
     - 1 runs the wander loop, 0 holds the estimate

.. list-table:: STATUS (0x008)
   :header-rows: 1

   * - Bit
     - Field
     - Description
   * - 0
     - link_up
     - the link is up and frames flow
   * - 1
     - word_lock
     - the aligner holds word lock
   * - 2
     - rate_half
     - the held rate select
   * - 3
     - rate_change_busy
     - a rate change sequence is running
   * - 4
     - hunting
     - the receiver is searching for a frame boundary after an error
   * - 5
     - tx_buffer_empty
     - no frame is held in the replay buffer

Every STATUS bit comes from a core-domain register, and bit 1 is the core's
synchronized copy of the aligner's word lock. Each bit passes its own
synchronizer into hclk, so bits read together can come from core cycles up to
two hclk cycles apart. The synchronizers are reset by hresetn, and STATUS reads
0 for the first two hclk cycles after its release. rst_core_n clears the core
registers, so STATUS reads 0 while rst_core_n is asserted, from at most three
hclk cycles after the pin falls, tx_buffer_empty and word_lock included.

.. list-table:: IRQ_STATUS (0x00C) and IRQ_ENABLE (0x010)
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - link_up rose
   * - 1
     - link_up fell
   * - 2
     - a receive error, one of the events counted in RX_ERRORS
   * - 3
     - a rate change sequence ended
   * - 4
     - a frame cut at 256 words (the events counted in TX_TRUNCATED), from
       revision 1.1; the bit reads 0 and ignores writes in revision 1.0
   * - 5
     - word_lock fell (STATUS bit 1 went from 1 to 0), from revision 2.1; the
       bit reads 0 and ignores writes in revisions 1.0 and 1.1

.. list-table:: LMS_CFG (0x014)
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 3:0
     - lms_step
     - 8
     - LMS step as a right shift
   * - 11:8
     - wander_step
     - 5
     - wander step as a right shift

.. list-table:: SLICER_CFG (0x018)
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Description
   * - 9:0
     - level
     - 176
     - target level A, in FFE output units
   * - 25:16
     - threshold
     - 88
     - decision threshold T, in FFE output units

.. list-table:: Other registers
   :header-rows: 1

   * - Register
     - Bits
     - Description
   * - REPLAY_TIMEOUT
     - 15:0
     - line words without acknowledgement progress before a replay from the
       oldest unacknowledged frame, reset 512. A value of 0 acts as 1.
   * - SNAPSHOT
     - 0
     - reads 1 while a capture is requested or in flight; a write of any
       value requests one
   * - TX_FRAMES, RX_FRAMES, RX_ERRORS, REPLAYS, TX_TRUNCATED
     - 31:0
     - counters that wrap, cleared by rst_core_n only
   * - WANDER
     - 31:0
     - wander estimate (26 bits), signed and sign-extended
   * - COEFF0 to COEFF6
     - 31:0
     - accumulator of tap k (22 bits, 1.0 = 2^20), signed and
       sign-extended; taps at or beyond FFE_TAPS read 0

The meaning of the step shifts, the units of A, T and the wander estimate, and
the coefficient format are given in *Receive DSP*. The counters
count in the core domain, the coefficients and the wander estimate live in the
receive domain.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

CTRL, LMS_CFG, SLICER_CFG and REPLAY_TIMEOUT form the configuration bank. The
bus registers hold it in hclk, and the core and receive domains each hold their
own copy, loaded by a toggle handshake.

1. A configuration write updates the bus copy at the end of its data phase and
   starts a transfer of the bank to each domain that is out of reset.
2. Each domain loads its part of the bank in one of its own cycles and uses it
   from the next cycle. The core takes link_enable, rate_half_request and
   REPLAY_TIMEOUT, and the receive domain takes lms_enable, wander_enable,
   LMS_CFG and SLICER_CFG. A running domain never sees a mix of old and new
   values.
3. The write that starts a transfer completes with zero wait states. No
   transfer starts while a configuration write is in its data phase, so a
   configuration write whose address phase falls in the data phase of another
   configuration write also completes with zero wait states. The one transfer
   that starts after the last of these data phases carries the bank of them
   all, and no domain ever uses the earlier write's bank alone. A
   configuration write that comes once a transfer has started (for example
   one idle bus cycle after such a write) is held with hreadyout low until the
   transfer completes, then completes and starts the next transfer. A
   transfer takes at most 8 hclk cycles: one to start, up to three core or
   receive cycles at half rate for the request (43 ns), one to load (14 ns),
   up to three hclk cycles for the answer (60 ns) and one to end the wait
   (20 ns), 157 ns in all.
4. No transfer is started to a domain in reset (rst_core_n or rst_rx_n, or its
   end of the handshake still held after hresetn), so a write never waits for
   one. A domain leaving rst_core_n or rst_rx_n is sent the whole bank once
   both ends of its handshake are out of reset, so a write made during the
   reset is applied then.
5. After hresetn alone the bus copy reads its reset values, while the core and
   receive copies keep the values that they hold, and nothing is sent. The next
   configuration write sends the whole bank, so software must rewrite every
   configuration register after hresetn, CTRL first with its running
   link_enable and rate, because CTRL's reset value would take the link down.
6. Reads of the configuration registers return the bus copy and never wait.

In revision 3.0 a domain takes the bank in one of its cycles as before and
applies it three of its own cycles later, at most 43 ns at half rate. The
write's completion and the 157 ns bound of item 3 are unchanged. hresetn in
any cycle of a transfer leaves each domain with its old bank or the new one,
never with the bus registers' reset values and never with a mix. Revision 3.0
also changes items 4 and 5 as follows:

* In the first three hclk cycles after rst_core_n or rst_rx_n falls, a
  transfer can still start to that domain. A configuration write can then wait
  up to four hclk cycles, until the bus drops the transfer, and the domain gets
  the whole bank when it leaves reset.
* After hresetn the bus starts no transfer to the core or the receive domain
  until that domain has answered the reset, about four hclk cycles after
  hresetn's release while its clock runs. A write in that time completes at
  once and its transfer follows.
* A transfer to a domain whose clock stops is held until the clock runs again.
  Until then a further configuration write waits with hreadyout low, as in
  earlier revisions, and SNAPSHOT reads 1.

In release 4.0 item 4 also holds for a core or receive reset that ends while
hresetn is asserted. Each domain marks its copy from its reset until it applies
a bank, and the bus sends the whole bank once it sees the mark after hresetn's
release, with the bus registers' reset values unless a write came first. In
revision 3.0 such a domain keeps its reset values until the next configuration
write (erratum E11 in *ocotillo-xcvr Integration Notes*).

link_ctrl compares the rate_half_request of the core copy with the held rate
select, and a difference starts a rate change. A request that changes during a
rate change is served by a second change after the first ends. After a core
reset at half rate, the reload therefore takes the block back to half rate if
the bus copy still asks for it.

A change of LMS_CFG or SLICER_CFG takes effect at once. New levels can cause
line errors while frames flow, which replay recovers, so these registers should
be changed with link_enable at 0.

Snapshots
~~~~~~~~~

1. A write to SNAPSHOT requests a capture in the core and receive domains.
   SNAPSHOT reads 1 from that write until both domains have answered, which
   takes at most 8 hclk cycles while both are out of reset.
2. Each domain captures all its values in one of its own cycles. The core and
   receive values come from different instants.
3. Each domain's group of snapshot registers changes in the one hclk cycle in
   which its answer arrives: TX_FRAMES, RX_FRAMES, RX_ERRORS, REPLAYS and
   TX_TRUNCATED for the core, WANDER and COEFF0 to COEFF6 for the receive
   domain. A read before that cycle returns the previous capture. A reset of
   the core or receive domain alone, with no capture requested, leaves both
   groups as they are.
4. A write to SNAPSHOT while a capture is in flight requests one more capture,
   which starts in the hclk cycle after the first has ended. SNAPSHOT reads 1
   until the second capture has ended, and the groups then hold values taken
   after the second write. Further writes in that time add nothing. Releases
   before 4.0 drop such a write (erratum E12).
5. A request to a domain in reset is answered without waiting for the reset
   to end. That domain's group of snapshot registers then reads 0, and a
   capture in flight when the domain enters reset also ends with zeros.
6. hresetn clears the bus copies to 0 and drops a capture in flight.

In revision 3.0 a group's outcome depends on when the sending domain's reset
falls against the hclk edge at which the group's answer arrives:

.. list-table:: Snapshot group and the sending domain's reset, revision 3.0
   :header-rows: 1

   * - Reset pin falls
     - The group
   * - more than three hclk cycles before the answer's edge
     - reads 0, as rule 5 gives
   * - up to three hclk cycles before the answer's edge, or at it
     - reads 0 from at most three hclk cycles after the answer's edge, and any
       value before that, an unknown level included in a simulation with
       delays
   * - less than 40 ns after the answer's edge
     - keeps the captured values or reads 0 from at most three hclk cycles
       after the answer's edge
   * - 40 ns or more after the answer's edge
     - keeps the captured values

SNAPSHOT reads 0 from the answer's edge in every case.

Interrupt
~~~~~~~~~

Each IRQ_STATUS bit is set by its event and cleared by writing 1 to it. irq is
the OR of IRQ_STATUS AND IRQ_ENABLE, driven from a flop that changes at the
same hclk edge as the bits that set it, and at the end of a write to
IRQ_ENABLE that changes it. Bits 0, 1 and 3 are set on edges of the
synchronized link_up and rate_change_busy. Those synchronizers restart from 0
at hresetn, so edges in the first three hclk cycles after hresetn is released
set no bit. Every error counted in RX_ERRORS reaches bit 2, also when errors
come faster than they can cross into hclk.

Bit 4 is set by every frame that the transmit frame engine cuts at 256 words,
the same events that TX_TRUNCATED counts. The event is taken one core cycle
after the frame's 256th word enters the replay buffer and crosses into hclk by
a toggle handshake, like the header and CRC-32 errors. While the buffer has
room, bit 4 is set within eight hclk cycles of the transfer of the 256th word
at the packetizer port, and irq rises at the same edge if IRQ_ENABLE bit 4 is
set. A frame of exactly 256 words with pkt_last on its last word is not cut
and sets no bit. A truncation that arrives while the previous one is still
crossing is held in the core domain and crosses after it, so none is lost. One
truncation can be held. At the specified hclk, truncations are at least 256
core cycles apart and none has to wait. Both ends of the handshake are cleared
by rst_core_n and by hresetn:

* A truncation still crossing when rst_core_n alone is asserted sets bit 4 only
  if it had reached hclk before the assertion. Bits already set stay set,
  because rst_core_n does not reset IRQ_STATUS. TX_TRUNCATED is cleared to 0.
* A truncation still crossing when hresetn alone is asserted is dropped, and
  IRQ_STATUS and IRQ_ENABLE read 0 after the reset. TX_TRUNCATED keeps its
  count.
* The core end of the handshake is released through a synchronizer in
  core_clk. A truncation whose 256th word is transferred at the packetizer port
  more than three core cycles before hresetn is released therefore sets no bit.
  One transferred within three core cycles of the release, on either side, may
  set it, and one transferred later always does. TX_TRUNCATED counts every
  one.
* No truncation can occur in the first cycles after rst_core_n ends, since
  pkt_ready is low for RATE_SETTLE core cycles and a frame must then take 257
  words.
* rst_rx_n has no effect on bit 4.

Revision 3.0 keeps these rules except at rst_core_n, where an event still
crossing is no longer dropped at once. Each end of the event handshakes is on
its own domain's reset, and the bus drops an event that reaches it while its
view of the core reset shows the core down (*ocotillo-xcvr Specification*,
Resets in revision 3.0). A truncation whose 256th word is transferred at the
packetizer port less than eight hclk cycles before rst_core_n falls may or may
not set bit 4, and one transferred earlier sets it, since bit 4 is set within
eight hclk cycles. A header or CRC-32 error that the core takes less than eight
hclk cycles before rst_core_n falls may or may not set bit 2. irq follows the
bits at every hclk edge. The rules at hresetn and after its release are those
above.

Release 4.0 keeps the rules of revision 3.0 and applies the rule at hresetn's
release to bit 2 as well. The core end takes no header, CRC-32 or truncation
event, and drops one that it holds, while its view of hresetn, a synchronizer
in core_clk, shows the bus in reset. A header or CRC-32 error that the core
takes while hresetn is asserted, more than three core cycles before its
release, therefore sets no bit, as a truncation does. In revision 3.0 such an
event sets its bit after the release when the core end's toggle was left at 1
by an odd count of earlier events (erratum E10).

Bit 5 is set when word lock is lost. It is taken from STATUS bit 1 as that bit's
synchronizer gives it in hclk, and follows the same rules as bits 0, 1 and 3.
The bit is set one hclk edge after the synchronizer's output falls, which is the
edge at which a STATUS read would first capture bit 1 as 0. Every loss sets it,
whether four missing markers, rst_rx_n, rst_core_n or a rate change took the
lock away. rst_core_n sets it by clearing the core's copy of the lock, even at
full rate, where the aligner itself keeps its lock through a core reset. A
link disable alone does not, since the aligner keeps its lock while the far end
sends markers. The synchronizer restarts from 0 at hresetn, so a loss that it
never showed as a 1 sets no bit, and the earliest fall that it can show sets the
bit at the fourth hclk edge after hresetn is released. A fall that meets a write
of 1 to bit 5 in the same hclk cycle wins, and the bit stays set. irq rises at
the same edge as bit 5 if IRQ_ENABLE bit 5 is set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - packetizer word against a full buffer or a full frame table
     - Words transferred before pkt_ready fell are kept in the skid buffer.
       pkt_ready stays low until an ACK frees space and the frame that is being
       sent from that space has ended, or until an ACK frees a table entry.
   * - intake write and replay read in one SRAM in one cycle
     - The read wins and the intake word waits one cycle in the skid buffer.
       Nothing is seen at the ports.
   * - NACK during a replay
     - The NACK's number acknowledges every frame before it. The frame in
       progress on the line ends, and sending restarts from the NACK's number.
   * - ACK and NACK owed in one word time
     - The near end sends the NACK, which carries the same cumulative number
       as the ACK would.
   * - ACK progress and replay timer expiry in one cycle
     - The ACK is taken first, and its progress restarts the timer, so no
       replay starts in that cycle.
   * - bus write to a configuration register that a running domain reads
     - The domain loads the whole bank in one of its cycles, so it uses either
       the old or the new bank, never a mix.
   * - configuration write during a transfer
     - The write waits with hreadyout low until the transfer completes, then
       starts the next transfer. A configuration write whose address phase
       falls in the data phase of another configuration write meets no
       transfer, because none starts in that phase. It completes with zero
       wait states, and the one transfer that follows carries both writes.
   * - configuration write during a destination reset
     - No transfer goes to the domain in reset. The write waits only for a
       transfer in flight to the other domain, and the domain gets the whole
       bank when it leaves reset.
   * - hresetn during a configuration transfer
     - The transfer is dropped or completes. Each domain holds either its old
       or the new bank, never a mix, and the order is free. In revision 3.0 a
       domain also never takes the bus registers' reset values, whatever the
       cycle of the transfer in which hresetn is asserted.
   * - configuration write in the first three hclk cycles after rst_core_n or
       rst_rx_n falls, revision 3.0
     - The write completes at once. Its transfer can start to the domain in
       reset, and a second configuration write then waits up to four hclk
       cycles. The domain gets the whole bank when it leaves reset.
   * - snapshot register read during a capture
     - The read returns the previous capture.
   * - SNAPSHOT write during a capture
     - One more capture follows the one in flight.
   * - interrupt event and a write of 1 to its bit in one hclk cycle
     - The event wins and the bit stays set.
   * - truncation reaching hclk and a write of 1 to IRQ_STATUS bit 4 in one
       hclk cycle
     - The truncation wins and bit 4 stays set. A write of 1 in any later
       cycle clears it.
   * - truncation still crossing at rst_core_n alone
     - Bit 4 is set only if the truncation had reached hclk. TX_TRUNCATED is
       cleared, and bits already set stay set.
   * - truncation still crossing at hresetn alone
     - The truncation is dropped, and IRQ_STATUS reads 0 after the reset.
       TX_TRUNCATED keeps its count.
   * - truncation in the first cycle after hresetn ends
     - Bit 4 may or may not be set for a frame whose 256th word is transferred
       within three core cycles of the release, and is set for one transferred
       later. An access in the first hclk cycle is taken, and IRQ_STATUS reads
       0.
   * - truncation in the first cycle after rst_core_n ends
     - Cannot occur. pkt_ready is low for RATE_SETTLE core cycles after the
       release, and an access in the first hclk cycle is taken as at any
       other time.
   * - STATUS read while a status bit changes
     - Either value may be read. The order is free.
   * - rate request changed during a rate change
     - The change in progress completes, then a second change follows if the
       request differs from the held select.
   * - rst_core_n in mid-frame, packetizer port
     - The open frame and the buffer are discarded. The next transfer starts a
       new frame after pkt_ready rises.
   * - rst_core_n in mid-frame, line
     - fe_tx_bits is 0 from the reset. The far end loses lock and closes the
       frame on its stream with an error word.
   * - rst_core_n in mid-frame, receive stream
     - rx_valid is low from the reset and the frame is not closed.
   * - rst_rx_n in mid-frame
     - The receive FIFO is emptied and word lock is lost. The core closes the
       open frame on the stream with an error word, and the far end resends it
       under its own number. In revision 3.0 a word that the FIFO passes in the
       first three core cycles after rst_rx_n falls may be streamed or
       dropped, and a word still held after that is dropped. The error word
       closes the frame after any word streamed.
   * - hresetn in mid-frame
     - No effect on any frame.
   * - rst_core_n and rst_rx_n together
     - Each does what it does alone. The FIFO reads empty until both are out of
       reset, and the link restarts with INIT carrying RESTART.

Resets at the ports in revision 3.0
-----------------------------------

Each output shows its reset value no later than one cycle of its domain's
full-rate clock after its reset pin falls, as in earlier revisions. The table
gives what each reset alone does at every port in revision 3.0.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - rst_core_n
     - rst_rx_n
     - hresetn
   * - pkt_ready
     - 0 in reset and for RATE_SETTLE core cycles after release
     - unchanged
     - unchanged
   * - rx_data, rx_valid, rx_last, rx_error
     - 0 in reset; an open frame is not closed
     - words passed in the first three core cycles may be streamed, later
       ones are dropped, and the open frame is closed by one error word
     - unchanged
   * - pkt_rate_half, rx_rate_half, fe_rate_half
     - 0 in reset, then as the reload sets the rate
     - unchanged
     - unchanged
   * - fe_tx_bits
     - 0 in reset, an alignment marker first after release
     - unchanged
     - unchanged
   * - fe_samples
     - at half rate, not used at the first 40 receive edges after the receive
       mux opens cdr_full
     - not used at the first 40 receive edges after release
     - used
   * - fe_decisions, fe_errors
     - at half rate, no meaning up to edge 46 after the receive mux opens
       cdr_full
     - 0 in reset, no meaning up to edge 46 after release
     - unchanged
   * - hrdata, hreadyout, hresp
     - accesses are taken in every cycle; a transfer can start to the core in
       the first three hclk cycles, and a configuration write can then wait
       up to four
     - as for rst_core_n, for the receive domain
     - reset values in reset; an access in the first hclk cycle after release
       is taken
   * - irq
     - follows IRQ_STATUS; an event taken less than eight hclk cycles before
       the reset may be dropped
     - unchanged
     - 0 in reset
