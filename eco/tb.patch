diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -93,9 +93,9 @@
       "+test=reset_rx +seed=7",
       "+test=reset_min +seed=8",
       "+test=restart +seed=9",
-      "+test=registers +seed=10",
+      "+test=registers,truncate_irq +seed=10",
       "+test=cases +seed=11",
-      "+test=reset_min +seed=12"
+      "+test=reset_min,truncate_reset +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -124,7 +124,9 @@
 ``BENCH FAIL`` and a reason at the first fault. ``+seed=N`` seeds the random
 choices, and ``+verbose`` prints every frame, acknowledgement and delivery. A
 watchdog ends every run after 600 us of simulated time, and the cases run after
-1.5 ms.
+1.5 ms. A list such as ``+test=registers,truncate_irq`` runs its tests one after
+another in one simulation, each from its own power-up, and the watchdog adds up
+their limits.
 
 .. list-table::
    :header-rows: 1
@@ -210,6 +212,80 @@
        registers read the same after rst_rx_n alone and after rst_core_n
        alone
 
+Truncation interrupt
+--------------------
+
+Revision 1.1 of the block (ID 0x0C07_0101) sets IRQ_STATUS bit 4 for every
+frame that the transmit frame engine cuts at 256 words. The packetizer driver
+records the core clock edge that takes the 256th word of every longer frame.
+With IRQ_ENABLE bit 4 alone set, irq rises at the hclk edge that sets bit 4, so
+the bench times each setting from irq and counts the settings, clearing the bit
+after each one. While the buffer has room the setting must come within eight
+hclk cycles (160 ns) of that clock edge.
+
+The two runs of bit 4 follow a run of revision 1.0 in the same simulation,
+because the sign-off command takes at most twelve runs. The bench entries are
+``+test=registers,truncate_irq +seed=10`` and ``+test=reset_min,truncate_reset
++seed=12``. In ``registers`` IRQ_ENABLE now reads 0x1F after a write of all
+ones, and every run expects the new ID.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - What it checks
+   * - truncate_irq
+     - IRQ_ENABLE reads back bit 4; a frame of exactly 256 words and frames
+       of 1 to 256 words set no bit, a 257-word frame sets bit 4 and irq
+       within eight hclk cycles at full and at half rate; with its enable
+       clear irq stays low until the enable is written; a write of 0, of 1 to
+       bits 0 to 3 or to unlisted bits leaves bit 4, and a write of 1 to bit 4
+       leaves bits 0 to 3 set by a rate change and a CRC error; 16 writes of 1
+       aimed at the edge that sets bit 4 and at one edge either side, where
+       the truncation must win in its own cycle and the write in any later
+       one; 10 frames of 257 to 400 words and 16 of 252 to 260 words back to
+       back, with the settings of bit 4, the frames cut and the change of
+       TX_TRUNCATED equal; two 257-word frames back to back with hclk slowed
+       to a 2 us period, so that the second truncation comes while the first
+       is still crossing and must be held, with both counted
+   * - truncate_reset
+     - resets of 80 ns in mid-traffic, placed from 180 ns before the 256th
+       word of a 300-word frame to 180 ns after it: hresetn alone 21 times,
+       rst_rx_n alone 12 times and rst_core_n alone 13 times; the access in
+       the first hclk cycle after each reset is in turn an ID read, an
+       IRQ_STATUS read and an IRQ_ENABLE write; hresetn with no truncation
+       sets no bit, the link stays up and TX_TRUNCATED counts every cut frame;
+       TX_TRUNCATED reads 0 after each rst_core_n
+
+The outcome of a reset near a truncation is checked as follows. Where the
+interface allows either outcome, the bench takes either and prints how often
+each came.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Reset
+     - 256th word transferred
+     - Bit 4 afterwards
+   * - hresetn
+     - before the assertion
+     - 0, and IRQ_STATUS and IRQ_ENABLE read 0 after the reset
+   * - hresetn
+     - 3 core cycles or more after the release
+     - 1
+   * - hresetn
+     - between these
+     - either
+   * - rst_core_n
+     - irq rose before the assertion
+     - 1, and it stays set
+   * - rst_core_n
+     - irq had not risen at the assertion
+     - 0, also 1 us later
+   * - rst_rx_n
+     - any time
+     - 1, with irq within eight hclk cycles as without the reset
+
 Running
 -------
 
@@ -279,3 +355,26 @@
    * - frames delivered out and in
      - none
      - 151 and 92, no repeats
