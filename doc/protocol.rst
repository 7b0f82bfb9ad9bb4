Line Protocol
=============

Each direction of the link carries one 32-bit line word every four core
cycles. Words are grouped in blocks of 64. Word 0 of a block is the alignment
marker and word 1 is the control slot, which always holds a control word. The
other 62 words carry frames and, between frames, control words. A frame is a
header, 1 to 256 payload words and a CRC-32 word, and stays in the sender's
buffer until the far end acknowledges it with a cumulative sequence number.
Lost and damaged frames are sent again go-back-N, after a NACK or when the
replay timer runs out.

Line words
----------

Line word bit 0 is sent first. Byte 0 (bits 7:0) goes out in the first of the
word's four cycles, bit 0 of each byte first on fe_tx_bits[0].

Headers and control words share one format.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - type
   * - 23:16
     - seq
   * - 15:8
     - aux
   * - 7:0
     - CRC-8 over bits 31:8

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - seq
     - aux
   * - HDR
     - 8'hA5
     - sequence number of the frame
     - payload length minus 1 (0 to 255)
   * - IDLE
     - 8'h96
     - next expected sequence number
     - boundary distance in a control slot, else 0
   * - ACK
     - 8'hC3
     - next expected sequence number
     - boundary distance in a control slot, else 0
   * - NACK
     - 8'h5A
     - next expected sequence number, where sending restarts
     - boundary distance in a control slot, else 0
   * - INIT
     - 8'h69
     - next expected sequence number
     - flags, see `Link start`_

A word is a valid header or control word when its CRC-8 matches and its type
is one of the five codes. Every other word at a place where a header or
control word is expected is an error.

