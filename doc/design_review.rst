ocotillo-xcvr Design Review
===========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: normal traffic at both rates, resets,
errors and mode changes, and the timing, area and pin budgets. A second review
of the plan later added six cases. Each row gives the failing case, its
severity, the fix that the design now has, and the run that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - hresetn alone at half rate reset the bus rate register, switched both
       muxes to full rate with the link up, and reloaded reset values into the
       core and receive domains.
     - serious
     - The rate select is a held register in link_ctrl that changes only in the
       rate change sequence with the link down. hresetn resets the bus ends of
       the handshakes and no held configuration.
     - bench run half: hresetn alone in mid-traffic at half rate, with a bus
       access in the first cycle after it
   * - R2
     - rst_rx_n alone with write pointer 5 and read pointer 3 left the read
       side seeing 13 words in 8 entries, and 11 stale words reached the
       stream.
     - serious
     - Either reset clears both FIFO pointers, the far side through a
       synchronizer in its own clock. The FIFO reads empty until both sides
       are out of reset.
     - bench runs reset_rx, reset_core and reset_min: each reset alone while
       the FIFO holds words, at 80 ns and in each half cycle of a word's
       transfer
   * - R3
     - After a link drop with a lost ACK and frames 40 to 47 outstanding, INIT
       restarted numbering at 0 and frames 40 to 44 were delivered twice.
     - serious
     - Numbers restart only after a core reset. INIT carries the next
       expected number, taken as a cumulative ACK, and the rest is resent
       under its old numbers.
     - protocol message model counterexample, and bench run reset_rx: link
       drop and restart with every frame delivered once
   * - R4
     - A bit error turned a header length of 3 into 131, the receiver streamed
       across the following frames, and a payload word could pass as an ACK.
     - serious
     - Header and control words carry a type code and a CRC-8. A bad header
       is dropped and answered with a NACK, and the receiver then hunts for a
       boundary (see the second review, case 2).
     - bench run line_errors: bit errors in header, length, CRC, ACK and NACK
       words and a lost marker
   * - R5
     - The clock-mux enable changed 0.27 to 0.37 ns into a high phase, and
       the test mux, AND-OR and test mux took 78 to 108 ps of a 71 ps duty
       margin.
     - serious
     - Latch clock gates whose enable changes only in the low phase. The
       gated paths take the pins directly, and the gates are chosen for
       balanced rise and fall.
     - bench run rate_switch on the RTL, and the clock switch check on the
       routed netlist with slow-corner delays: shortest phase 3.511 ns
       (rx_clk low), and the link relocks and passes frames
   * - R6
     - 256-word frames one way and 1-word frames the other: ACKs came every
       1,052 cycles, an 8-frame window filled in 96, and the line carried a
       word every 44 cycles.
     - serious
     - A control slot after every marker, so an ACK waits at most 64 line
       words, and a 32-entry frame table over a 2,048-word buffer.
     - bench run workload: FIGURE line_cycles_per_word against 4
   * - R7
     - With registered pkt_ready, one word was taken after the buffer filled
       and was sent with a valid CRC over wrong data.
     - serious
     - pkt_ready falls while SKID words are still free, and a skid buffer
       holds the words in flight.
     - bench run window: pkt_valid held through a full frame table and a full
       buffer
   * - R8
     - A replay read a slot every fourth cycle while an ACK freed it, and the
       intake wrote the same slot.
     - serious
     - The read wins each SRAM port conflict, and space freed by an ACK stays
       reserved until the frame being sent from it ends.
     - the transmit pipeline model (its read-first and reserved-space
       variants give counterexamples), bench case tx_ack_mid_replay and bench
       run line_errors: NACK and timer replays while ACKs flow
   * - R9
     - The serial compare, select and compare of the wander loop took 6.8 ns
       of 7.142 with derate, setup and uncertainty, and failed with a 10-bit
       slicer input.
     - serious
     - Five compares in parallel and a one-bit select. The loop registers
       stay where the placer puts them, beside the FFE outputs, which gave
       a shorter loop than holding them between lanes 3 and 4.
     - runs placed-3 and signoff-1: the wander loop is the worst func_full
       path, 6.11 ns with 0.48 ns of slack at placement and 0.142 ns routed
       and extracted
   * - R10
     - A 320 um band, a gap and four SRAM rows with 60 um channels need
       1,095 um, so a synthesis under about 621,000 um2 left the top row
       outside the core.
     - serious
     - The SRAM block is anchored to the north edge, the band takes the
       rest, and the channels narrow toward 40 um for smaller cores.
     - flow check in CI on the placed design: macros inside the core with
       their keep-outs
   * - R11
     - A sample takes five cycles to the decision port, and a symbol decided
       with a precursor tap takes six.
     - minor
     - Stated as five cycles for the cursor and six at most, with the cursor
       at tap 1. No stage can be added.
     - bench run workload: FIGURE rx_latency_cycles against 6
   * - R12
     - A test mux on the pll_half root alone made the core tree 0.18 to
       0.29 ns later in func_half.
     - minor
     - The gated paths take both pins directly, and the root test muxes clock
       only the synchronizers.
     - sign-off run signoff-1 and the clock report: core insertion 2.534 ns
       in func_full and 2.492 ns in func_half, both within 2.0 to 2.7 ns
   * - R13
     - 5.3 ns clock to DOUT with 5% derate, 0.35 ns setup and 0.2 ns
       uncertainty leave about 0.95 ns, not 1.4 ns.
     - minor
     - DOUT is captured in the SRAM's channel and the select follows a cycle
       later. The margin is stated as 0.95 ns.
     - run placed-3: the SRAM read path has 0.63 ns of slack (5.42 ns clock
       to DOUT, 0.40 ns buffer, 0.46 ns setup)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Only end A takes rst_core_n and numbers 32 new frames from 0, while
       end B expects 20. B's INIT frees A's frames 0 to 19 unsent, and B's old
       frames can never be taken by A.
     - serious
     - After a core reset an end sets RESTART in its INITs until it sees
       RESTART_SEEN. The far end then expects 0, renumbers its unacknowledged
       frames from 0 and answers. The restarted end ignores acknowledgement
       numbers until the answer arrives.
     - protocol message model counterexample, and bench run restart: a core
       reset at either end with frames queued at both
   * - S2
     - After a header error the receiver checked every payload word, a
       payload word equal to ACK 45 freed frames that the far end never got,
       and the link stalled.
     - serious
     - While hunting, the receiver takes control words only from the control
       slot after a marker. The slot's aux byte gives the distance to the next
       boundary, where reception resumes.
     - protocol message model counterexample, and bench run line_errors: a
       broken header before payload words equal to valid control words
   * - S3
     - Switching the receive mux from half to full rate could open the
       cdr_full gate before the cdr_half gate closed, and a 0.3 ns offset
       between the clocks gave a 0.3 ns phase.
     - serious
     - Each input's request is qualified by the other input's synchronized
       enable being off, ahead of its own synchronizer, so one gate closes
       before the other opens.
     - clocking unit test and bench run rate_switch, and the clock switch
       check over a sweep of input phases on the routed netlist (no phase
       under 3.5 ns; 0.301 ns with the interlock taken out)
   * - S4
     - After rst_core_n alone at half rate, the block ran at full rate while
       the packetizer stayed at half, and one word was stored twice.
     - serious
     - The held rate select is brought out as pkt_rate_half, rx_rate_half and
       fe_rate_half. pkt_ready and rx_valid stay low from before any change,
       reset included, until RATE_SETTLE core cycles after it.
     - bench runs rate_switch and half: pkt_ready and rx_valid low around each
       change, and rst_core_n at half rate with the packetizer following its
       rate output
   * - S5
     - rst_core_n alone cleared only the core end of a toggle handshake, so
       the old rate request was repeated or a write during the reset was lost,
       depending on how many writes came before.
     - serious
     - Either domain's reset clears both ends, the far end through a
       synchronizer. A write during the reset completes, and the domain
       reloads the whole bank after release.
     - bench run reset_min: rst_core_n in each hclk cycle of a configuration
       transfer, which the reload must apply
   * - S6
     - A bus write in the first hclk cycle after hresetn was dropped while the
       slave was still in a synchronized reset.
     - serious
     - The slave is reset directly by hresetn, whose release is synchronous to
       hclk and timed with the 9 ns input budget.
     - bench run half: an access in the first hclk cycle after hresetn