+
+On revision 1.1, every run passed in the sign-off command's bench on the RTL
+with the engineering change, in 13.4 s together. With this testbench, the
+coverage and mutants checks gave the figures below, and the control mutant
+left is the one described above.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Revision 1.1
+     - Result
+   * - lines, branches
+     - 99.7%, 98.5%
+   * - mutants over all modules, in control logic
+     - 30 of 30, 19 of 20
+   * - latency of bit 4 from the 256th word, full and half rate
+     - 82.0 ns and 72.4 ns in ``truncate_irq``
+   * - timed writes of 1 to bit 4
+     - 6 in the cycle that sets it, 5 before, 5 after
+   * - hresetn where either outcome is allowed
+     - bit 4 clear 4 times, set once
+   * - rst_core_n near a truncation
+     - bit 4 clear 6 times, set 7 times
diff -ruN a/tb/ocotillo_tb.sv b/tb/ocotillo_tb.sv
--- a/tb/ocotillo_tb.sv
+++ b/tb/ocotillo_tb.sv
@@ -1031,7 +1031,7 @@
 
     // read-write registers, unlisted bits read 0
     ahb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF);
+    ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F);
     ahb.write(REG_IRQ_ENABLE, 32'h5);
     ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5);
     ahb.write(REG_LMS_CFG, 32'hFFFF_FFFF);
@@ -1408,15 +1408,533 @@
     case_tx_ready_in_flight();
   endtask
 
-  // run selection
+  // frames cut at 256 words, IRQ_STATUS and IRQ_ENABLE bit 4
 
+  localparam real BUS_PERIOD_NS = 20.0;
+  localparam real CORE_PERIOD_NS = 7.142;
+  localparam int CUT_IRQ_CYCLES = 8;
+  localparam logic [31:0] TRUNCATED = 32'h1 << IRQ_TRUNCATED;
+
+  // irq rises and falls at the hclk edge that sets or clears an enabled bit
+  int irq_rises = 0;
+  realtime irq_rose_at = 0.0;
+  realtime irq_fell_at = 0.0;
+  realtime last_bus_edge = 0.0;
+  realtime cut_latency = 0.0;
+  realtime setting_times[$];
+  int bus_reset_outcomes[2] = '{0, 0};
+  int core_reset_outcomes[2] = '{0, 0};
+
+  always @(posedge irq) begin
+    irq_rises++;
+    irq_rose_at = $realtime;
+  end
+
+  always @(negedge irq) irq_fell_at = $realtime;
+
+  always @(posedge hclk) last_bus_edge = $realtime;
+
+  // the hclk pin edge that an output change at this time follows, on the 20 ns grid of the last edge
+  function automatic realtime bus_edge_before(input realtime time_ns);
+    return last_bus_edge + BUS_PERIOD_NS * $floor((time_ns - (bus_port_ns - 1.0) - last_bus_edge) / BUS_PERIOD_NS + 1.0e-6);
+  endfunction
+
+  task automatic offer_frames(input int count, input int shortest, input int longest);
+    packetizer.min_length = shortest;
+    packetizer.max_length = longest;
+    packetizer.gap_percent = 0;
+    packetizer.frames_left = count;
+    packetizer.enable = 1'b1;
+  endtask
+
+  task automatic wait_frames_sent;
+    wait (packetizer.frames_left == 0);
+  endtask
+
+  // with bit 4 enabled, irq rises within eight hclk cycles of the clock edge that took the 256th word
+  task automatic expect_cut_irq(input int rises_before, input string why);
+    realtime latency;
+    while (irq_rises == rises_before) begin
+      if ($realtime > packetizer.cut_edge + CUT_IRQ_CYCLES * BUS_PERIOD_NS + bus_port_ns)
+        fail($sformatf("irq not up within %0d hclk cycles of the 256th word %s", CUT_IRQ_CYCLES, why));
+      @(posedge hclk);
+      #(bus_port_ns);
+    end
+    latency = bus_edge_before(irq_rose_at) - packetizer.cut_edge;
+    if (latency <= 0.0 || latency > CUT_IRQ_CYCLES * BUS_PERIOD_NS)
+      fail($sformatf("irq rose %0.3f ns after the 256th word %s", latency, why));
+    cut_latency = latency;
+  endtask
+
+  task automatic expect_no_cut_irq(input int rises_before, input int cuts_before, input string why);
+    repeat (CUT_IRQ_CYCLES + 2) @(posedge hclk);
+    #(bus_port_ns);
+    if (packetizer.cuts != cuts_before) fail($sformatf("the bench cut a frame %s", why));
+    ahb.expect_read(REG_IRQ_STATUS, TRUNCATED, 32'h0);
+    if (irq_rises != rises_before) fail($sformatf("irq rose %s", why));
+  endtask
+
+  // a write whose data phase ends at the given hclk edge, left undone if that edge is too close
+  task automatic write_ending_at(input logic [11:0] address, input logic [31:0] data, input realtime last_edge,
+                                 output bit done);
+    done = 1'b0;
+    while ($realtime < last_edge - 2.0 * BUS_PERIOD_NS - 0.001) @(posedge hclk);
+    if ($realtime > last_edge - 2.0 * BUS_PERIOD_NS + 0.001) return;
+    #(bus_port_ns);
+    ahb.write_now(address, data);
+    done = 1'b1;
+  endtask
+
+  task automatic wait_irq_status(input int bit_index, input real limit_us);
+    logic [31:0] value;
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    forever begin
+      ahb.read(REG_IRQ_STATUS, value);
+      if (value[bit_index]) return;
+      if ($realtime > deadline) fail($sformatf("IRQ_STATUS bit %0d not set within %0.1f us", bit_index, limit_us));
+      microseconds(0.2);
+    end
+  endtask
+
+  task automatic check_truncated(input int expected, input string why);
+    snapshot();
+    check_counter(REG_TX_TRUNCATED, expected, $sformatf("TX_TRUNCATED %s", why));
+  endtask
+
+  // a write of 1 to bit 4 aimed at the edge that sets it, and at one edge either side
+  task automatic clear_against_cut(input int trials);
+    int same_edge;
+    int write_first;
+    int write_after;
+    int edges_to_set;
+    edges_to_set = int'($ceil(cut_latency / BUS_PERIOD_NS));
+    for (int trial = 0; trial < trials; trial++) begin
+      logic [31:0] value;
+      realtime first_edge;
+      realtime target;
+      realtime set_edge;
+      int rises;
+      int cuts;
+      bit done;
+      rises = irq_rises;
+      cuts = packetizer.cuts;
+      offer_frames(1, MAX_FRAME_WORDS + 1, MAX_FRAME_WORDS + 1);
+      wait (packetizer.cuts != cuts);
+      first_edge = bus_edge_before(packetizer.cut_edge + BUS_PERIOD_NS - 0.01);
+      target = first_edge + BUS_PERIOD_NS * (edges_to_set + (trial % 4 + 1) / 2 - 1);
+      fork
+        write_ending_at(REG_IRQ_STATUS, TRUNCATED, target, done);
+        expect_cut_irq(rises, "with a write of 1 to bit 4 near it");
+      join
+      if (!done) begin
+        wait_frames_sent();
+        ahb.write(REG_IRQ_STATUS, TRUNCATED);
+        continue;
+      end
+      set_edge = bus_edge_before(irq_rose_at);
+      edges_to_set = int'((set_edge - first_edge) / BUS_PERIOD_NS);
+      ahb.read(REG_IRQ_STATUS, value);
+      if (target == set_edge) begin
+        same_edge++;
+        if (!value[IRQ_TRUNCATED] || irq_fell_at > irq_rose_at)
+          fail("a write of 1 to bit 4 in the cycle of a truncation cleared the bit");
+      end else if (target > set_edge) begin
+        write_after++;
+        if (value[IRQ_TRUNCATED] || irq_fell_at < irq_rose_at)
+          fail($sformatf("a write of 1 to bit 4 %0.0f ns after its truncation left it set", target - set_edge));
+      end else begin
+        write_first++;
+        if (!value[IRQ_TRUNCATED]) fail("a write of 1 just before a truncation kept bit 4 clear");
+      end
+      ahb.write(REG_IRQ_STATUS, TRUNCATED);
+      ahb.expect_read(REG_IRQ_STATUS, TRUNCATED, 32'h0);
+      wait_frames_sent();
+    end
+    note($sformatf("writes of 1 to bit 4: %0d in the cycle of the truncation, %0d before, %0d after", same_edge,
+                   write_first, write_after));
+    if (same_edge < 2 || write_first == 0 || write_after == 0)
+      fail("the timed writes missed the cycle that sets bit 4");
+  endtask
+
+  // bit 4 is cleared after every setting, and each setting is one frame cut
+  task automatic count_cuts(input int frames, input int shortest, input int longest);
+    int settings;
+    int cuts;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    bit counting;
+    ahb.write(REG_IRQ_ENABLE, TRUNCATED);
+    snapshot();
+    ahb.read(REG_TX_TRUNCATED, count_before);
+    cuts = packetizer.cuts;
+    settings = 0;
+    setting_times.delete();
+    counting = 1'b1;
+    fork
+      while (counting) begin
+        @(posedge hclk);
+        #(bus_port_ns);
+        if (irq === 1'b1) begin
+          settings++;
+          setting_times.push_back($realtime);
+          if (settings > packetizer.cuts - cuts) fail("bit 4 set with no frame cut");
+          ahb.write_now(REG_IRQ_STATUS, TRUNCATED);
+        end
+      end
+      begin
+        offer_frames(frames, shortest, longest);
+        wait_frames_sent();
+        drain(100.0, "after frames cut back to back");
+        repeat (2 * CUT_IRQ_CYCLES) @(posedge hclk);
+        counting = 1'b0;
+      end
+    join
+    snapshot();
+    ahb.read(REG_TX_TRUNCATED, count_after);
+    note($sformatf("%0d frames of %0d to %0d words: %0d cut, %0d settings of bit 4, TX_TRUNCATED moved by %0d", frames,
+                   shortest, longest, packetizer.cuts - cuts, settings, count_after - count_before));
+    if (settings != packetizer.cuts - cuts || count_after - count_before != 32'(settings))
+      fail("bit 4 settings, frames cut and TX_TRUNCATED disagree");
+  endtask
+
+  task automatic run_truncate_irq;
+    logic [31:0] value;
+    int rises;
+    int cuts;
+    power_up(1'b0);
+    partner.frame_min = 1;
+    partner.frame_max = 48;
+    partner.saturate = 1'b1;
+
+    // enable bit 4 alone
+    ahb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F);
+    ahb.write(REG_IRQ_ENABLE, TRUNCATED);
+    ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, TRUNCATED);
+    ahb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
+    if (irq !== 1'b0) fail("irq is high with IRQ_STATUS clear");
+
+    // exactly 256 words is not cut, 257 is
+    rises = irq_rises;
+    cuts = packetizer.cuts;
+    offer_frames(1, MAX_FRAME_WORDS, MAX_FRAME_WORDS);
+    wait_frames_sent();
+    expect_no_cut_irq(rises, cuts, "after a frame of exactly 256 words");
+    offer_frames(1, MAX_FRAME_WORDS + 1, MAX_FRAME_WORDS + 1);
+    wait (packetizer.cuts != cuts);
+    expect_cut_irq(rises, "of a 257-word frame");
+    note($sformatf("irq rose %0.3f ns after the 256th word", cut_latency));
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, TRUNCATED);
+
+    // write 0, writes to bits 0 to 3 and to unlisted bits leave bit 4
+    ahb.write(REG_IRQ_STATUS, 32'h0);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, TRUNCATED);
+    ahb.write(REG_IRQ_STATUS, 32'hFFFF_FFEF);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, TRUNCATED);
+    if (irq !== 1'b1) fail("irq fell with bit 4 still set");
+    ahb.write(REG_IRQ_STATUS, TRUNCATED);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
+    if (irq !== 1'b0) fail("irq stays high after bit 4 was cleared");
+    wait_frames_sent();
+
+    // frames of 256 words or fewer
+    rises = irq_rises;
+    offer_frames(3, 1, MAX_FRAME_WORDS);
+    wait_frames_sent();
+    expect_no_cut_irq(rises, cuts + 1, "after frames of 256 words or fewer");
+    drain(40.0, "after the first cut frame");
+    check_truncated(1, "after one cut frame");
+
+    // bit 4 set with its enable clear keeps irq low until the enable is written
+    ahb.write(REG_IRQ_ENABLE, 32'hF);
+    rises = irq_rises;
+    cuts = packetizer.cuts;
+    offer_frames(1, 300, 300);
+    wait (packetizer.cuts != cuts);
+    repeat (CUT_IRQ_CYCLES + 2) @(posedge hclk);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, TRUNCATED);
+    wait_frames_sent();
+    microseconds(1.0);
+    if (irq_rises != rises || irq !== 1'b0) fail("irq rose for bit 4 with IRQ_ENABLE bit 4 clear");
+    ahb.write(REG_IRQ_ENABLE, 32'h1F);
+    if (irq !== 1'b1) fail("irq not up at the end of a write that set IRQ_ENABLE bit 4 over a pending bit 4");
+    ahb.write(REG_IRQ_ENABLE, 32'hF);
+    if (irq !== 1'b0) fail("irq still up at the end of a write that cleared IRQ_ENABLE bit 4");
+    ahb.write(REG_IRQ_ENABLE, TRUNCATED);
+    if (irq !== 1'b1) fail("irq not up with bit 4 alone pending and enabled");
+
+    // bits 0 to 3 set beside bit 4: a rate change and a CRC error
+    drain(40.0, "before the rate change");
+    switch_rate(1'b1);
+    partner.frame_min = 1;
+    partner.frame_max = 48;
+    partner.saturate = 1'b1;
+    partner.send_faults.push_back(FAULT_CRC);
+    wait_irq_status(IRQ_CRC_ERROR, 40.0);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1F);
+    ahb.write(REG_IRQ_STATUS, TRUNCATED);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hF);
+    if (irq !== 1'b0) fail("irq stays high after bit 4 was cleared with bits 0 to 3 set and disabled");
+
+    // a cut at half rate, then a write of 1 to bits 0 to 3 with bit 4 set
+    rises = irq_rises;
+    cuts = packetizer.cuts;
+    offer_frames(1, MAX_FRAME_WORDS + 1, MAX_FRAME_WORDS + 1);
+    wait (packetizer.cuts != cuts);
+    expect_cut_irq(rises, "at half rate");
+    note($sformatf("irq rose %0.3f ns after the 256th word at half rate", cut_latency));
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1F);
+    ahb.write(REG_IRQ_STATUS, 32'hF);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, TRUNCATED);
+    ahb.write(REG_IRQ_STATUS, TRUNCATED);
+    wait_frames_sent();
+    drain(60.0, "at half rate");
+    switch_rate(1'b0);
+    ahb.write(REG_IRQ_STATUS, 32'h1F);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
+
+    // truncation and a write of 1 to bit 4 in one hclk cycle
+    partner.frame_min = 1;
+    partner.frame_max = 48;
+    partner.saturate = 1'b1;
+    rises = irq_rises;
+    cuts = packetizer.cuts;
+    offer_frames(1, MAX_FRAME_WORDS + 1, MAX_FRAME_WORDS + 1);
+    wait (packetizer.cuts != cuts);
+    expect_cut_irq(rises, "at full rate");
+    ahb.write(REG_IRQ_STATUS, TRUNCATED);
+    wait_frames_sent();
+    clear_against_cut(16);
+
+    // back to back, none lost
+    partner.saturate = 1'b1;
+    count_cuts(10, MAX_FRAME_WORDS + 1, 400);
+    partner.saturate = 1'b1;
+    count_cuts(16, MAX_FRAME_WORDS - 4, MAX_FRAME_WORDS + 4);
+
+    // hclk slowed to 2 us makes the crossing longer than a frame, so the second truncation must wait
+    // in the core domain behind the first
+    partner.saturate = 1'b1;
+    clocks.hclk_period = 2000.0;
+    count_cuts(2, MAX_FRAME_WORDS + 1, MAX_FRAME_WORDS + 1);
+    clocks.hclk_period = BUS_PERIOD_NS;
+    note($sformatf("second truncation %0.0f ns after the first and %0.0f ns before the first setting of bit 4",
+                   packetizer.cut_edge - packetizer.cut_edges[packetizer.cut_edges.size() - 2],
+                   setting_times[0] - packetizer.cut_edge));
+    if (packetizer.cut_edge > setting_times[0]) fail("the second truncation came after the first had crossed");
+  endtask
+
+  // resets of 80 ns in mid-traffic, placed against the 256th word of a 300-word frame: offset_ns before
+  // its transfer (negative) or after it
+  task automatic approach_cut(input real offset_ns, output int cuts_before);
+    int lead;
+    cuts_before = packetizer.cuts;
+    offer_frames(1, 300, 300);
+    if (offset_ns < 0.0) begin
+      lead = int'($ceil(-offset_ns / CORE_PERIOD_NS));
+      wait (packetizer.in_frame && packetizer.word_index >= MAX_FRAME_WORDS - 1 - lead);
+    end else begin
+      wait (packetizer.cuts != cuts_before);
+      #(offset_ns);
+    end
+  endtask
+
+  // hresetn drops a truncation that has not reached hclk, and clears bit 4 and its enable
+  task automatic cut_across_bus_reset(input int trial, input real offset_ns);
+    logic [31:0] value;
+    realtime asserted;
+    realtime released;
+    int cuts;
+    approach_cut(offset_ns, cuts);
+
+    // asserted just ahead of the port point, so that the check of the bus outputs in reset sees them settled
+    @(posedge hclk);
+    #(bus_port_ns - 0.1);
+    asserted = $realtime;
+    clocks.bus_reset(4);
+    released = $realtime;
+    case (trial % 3)
+      0: begin
+        ahb.read_now(REG_ID, value);
+        if (value !== ID_VALUE) fail($sformatf("ID reads %08h in the first cycle after hresetn", value));
+      end
+      1: begin
+        ahb.read_now(REG_IRQ_STATUS, value);
+        if (value !== 32'h0) fail($sformatf("IRQ_STATUS reads %08h in the first cycle after hresetn", value));
+      end
+      default: begin
+        ahb.write_now(REG_IRQ_ENABLE, TRUNCATED);
+        ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, TRUNCATED);
+      end
+    endcase
+    if (trial % 3 != 2) begin
+      ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
+      ahb.write(REG_IRQ_ENABLE, TRUNCATED);
+    end
+    ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0));
+    wait (packetizer.cuts != cuts);
+    while ($realtime < packetizer.cut_edge + (CUT_IRQ_CYCLES + 1) * BUS_PERIOD_NS) @(posedge hclk);
+    ahb.read(REG_IRQ_STATUS, value);
+    if (value & ~TRUNCATED) fail($sformatf("IRQ_STATUS reads %08h after hresetn with the link running", value));
+    if (irq !== value[IRQ_TRUNCATED]) fail("irq disagrees with IRQ_STATUS bit 4 after hresetn");
+    detail($sformatf("hresetn %0.3f to %0.3f ns, 256th word at %0.3f ns, bit 4 %0d", asserted, released,
+                     packetizer.cut_edge, value[IRQ_TRUNCATED]));
+    if (packetizer.cut_edge < asserted) begin
+      if (value[IRQ_TRUNCATED]) fail("bit 4 set by a truncation from before hresetn");
+    end else if (packetizer.cut_edge >= released + 3.0 * CORE_PERIOD_NS) begin
+      if (!value[IRQ_TRUNCATED]) fail("a truncation after hresetn had ended set no bit");
+    end else begin
+      bus_reset_outcomes[value[IRQ_TRUNCATED]]++;
+    end
+    if (value[IRQ_TRUNCATED]) ahb.write(REG_IRQ_STATUS, TRUNCATED);
+    wait_frames_sent();
+  endtask
+
+  // rst_rx_n leaves the truncation to set bit 4 as ever
+  task automatic cut_across_rx_reset(input int trial, input real offset_ns);
+    logic [31:0] value;
+    int rises;
+    int cuts;
+    realtime released;
+    if (trial % 3 == 2) ahb.write(REG_IRQ_ENABLE, 32'h0);
+    rises = irq_rises;
+    approach_cut(offset_ns, cuts);
+    #(real'($urandom % 1000) / 1000.0);
+    inbound_flag_allowed++;
+    partner.channel.check_enable = 1'b0;
+    clocks.rx_reset(RESET_NS);
+    released = $realtime;
+    case (trial % 3)
+      0: ahb.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
+      1: begin
+        ahb.read(REG_IRQ_STATUS, value);
+        if (irq_rises != rises && bus_edge_before(irq_rose_at) <= released && !value[IRQ_TRUNCATED])
+          fail("bit 4 reads 0 in the first cycle after rst_rx_n although irq had risen");
+        if (irq_rises == rises && value[IRQ_TRUNCATED]) fail("bit 4 reads 1 in the first cycle after rst_rx_n before irq rose");
+      end
+      default: begin
+        ahb.write(REG_IRQ_ENABLE, TRUNCATED);
+        ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, TRUNCATED);
+      end
+    endcase
+    wait (packetizer.cuts != cuts);
+    if (trial % 3 == 2) begin
+      while ($realtime < packetizer.cut_edge + (CUT_IRQ_CYCLES + 1) * BUS_PERIOD_NS) @(posedge hclk);
+    end else begin
+      expect_cut_irq(rises, "across rst_rx_n");
+    end
+    ahb.expect_read(REG_IRQ_STATUS, TRUNCATED, TRUNCATED);
+    ahb.write(REG_IRQ_STATUS, TRUNCATED);
+    wait_frames_sent();
+    wait_link_up(80.0, "after rst_rx_n");
+    start_decision_check();
+  endtask
+
+  // rst_core_n keeps bit 4 only where the truncation had reached hclk, and clears TX_TRUNCATED
+  task automatic cut_across_core_reset(input int trial, input real offset_ns, input bit keep);
+    int rises;
+    int cuts;
+    bit reached;
+    rises = irq_rises;
+    approach_cut(offset_ns, cuts);
+    #(real'($urandom % 1000) / 1000.0 + 0.25);
+    packetizer.enable = 1'b0;
+    reached = keep || irq_rises != rises;
+    partner.expect_restart = 1'b1;
+    inbound_flag_allowed++;
+    clocks.core_reset(RESET_NS);
+    packetizer.frames_left = 0;
+    case (trial % 3)
+      0: ahb.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
+      1: ahb.expect_read(REG_IRQ_STATUS, TRUNCATED | (32'h1 << IRQ_LINK_ROSE), {reached, 4'h1});
+      default: begin
+        ahb.write(REG_IRQ_ENABLE, 32'h1F);
+        ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F);
+        ahb.write(REG_IRQ_ENABLE, TRUNCATED);
+      end
+    endcase
+    ahb.expect_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, TRUNCATED);
+    ahb.expect_read(REG_IRQ_STATUS, TRUNCATED, {reached, 4'h0});
+    microseconds(1.0);
+    ahb.expect_read(REG_IRQ_STATUS, TRUNCATED, {reached, 4'h0});
+    if (irq !== reached) fail("irq disagrees with bit 4 after rst_core_n");
+    check_truncated(0, "after rst_core_n");
+    core_reset_outcomes[reached]++;
+    detail($sformatf("rst_core_n %0.3f ns after the 256th word, bit 4 %0d", offset_ns, reached));
+    wait_link_up(80.0, "after rst_core_n");
+    partner.expect_restart = 1'b0;
+    start_decision_check();
+    if (reached) ahb.write(REG_IRQ_STATUS, TRUNCATED);
+  endtask
+
+  task automatic run_truncate_reset;
+    logic [31:0] value;
+    int downs;
+    int cuts;
+    int rises;
+    power_up(1'b0);
+    ahb.write(REG_IRQ_ENABLE, TRUNCATED);
+    partner.frame_min = 1;
+    partner.frame_max = 64;
+    partner.saturate = 1'b1;
+    microseconds(4.0);
+
+    // hresetn alone across a truncation, then with none
+    downs = partner.link_downs;
+    cuts = packetizer.cuts;
+    for (int trial = 0; trial < 21; trial++) cut_across_bus_reset(trial, -180.0 + 18.0 * trial);
+    clocks.bus_reset(4);
+    ahb.read_now(REG_IRQ_STATUS, value);
+    if (value !== 32'h0) fail($sformatf("IRQ_STATUS reads %08h in the first cycle after hresetn", value));
+    ahb.write(REG_CTRL, ctrl_value(1'b1, 1'b0));
+    ahb.write(REG_IRQ_ENABLE, TRUNCATED);
+    microseconds(2.0);
+    ahb.expect_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
+    note($sformatf("hresetn near a truncation: bit 4 clear %0d times and set %0d times where either is allowed",
+                   bus_reset_outcomes[0], bus_reset_outcomes[1]));
+    if (partner.link_downs != downs) fail("the link went down over hresetn alone");
+    check_truncated(packetizer.cuts - cuts, "after hresetn alone");
+
+    // rst_rx_n alone
+    for (int trial = 0; trial < 12; trial++) cut_across_rx_reset(trial, -100.0 + 25.0 * trial);
+    ahb.write(REG_IRQ_ENABLE, TRUNCATED);
+
+    // rst_core_n alone, and once with bit 4 already set
+    for (int trial = 0; trial < 12; trial++) cut_across_core_reset(trial, -40.0 + 20.0 * trial, 1'b0);
+    rises = irq_rises;
+    cuts = packetizer.cuts;
+    offer_frames(1, MAX_FRAME_WORDS + 1, MAX_FRAME_WORDS + 1);
+    wait (packetizer.cuts != cuts);
+    expect_cut_irq(rises, "ahead of a core reset");
+    wait_frames_sent();
+    cut_across_core_reset(1, 30.0, 1'b1);
+    note($sformatf("rst_core_n near a truncation: bit 4 clear %0d times, set %0d times", core_reset_outcomes[0],
+                   core_reset_outcomes[1]));
+    if (core_reset_outcomes[0] == 0 || core_reset_outcomes[1] < 2) fail("the core resets missed one side of the crossing");
+    traffic(1, 16, 1, 64, 10);
+    microseconds(5.0);
+    drain(100.0, "after resets across truncations");
+  endtask
+
+  // run selection, where +test=A,B runs A and then B
   initial begin
+    string tests[$];
     real limit_us;
+    int start;
     if ($value$plusargs("test=%s", test_name)) ;
     if ($value$plusargs("seed=%d", seed)) ;
     verbose = $test$plusargs("verbose");
     void'($urandom(seed));
-    limit_us = (test_name == "cases") ? 1500.0 : 600.0;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    limit_us = 0.0;
+    foreach (tests[i]) limit_us += (tests[i] == "cases") ? 1500.0 : 600.0;
     note($sformatf("run %s, seed %0d", test_name, seed));
     fork
       begin
@@ -1424,20 +1942,31 @@
         fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
       end
     join_none
-    case (test_name)
-      "workload": run_workload();
-      "half": run_half();
-      "rate_switch": run_rate_switch();
-      "line_errors": run_line_errors();
-      "window": run_window();
-      "reset_core": run_reset_core();
-      "reset_rx": run_reset_rx();
-      "reset_min": run_reset_min();
-      "restart": run_restart();
-      "registers": run_registers();
-      "cases": run_cases();
-      default: fail($sformatf("no run named %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      // the next power-up must not assert hresetn at the bus port point, where the check of the bus
+      // outputs in reset would race the reset itself
+      if (i > 0) begin
+        note($sformatf("run %s follows", tests[i]));
+        partner.channel.check_enable = 1'b0;
+        #(BUS_PERIOD_NS / 4.0);
+      end
+      case (tests[i])
+        "workload": run_workload();
+        "half": run_half();
+        "rate_switch": run_rate_switch();
+        "line_errors": run_line_errors();
+        "window": run_window();
+        "reset_core": run_reset_core();
+        "reset_rx": run_reset_rx();
+        "reset_min": run_reset_min();
+        "restart": run_restart();
+        "registers": run_registers();
+        "cases": run_cases();
+        "truncate_irq": run_truncate_irq();
+        "truncate_reset": run_truncate_reset();
+        default: fail($sformatf("no run named %s", tests[i]));
+      endcase
+    end
     pass();
   end
 
diff -ruN a/tb/tb_clocks.sv b/tb/tb_clocks.sv
--- a/tb/tb_clocks.sv
+++ b/tb/tb_clocks.sv
@@ -22,6 +22,7 @@
   real cdr_full_phase = 1.234;
   real cdr_half_phase = 5.871;
   real hclk_phase = 2.5;
+  real hclk_period = HCLK_NS;
 
   // a stopped clock holds low from its next fall and restarts at a rise of its own grid
   bit stop_pll_half = 0;
@@ -99,7 +100,7 @@
     #(next_edge);
     forever begin
       hclk = ~hclk;
-      next_edge = next_edge + HCLK_NS / 2.0;
+      next_edge = next_edge + hclk_period / 2.0;
       #(next_edge - $realtime);
     end
   end
diff -ruN a/tb/tb_packetizer.sv b/tb/tb_packetizer.sv
--- a/tb/tb_packetizer.sv
+++ b/tb/tb_packetizer.sv
@@ -34,6 +34,11 @@
   bit reset_seen = 0;
   int settle_ticks = 0;
 
+  // clock edges that took the 256th word of a longer frame, the frames that the block cuts
+  int cuts = 0;
+  realtime cut_edge = 0.0;
+  realtime cut_edges[$];
+
   initial begin
     pkt_data = 32'h0;
     pkt_valid = 1'b0;
@@ -102,6 +107,11 @@
       taken = pkt_valid && ready_before;
       if (taken) begin
         words_accepted++;
+        if (!pkt_last && word_index == MAX_FRAME_WORDS - 1) begin
+          cuts++;
+          cut_edge = $realtime - core_port_ns;
+          cut_edges.push_back(cut_edge);
+        end
         if (pkt_last) begin
           outbound.push_back('{id: frame_id, length: (frame_length > MAX_FRAME_WORDS) ? MAX_FRAME_WORDS : frame_length,
                                epoch: core_epoch});
diff -ruN a/tb/tb_protocol.sv b/tb/tb_protocol.sv
--- a/tb/tb_protocol.sv
+++ b/tb/tb_protocol.sv
@@ -36,7 +36,7 @@
   localparam logic [11:0] REG_WANDER = 12'h034;
   localparam logic [11:0] REG_TX_TRUNCATED = 12'h038;
   localparam logic [11:0] REG_COEFF0 = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h0C07_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0C07_0101;
 
   localparam int CTRL_LINK_ENABLE = 0;
   localparam int CTRL_RATE_HALF = 1;
@@ -52,6 +52,7 @@
   localparam int IRQ_LINK_FELL = 1;
   localparam int IRQ_CRC_ERROR = 2;
   localparam int IRQ_RATE_DONE = 3;
+  localparam int IRQ_TRUNCATED = 4;
 
   // line faults, each applied to the next word of its kind
   typedef enum int {