The alignment marker is 32'h4B1E_D2A7. It is sent unscrambled and does not
advance the scrambler.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Polynomial
     - Initial value
     - Covers
   * - CRC-8
     - x^8 + x^2 + x + 1 (8'h07)
     - 8'h00
     - bits 31:8 of the same word
   * - CRC-32
     - 32'h04C1_1DB7
     - 32'hFFFF_FFFF
     - the header word and every payload word of the frame

Both CRCs shift MSB first, without reflection and without a final XOR. The
CRC-32 takes the header and payload words whole, bit 31 first, and the frame's
last word is the register value after the last payload word. Control slots
inside a frame are not part of it.

Scrambler and precoder
----------------------

Every line word except the marker passes the self-synchronizing scrambler
s(n) = d(n) xor s(n-39) xor s(n-58) in transmit order, one bit at a time. Its
state is the last 58 scrambled bits and resets to zero. The receiver's
descrambler d(n) = s(n) xor s(n-39) xor s(n-58) takes its history from the
received bits, so it is correct 58 bits after any start. It restarts empty at
every word lock, and the first two words after a lock can be wrong. The
receiver is hunting after any lock and does not read the control slot among
them (see `Errors and hunting`_).

The precoder b(n) = a(n) xor b(n-2) runs over every line bit, markers
included, from a reset state of 0. fe_tx_bits[i] is b(8k+i).

Frames and sequence numbers
---------------------------

Sequence numbers are 8 bits. The window is 32 frames, the size of the frame
table, so every number in use lies within 32 of the oldest unacknowledged one,
which keeps old and new numbers apart with 256 values. Frames are numbered in
the order in which the packetizer delivered them. Each frame keeps its number
across replays and link restarts. Numbers start again at 0 only after a core
reset at either end (see `Restart after a core reset`_).

The header and CRC-32 word are made again at every sending, so only payload is
stored. A frame longer than 256 words is cut at 256 and the rest of it is
dropped, and TX_TRUNCATED counts it.

Control slot and boundary distance
----------------------------------

The slot after each marker holds a control word even inside a frame, so an ACK
or NACK waits at most 64 line words. Its aux byte gives the boundary distance,
the number of line words after the slot up to the next header or
between-frame control word:

* 0 when the word after the slot is such a word,
* the number of frame words still to come (payload left plus the CRC word) when
  that number is at most 61,
* 8'hFF otherwise, because no frame boundary falls in the rest of the block.

An INIT is placed in a slot only between frames and so implies distance 0.

Transmitter
-----------

The transmitter answers every word request of the transmit line. In the slot
it sends, in this order of priority, INIT when the link is down and no frame is
in progress, NACK when one is owed, ACK when one is owed, else IDLE, each with
the boundary distance. Between frames it sends INIT while the link is down,
then an owed NACK, then an owed ACK, then the next frame's header, else IDLE.
An owed NACK also clears an owed ACK, since both carry the same number.

A frame that has started is always finished, also when the link goes down
during it, and its slots then carry IDLE with the boundary distance. Only a
core reset cuts a frame on the line, and the far end sees that as lost lock or
as errors. A frame in progress at a rate change goes on at the new rate after
the switch, and its control slots give its boundary distance. The far end,
which has lost lock, hunts and skips the rest of the frame by that distance.

Acknowledgements
~~~~~~~~~~~~~~~~

IDLE, ACK, NACK and INIT (without RESTART) all carry the receiver's next
expected number and all act as a cumulative acknowledgement. A number n frees
the frames before n when (n - oldest) mod 256 lies between 1 and the number of
frames sent at least once. Any other number is old or foreign and is ignored.
A freed frame is removed from the table at once, but its buffer space stays
reserved until the line has finished sending it, so that a replay in progress
never reads words that the intake has written over.

A NACK acknowledges as above and then asks for a replay from its number.
The replay starts after the frame in progress ends.

Replay timer
~~~~~~~~~~~~

While the link is up and frames have been sent and are not acknowledged, the
timer counts requested line words (markers are not counted). It restarts at
every acknowledgement that frees a frame and at every expiry. When it reaches
REPLAY_TIMEOUT (default 512 words) sending restarts from the oldest
unacknowledged frame after the frame in progress. The timer covers a lost NACK
and a lost last ACK.

Receiver
--------

The receiver starts hunting. While in step with the frames it reads a header
or control word at every frame boundary, counts payload words by the header's
length and checks the CRC-32 word. Slots are control words wherever they fall
and are not counted as frame words. A slot whose CRC-8 fails, or whose type is
unknown, is ignored and is not an error, since its place is known from the
marker.

.. list-table::
   :header-rows: 1

   * - Header (link up)
     - Action
   * - seq equals the expected number
     - The frame is streamed on rx_* as it arrives. A good CRC-32 advances the
       expected number and asks for an ACK. A bad one flags the last word with
       rx_error.
   * - seq 128 to 255 ahead (a duplicate)
     - Not streamed. A good CRC-32 asks for an ACK.
   * - seq 1 to 127 ahead (a frame was lost)
     - Not streamed. Asks for a NACK.

Frames whose header arrives while the link is down are counted through and
not streamed. Such a frame asks for a NACK only when the link has come up
before its CRC-32 word. When the link goes down during a streamed frame, the
frame is closed at once with the error word described below and the rest of it
is ignored.

Errors and hunting
~~~~~~~~~~~~~~~~~~

An error is a header or control word at a frame boundary that fails its CRC-8
or has an unknown type, a CRC-32 mismatch, or lost word lock. After an error
the receiver asks for a NACK and hunts. A NACK is sent at most once in an
error episode, which ends when the expected number advances or the link comes
up. A lost NACK is covered by the far end's replay timer.

While hunting, the receiver reads only control slots. It does not read the slot
after the marker that gives word lock, whose line word meets an empty
descrambler history. Releases before 4.0 read that slot (erratum E13 in
*ocotillo-xcvr Integration Notes*). A valid slot is taken as a control word.
Its boundary distance of 0 (or an INIT) resumes frame reception at the next
word, a distance d skips d words first, and 8'hFF keeps hunting until the next
slot. No word outside a slot is ever read as a header or control word while
hunting, because payload is unrestricted and can equal a valid ACK. A frame cut
by lost lock is closed on rx_* with one extra word with rx_valid, rx_last and
rx_error set and data 0.

Link start
----------

An end's link is down after reset, while link_enable is 0, while it has no
word lock, and during a rate change. While down it sends INIT between frames
and in every slot outside a frame, streams nothing and asks for no ACK or
NACK. Frames stay in its buffer.

.. list-table:: INIT aux bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - RESTART
     - the sender has had a core reset and its restart is not yet answered
   * - 1
     - RESTART_SEEN
     - the sender has taken a RESTART since its link went down
   * - 2
     - SEEN
     - the sender has received an INIT since its link went down. The INIT
       that takes an up link down counts as received, so the end's next INITs
       carry SEEN.
   * - 7:3
     -
     - always 0

An end whose link is down brings it up, provided link_enable is 1, it has word
lock and no restart of its own is pending, when either of these arrives:

* an INIT with SEEN and without RESTART,
* a header, IDLE, ACK or NACK, once it has received an INIT since its link went
  down.

An INIT's number is taken as a cumulative acknowledgement, so frames that the
far end delivered while an ACK was lost are not sent again. At link up, sending
restarts from the oldest unacknowledged frame under its old number.

An end whose link is up takes it down when an INIT arrives with SEEN clear or
with RESTART set, because the far end has started a new exchange. An INIT with
SEEN set comes from a far end that is still finishing the exchange, and is only
taken as an acknowledgement. The far end comes up on the next IDLE, ACK or
header.

Restart after a core reset
--------------------------

A core reset empties the buffer and the frame table and sets both sequence
numbers to 0, so the far end must forget the old numbering too. After
rst_core_n an end sets RESTART in its INITs until it takes an INIT with
RESTART_SEEN, and ignores every acknowledgement number until then.

An end that receives an INIT with RESTART takes its link down, sets its
expected number to 0, renumbers its unacknowledged frames from 0 in their
order, and sets RESTART_SEEN in its INITs until its link comes up. The INIT's
own number is not taken as an acknowledgement.

A restarted end ignores RESTART_SEEN for a guard time after its reset, during
which it sends 128 line words. An INIT with RESTART_SEEN that the far end sent
while answering an earlier RESTART can still be on the line after a second
reset, and taking it would complete the new restart before the far end has
forgotten the old numbers. The guard holds while the round trip, from the
reset end's transmit pins to the far end's frame engine and back to the reset
end's frame engine, is shorter than 128 line words (3.7 us at full rate, and
3.3 us in the 156.25 MHz grade).