Engineering change 1
--------------------

A request after release 1.0 added one crossing to the architecture. Its row
takes the same form as those above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Software learned that the packetizer handed over a frame longer than
       256 words only by polling the TX_TRUNCATED snapshot, which needs a
       capture request and misses no event but reports it late.
     - moderate
     - IRQ_STATUS and IRQ_ENABLE bit 4, set by each truncation. The event
       crosses from core_clk into hclk by a toggle handshake of its own, with
       one truncation held while another crosses, and both ends are cleared by
       rst_core_n and by hresetn as in the other handshakes. ID reads
       0x0C07_0101. Made as an engineering change on release 1.0's routed
       database (revision 1.1).
     - bench runs truncate_irq and truncate_reset, in the patched copy of the
       testbench

Compact derivative
------------------

Release 2.0 lays the function of revision 1.1 out again in a 1.6:1 outline for
62 % starting utilization. Its floorplan was reviewed in the same way before
any placement, with the area, channel and pin counts of the patched netlist
(480,756 um2 of cells and 395,908 um2 of SRAMs). Each row takes the same form
as those above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The release's arrangement at 62 %: four rows of two SRAMs hang from
       the north edge with a channel below each row and one more above the
       band. With 40 um channels the band is 281 um, and the floorplan script
       holds the core at the height that keeps 280 um, so the core grows to
       1,530.24 by 956.34 um (59.9 %) and the die to 1,501,478 um2, over the
       1,455,000 um2 limit.
     - serious
     - The rows face each other in pairs across a shared channel (the second
       and fourth rows are turned MX), and the second and third rows stand
       back to back 10 um apart. Two channels of 58 um then leave a 340 um
       band in a 1,504.32 by 941.22 um core.
     - run compact-0 (the release's script at 62 %), run compact-1
   * - D2
     - A shared channel carries the pins of four SRAMs instead of two, so the
       capture registers and input drivers of both rows crowd one strip and
       its mouths.
     - moderate
     - The channel is 58 um against 44 um in the release, and its cells
       reach the west strip and the east region through the column gap and
       the channel ends. Global routing is judged before detailed routing.
     - run compact-1: no edge over the real track capacity, 77 edges over
       the adjusted capacity of Metal2 and Metal4, router checker clean
   * - D3
     - The router spaced a Metal1 wire 0.2 um from the pin edge of a turned
       SRAM. The SRAM's own Metal1 at that edge is wider than 0.15 um, so the
       kit's rule M1.e wants 0.22 um, and sign-off's DRC found three markers.
       The router's checker passed, because it reads the SRAM's obstruction
       with the narrow-wire rule.
     - serious
     - A Metal1 obstruction 0.3 um wider than each SRAM keeps every wire off
       its edges.
     - runs compact-1 (3 markers) and compact-2
   * - D4
     - A spare flop with its clock tied low is an unclocked register, which
       the flow's own constraint check refused at global placement.
     - minor
     - The spare flops are listed by name and left out of that check only.
       Sign-off's constraint checks see them and pass.
     - run compact-2, the spare-cell check
   * - D5
     - The release's flow read 12 % less wire capacitance than sign-off at the
       slow corner and carried a setup margin for it. Its timer also gives an
       input or output delay set against a reference register no credit for
       the clock path that the two share, which read func_full hold 76 ps
       under sign-off on the derivative's first layout.
     - moderate
     - The derivative's extraction uses the technology LEF's via resistance,
       one nominal extraction scaled for each corner, and constraints read
       again once the wires are known. The routed layout is then timed one
       mode and corner a session, with OpenROAD's timer on that extraction.
     - runs correlation-1 and signoff-7: flow against sign-off for every
       mode and corner

Metal-only change 2
-------------------

Revision 2.1 adds IRQ_STATUS and IRQ_ENABLE bit 5 and ID 0x0C07_0201 on release
2.0's routed layout with its spare cells and new metal alone. The change was
worked through the routed database net by net before its stage was run, and
the cases below were found by that and by the stage's own runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ID bit 8 falls from 1 to 0, and the ID decode of release 2.0 is merged
       into the read gate of hrdata[8] (input C1 of _32512_). Left connected,
       it reads bit 8 as 1.
     - serious
     - C1 is moved to the tie-low cell of the nearest spare group, and the
       spare-cell check requires each input that a change ties to be driven
       by a tie cell alone.
     - the equivalence of the routed netlist with revision 2.1, the
       spare-cell check and its planted open input
   * - E2
     - Wires of other nets cross the pins of the chosen spares, so the router,
       told to keep every other wire, left four markers (run eco2-1).
     - moderate
     - A neighbour named in a marker, or passing within 1.5 um of a marker
       against a cell, is released for one more round, clock nets never. Five
       neighbours changed their wiring.
     - sign-off's frozen check (nets rerouted) and the router's checker
   * - E3
     - A net laid again beside an unchanged path adds coupling to it. The
       rst_rx_n path in scan_shift lost 14 ps, then 12 ps, against release
       2.0 at the slow corner, beyond the 10 ps that the change may cost.
     - moderate
     - Nets that only gain a pin keep their wires and get a branch, and nets
       laid whole get twice the spacing on Metal2 to Metal4.
     - the stage's slack check against release 2.0's corner timing
   * - E4
     - The three new flops are spare flops without a scan input, so their
       faults and those of the twelve gates in front of them are not reached by
       the chains.
     - minor
     - None in metal. They are listed off the chains, and the coverage that
       this costs is stated in the README.
     - the scan check, which shifts every chain and accepts only the listed
       flops off them

Gate-level runs with delays
---------------------------

Every release's bench was run on its routed netlist with the delays of the slow
and fast corners (runs gatesim-1 and signoff-9). The cases below were found by
those runs and by the trace of the failure after a second power-up. G1 and G7 are
faults of the bench; G3 to G6 are the errata E5 to E8 of the *ocotillo-xcvr
Integration Notes*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench judges outputs in reset at the first port point after the pin
       falls. Under delays the reset reaches pkt_ready after the sample
       (0.635 ns after the pins at the fast corner), and four of release 1.1's
       twelve runs fail at the slow corner.
     - serious (bench)
     - The specification bounds the reach to one cycle of the domain's
       full-rate clock, and ``tb_delays.patch`` judges outputs in reset from
       then on.
     - the reset reach check and its planted heavy reset net, and the
       gate-level check's planted bench with the bound set to zero
   * - G2
     - A reset at half rate switches both muxes while traffic runs: rst_core_n
       alone, rst_rx_n alone and all three.
     - moderate
     - None needed: no phase under 3.5 ns, and the link relocks and passes
       frames after each.
     - the clock switch check's half-rate reset run at three corners on
       releases 1.1, 2.0 and 2.1
   * - G3
     - A reset clears a mux enable inside its clock gate's setup window (E5).
     - moderate
     - Clear the enable only while its input is high; not made.
     - the gate-level check, as a known fault
   * - G4
     - rst_rx_n clears the FIFO's read registers under a running frame
       engine (E6).
     - moderate
     - Reset the engine's capturing registers with the read side; not made.
     - the gate-level check, as a known fault
   * - G5
     - A core reset at half rate takes half-rate samples on cdr_full (E7).
     - minor
     - Hold the sample registers until the front end follows; not made.
     - the gate-level check, as a known fault
   * - G6
     - hresetn in a transfer's capture cycle delivers the bus registers' reset
       values to the core or receive end (E8).
     - serious
     - Transfer registers that hresetn does not clear mid-transfer; needs a
       new revision.
     - the gate-level check, run 12 at the slow corner, which fails
   * - G7
     - After the far end restarted inside a frame, releases 1.0 and 1.1 at the
       fast corner streamed the frame to its length with whatever the line then
       carried and flagged its last word for the failed CRC-32. The bench took
       it for a frame cut short and wanted a closing word of data 0.
     - moderate (bench)
     - ``tb_delays.patch`` takes a flagged frame of a far-end frame's length
       that starts with that frame's first word as a CRC-32 failure at full
       length (*ocotillo-xcvr Interface*, receive stream rules 3 and 4).
     - the gate-level check, run 9 at the fast corner

Revision 3.0
------------

The plan of revision 3.0, which fixes errata E5 to E8, was reviewed by one
reviewer who had no part in it and read only the requirements and the changed
specification, interface and switching documents. The reviewer worked by hand
the cases of a reset at every phase of each clock gate's input at both rates,
each reset alone and all three at minimum length in each cycle of each transfer
between clocks, a core reset at half rate with the front end following
fe_rate_half, and hresetn in each cycle of a configuration transfer. Nothing
was simulated in the review. Each finding below was fixed in the plan before
the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - rst_rx_n alone with cdr_full running. The clock monitor's counter was
       held by the domain's reset pin, so a running input read as stopped and
       its synchronizer was cleared at a random phase, which is E5 again, and
       rx_clk stopped for the rest of the reset.
     - serious
     - The counter is cleared by hresetn alone and counts through the domain
       resets, and the monitors clear nothing until 80 ns after hresetn's
       release.
     - the reset-phase sweep, the clock switch check's half-rate reset run
   * - H2
     - Power-up or a random start state. No reset sets the mux enables, so
       both gates of a mux could be open together until the interlock
       settles.
     - serious
     - A power-up sequence is a stated requirement: pll_half, cdr_full and
       cdr_half stay low until 200 ns after hresetn's release, with pll_full
       and hclk running, and the monitors then clear the held inputs'
       synchronizers.
     - the four-state check's power-up case of revision 3.0
   * - H3
     - rst_core_n at half rate near a pll_half edge at the pll_half
       synchronizer, and at full rate near a pll_full edge at the monitor's
       view of the core reset.
     - none
     - Both registers are first stages: the gate-level check compares sets of
       clock ports, and core_clk's set {pll_full, pll_half} differs from the
       pin roots'. The first stage can go metastable and the second resolves
       it.
     - the gate-level check's first-stage query
   * - H4
     - rst_core_n in the hclk cycle in which a CRC-32 or truncation event is
       taken into IRQ_STATUS. The bus end was still cleared at once, so the
       bit's register could take a changing input.
     - serious
     - Each end of the event handshakes stays on its own domain's reset and
       the toggle crosses through first stages. An event taken less than eight
       hclk cycles before rst_core_n may or may not set its bit (*ocotillo-xcvr
       Interface*). Revision 3.0's bench takes that window where the released
       benches drop the event.
     - the bench's truncation reset runs on revision 3.0
   * - H5
     - rst_core_n or a rate change at half rate with cdr_half stopped. When
       cdr_half runs again its still open gate passes edges to the sample
       registers while the front end already sends at full rate.
     - serious
     - The front end's rule counts from the later of 60 ns after fe_rate_half
       changes and the old clock's fourth rising edge, and the sample hold
       lasts 40 receive edges.
     - the E7 erratum test
   * - H6
     - hresetn with the core or receive clock stopped. The far end misses the
       reset and could apply the bus registers' reset values when its clock
       runs again.
     - serious
     - hresetn clears a ready flag for each domain, and the bus starts no
       transfer to a domain until the domain's view has shown the flag. The
       FIFO's write side keeps its reset flag until the read side has seen it.
     - the E8 erratum test
   * - H7
     - Scan shift through the registers that drive the equalizer hold and the
       snapshot clear. A shifted 1 would reset registers of the chains.
     - serious
     - Both are forced off while test_mode is 1, and the monitor counters are
       clocked behind the pin-root test muxes.
     - the scan shift check
   * - H8
     - The margins of the E6, E7 and E8 fixes rest on reset arrival
       differences measured on other layouts.
     - moderate
     - Each is a limit with its corners in the specification (*ocotillo-xcvr
       Specification*, Resets in revision 3.0).
     - the reset reach check on revision 3.0's layout
   * - H9
     - A transfer can start to a domain in the first three hclk cycles after
       its reset is asserted, against the promise that no transfer starts then.
     - moderate
     - The window is written into the interface document.
     - the bench's reset runs
   * - H10
     - The window in which a snapshot is zeroed by the sending domain's reset
       was not given against the pin.
     - moderate
     - A table gives it against the answer's hclk edge.
     - the bench's snapshot reads across resets
   * - H11
     - Words that pass in the first core cycles after rst_rx_n were promised
       dropped but can be streamed.
     - moderate
     - Words passed in the first three core cycles may be streamed or
       dropped, and the error word closes the frame after them.
     - the E6 erratum test
   * - H12
     - Two texts disagreed on hresetn just after a configuration capture.
     - minor
     - One rule: the old bank before the capture edge, old or new within one
       cycle after it, new later, never reset values and never a mix.
     - the E8 erratum test
   * - H13
     - The sample hold's count was ambiguous by one edge.
     - minor
     - Edge 1 is the first edge through the new gate or the first after the
       receive reset synchronizer releases; the first sample used is at edge
       41.
     - the E7 erratum test
   * - H14
     - rst_core_n asserted after an odd number of configuration transfers,
       when the request's synchronizer and the acknowledge both hold 1. The
       reset-phase sweep on the routed netlist of layout run rev3-layout-3
       found it: the two registers clear at different times, so the core
       capture gate's enable pulses while its latch is open (a setup check at
       the gate in 30 of 6,144 episodes, up to 76 ps short). The receive
       capture gate has the same structure.
     - serious
     - The gate's enable comes from a second synchronizer of the request and a
       register after it, which no reset clears. The handshake takes the
       request through a third register, so that the acknowledge never leaves
       before the capture. The receive domain is changed the same way.
     - the reset-phase sweep on revision 3.0