Frames in the reset end's buffer are lost. Frames that the reset end had
streamed but not yet acknowledged are sent again by the far end and are
streamed a second time.

Rate change
-----------

A rate change starts when rate_half_request differs from the held select. Link
control takes the link down and holds pkt_ready low, and the receive stream
streams nothing while the link is down. At the next
line word boundary the held select changes, and pkt_rate_half, rx_rate_half and
fe_rate_half change with it. When both clock muxes report the new input, link
control waits RATE_SETTLE (64) core cycles, opens pkt_ready and rx_valid again
and restarts the link with INIT. The same 64-cycle wait follows the end of a
core reset. The far end loses lock during the change and its link goes down.

Protocol models
---------------

The message and frame engine rules above were model-checked in Murphi before
the frame engines were written. ``make model`` runs both models with Rumur
(generated C compiled with -O2 -mcx16, 8 threads) outside CI, and
``make -C model/murphi faults`` runs nine variants of the models, each with one
rule removed, that must each end in their counterexample.

messages.m
~~~~~~~~~~

Two ends run the same rules, word by word. Each direction is a line of one
word in flight plus time markers, and at every step a word can arrive intact
or damaged, and either end can lose word lock (dropping the words in flight),
or take one core reset (after which the far end sees a gap). The control slot
can fall at any word. Frames have one payload word, the window is 2 frames and
sequence numbers run modulo 5, the smallest that keeps old and new numbers
apart for that window. One end offers 2 frames and the other sends control
words only. A word that an end cannot expect in its state is an error.

The model checks that every frame is streamed in order and exactly once (up to
the repeats and losses that a core reset allows), that a frame is freed only
after the far end has streamed it, that no acknowledgement names a frame never
sent, that the boundary distance agrees with the receiver's own count, that no
INIT takes a link down twice after one fault, and that from every state all
frames can still be delivered and freed.

pipeline.m
~~~~~~~~~~

One transmit frame engine, cycle by cycle, at the timing of tx_frame_engine:
input registers, skid buffer, claimed-frame count and pkt_ready, frame table,
circular buffer in two banks with read-first arbitration, registered release
point, reads returning four cycles after issue with a prefetch buffer that the
select register bypasses when empty, word requests every fourth cycle with
control slots, ACKs of any frame sent, and replays from the timer or a NACK.
Each buffer word carries its owning frame. The model checks that no write
lands on a word of an unacknowledged frame or of the frame on the line, that
every payload read finds its own frame's word, that no intake word is lost,
repeated or dropped at a full skid buffer, that the line never runs out of
payload, and that from every state the engine can drain.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - messages
     - window 2, 2 frames, 1 word in flight
     - 7,255,215
     - 147 s
   * - pipeline
     - 6 words, 2 entries, frames up to 3 words, no progress check
     - 12,210,912
     - 133 s
   * - pipeline_progress
     - 4 words, 2 entries, frames up to 2 words
     - 1,039,104
     - 234 s

.. list-table:: Counterexamples found while the rules were settled
   :header-rows: 1

   * - Variant
     - Counterexample
     - Rule that fixed it
   * - numbering restarts at every INIT
     - a lost ACK before a link drop makes the far end stream delivered frames
       again under new numbers
     - numbers kept across link starts, INIT's number taken as an ACK
   * - no RESTART flag
     - an ACK sent before a core reset frees the reset end's new, unsent
       frames
     - RESTART and renumbering
   * - acknowledgements taken while restarting
     - the far end's old number frees the reset end's new frames
     - numbers ignored until RESTART_SEEN
   * - no guard after reset
     - a RESTART_SEEN from the previous restart completes a second restart
       early, and an old ACK then frees unsent frames
     - guard of 128 line words
   * - plain INIT exchange
     - INITs still on the line take the far end down again without a fault
     - SEEN flag, and an INIT with SEEN leaves an up link up
   * - hunting word by word
     - a payload word equal to an ACK frees frames the far end never received
     - hunting by control slots and boundary distance
   * - intake write before the replay read
     - read and write meet in one SRAM
     - read first, intake word waits in the skid buffer
   * - space released at the ACK
     - the intake overwrites the frame being replayed
     - release point held by the frame on the line
   * - pkt_ready from free space alone
     - words already in flight overflow the skid buffer
     - pkt_ready counts the skid buffer, input register and pkt_ready itself

Each counterexample is a testbench case in tests/cases/ (link_*.txt and
tx_*.txt).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Frames in both directions at once. The message model with one frame back
  ran past 110 million states without finishing the progress check, so the
  return direction carries control words only, apart from the variant with
  word-by-word hunting, which needs one frame back.
* Undetected errors. A damaged word always fails its CRC-8 or the frame's
  CRC-32, and garbage after a far-end reset or during lost lock is modelled as
  a gap or as lost words, not as words that pass a check.
* Time. The replay timer may expire at any step, the guard after reset is
  modelled as ending when every word sent before the far end saw the reset has
  arrived, and word lock returns at once.
* link_enable, which is modelled as lost word lock, since both take the link
  down and an end that is disabled only differs in sending INIT without SEEN.
* Rate changes, which act on the line as lost word lock at both ends.
* The receive stream's timing and the closing error word, which are covered by
  the receive frame engine's unit test.
* Exact widths. Sequence numbers modulo 5 and a window of 2 exercise wrap-around
  and window limits, and the buffer, table and frame sizes are scaled down. The
  progress check of the pipeline runs at a smaller size than its safety check.