156.25 MHz grade
----------------

The plan of release 4.0 was reviewed by one reviewer who had no part in it and
read only the requirements and the changed specification and DSP documents.
The reviewer worked by hand the wander loop at its limits of estimate, step and
count, an LMS update of each sign at the coefficient limits, a sample from the
port to the decision port, a rate change and each reset through every changed
pipeline with the sample hold, and each port budget at 6.4 ns against the
insertion window. The wander candidates, the LMS copies at saturation, the
latency and the port budgets held. Nothing was simulated in the review. Each
finding below was fixed in the plan before the RTL was committed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The plan kept the 3.5 ns phase target in one table and gave 3.136 ns in
       another, and a 6.4 ns clock has 3.2 ns phases.
     - serious
     - The grade's own target is 3.136 ns (3.5 ns times 6.4/7.142), stated
       once in the grade's section; the release's 3.5 ns stays for 1.0 to
       3.0.
     - the grade's clock switch and phase checks
   * - K2
     - The reset pin bound misses after global routing, and the plan said both
       that it scales and that it does not.
     - serious
     - The pin and tree bounds (1.5 and 3.5 ns from the mean arrival) are
       kept and must be met by the layout; only the assertion at the outputs
       scales to 6.4 ns.
     - the layout's run records and the reset reach check
   * - K3
     - A CRC-32 path misses by 0.078 ns after global routing with no change
       named.
     - serious
     - Named, and left to the repair after routing with its slack recorded.
     - the layout's run records and sign-off's timing
   * - K4
     - The sample hold's 40 edges end 202.4 ns after M at 6.4 ns, 2.4 ns past
       the front end's 200 ns.
     - serious
     - At the grade the front end must drive the new rate from 175 ns after M
       (Interface and Integration Notes), which leaves 27.4 ns.
     - the erratum tests at the grade's periods
   * - K5
     - Copies on the equalizer's hold reset would be cleared by a rate change
       while the accumulators keep their taps, and the port tables showed one
       bus.
     - minor
     - The copies are in rx_lms on the receive reset alone; the port tables
       give both buses.
     - the proof of the copies and the DSP bench
   * - K6
     - Synthesis could merge the copies with the accumulators' top bits.
     - minor
     - Registers are kept as written, and 96 copies are counted in the
       netlist.
     - the grade's equality check on the netlist
   * - K7
     - The 5.0 ns reset arrival limits leave about 0.25 ns at 6.4 ns.
     - minor
     - 4.2 ns at the grade, which keeps the 2.14 ns margin of revision 3.0.
     - the grade's reset reach check
   * - K8
     - The budget table left out the packetizer and transmit bits and did not
       say that it excludes OCV.
     - minor
     - Rows added and the basis stated.
     - sign-off's port budgets
   * - K9
     - Nothing showed that the grade matches revision 3.0 cycle for cycle in
       the transmit frame engine.
     - minor
     - The changed units are proven equal to revision 3.0's, register for
       register, and the copies by induction.
     - the grade's equality check
