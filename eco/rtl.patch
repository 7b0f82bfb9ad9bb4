diff -ruN a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -44,7 +44,8 @@
   input  wire [WANDER_WIDTH-1:0]         snapshot_wander,
   input  wire [FFE_TAPS*COEFF_WIDTH-1:0] snapshot_coeff,
   input  wire [5:0]                      bus_status,
-  input  wire                            crc_error_event
+  input  wire                            crc_error_event,
+  input  wire                            truncate_event
 );
 
   // word addresses
@@ -70,7 +71,7 @@
   localparam [9:0] COEFF4 = 10'h014;
   localparam [9:0] COEFF5 = 10'h015;
   localparam [9:0] COEFF6 = 10'h016;
-  localparam [31:0] ID_VALUE = 32'h0C07_0100;
+  localparam [31:0] ID_VALUE = 32'h0C07_0101;
 
   // address phase
   wire       accept = hsel & htrans[1] & hready;
@@ -169,23 +170,24 @@
     end
   end
 
-  wire [3:0] irq_events;
+  wire [4:0] irq_events;
 
   assign irq_events[0] = settled & bus_status[0] & ~link_up_last;
   assign irq_events[1] = settled & ~bus_status[0] & link_up_last;
   assign irq_events[2] = crc_error_event;
   assign irq_events[3] = settled & ~bus_status[3] & rate_busy_last;
+  assign irq_events[4] = truncate_event;
 
-  reg  [3:0] irq_status;
-  reg  [3:0] irq_enable;
-  wire [3:0] irq_clear = write_irq_status ? hwdata[3:0] : 4'd0;
-  wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_events;
-  wire [3:0] irq_enable_next = write_irq_enable ? hwdata[3:0] : irq_enable;
+  reg  [4:0] irq_status;
+  reg  [4:0] irq_enable;
+  wire [4:0] irq_clear = write_irq_status ? hwdata[4:0] : 5'd0;
+  wire [4:0] irq_status_next = (irq_status & ~irq_clear) | irq_events;
+  wire [4:0] irq_enable_next = write_irq_enable ? hwdata[4:0] : irq_enable;
 
   always @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      irq_status <= 4'd0;
-      irq_enable <= 4'd0;
+      irq_status <= 5'd0;
+      irq_enable <= 5'd0;
       irq <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
@@ -220,8 +222,8 @@
       ID: read_value = ID_VALUE;
       CTRL: read_value = {28'd0, ctrl_next};
       STATUS: read_value = {26'd0, bus_status};
-      IRQ_STATUS: read_value = {28'd0, irq_status_next};
-      IRQ_ENABLE: read_value = {28'd0, irq_enable_next};
+      IRQ_STATUS: read_value = {27'd0, irq_status_next};
+      IRQ_ENABLE: read_value = {27'd0, irq_enable_next};
       LMS_CFG: read_value = {20'd0, wander_shift_next, 4'd0, lms_shift_next};
       SLICER_CFG: read_value = {6'd0, threshold_next, 6'd0, level_next};
       REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout_next};
diff -ruN a/rtl/cfg_cdc.v b/rtl/cfg_cdc.v
--- a/rtl/cfg_cdc.v
+++ b/rtl/cfg_cdc.v
@@ -36,6 +36,7 @@
   input  wire [5:0]                      status,
   output wire [5:0]                      bus_status,
   output wire                            crc_error_event,
+  output wire                            truncate_event,
 
   input  wire                            core_clk,
   input  wire                            core_rst_n,
@@ -49,6 +50,7 @@
   input  wire [31:0]                     replays,
   input  wire [31:0]                     tx_truncated,
   input  wire                            crc_error,
+  input  wire                            truncate_pulse,
 
   input  wire                            rx_clk,
   input  wire                            rx_rst_n,
@@ -499,4 +501,51 @@
     .q(crc_seen_core)
   );
 
+  // a frame cut at 256 words crosses the same way: one that arrives while
+  // the previous one is still crossing is held and sent after it.
+  reg  truncate_toggle;
+  reg  truncate_held;
+  wire truncate_seen_core;
+  wire truncate_toggle_bus;
+  reg  truncate_seen;
+
+  wire truncate_send = truncate_pulse | truncate_held;
+  wire truncate_free = ~(truncate_toggle ^ truncate_seen_core);
+
+  always @(posedge core_clk or negedge core_end_n) begin
+    if (!core_end_n) begin
+      truncate_toggle <= 1'b0;
+      truncate_held <= 1'b0;
+    end else begin
+      if (truncate_send && truncate_free) begin
+        truncate_toggle <= ~truncate_toggle;
+      end
+      truncate_held <= truncate_send & ~truncate_free;
+    end
+  end
+
+  sync_2ff u_truncate_sync (
+    .clk(bus_clk),
+    .rst_n(bus_core_end_n),
+    .d(truncate_toggle),
+    .q(truncate_toggle_bus)
+  );
+
+  always @(posedge bus_clk or negedge bus_core_end_n) begin
+    if (!bus_core_end_n) begin
+      truncate_seen <= 1'b0;
+    end else begin
+      truncate_seen <= truncate_toggle_bus;
+    end
+  end
+
+  assign truncate_event = truncate_toggle_bus ^ truncate_seen;
+
+  sync_2ff u_truncate_seen_sync (
+    .clk(core_clk),
+    .rst_n(core_end_n),
+    .d(truncate_seen),
+    .q(truncate_seen_core)
+  );
+
 endmodule
diff -ruN a/rtl/ocotillo_xcvr.v b/rtl/ocotillo_xcvr.v
--- a/rtl/ocotillo_xcvr.v
+++ b/rtl/ocotillo_xcvr.v
@@ -113,6 +113,7 @@
   wire [FFE_TAPS*COEFF_WIDTH-1:0] snapshot_coeff;
   wire [5:0]                      bus_status;
   wire                            crc_error_event;
+  wire                            truncate_event;
 
   ahb_regs #(
     .FFE_TAPS(FFE_TAPS)
@@ -152,7 +153,8 @@
     .snapshot_wander(snapshot_wander),
     .snapshot_coeff(snapshot_coeff),
     .bus_status(bus_status),
-    .crc_error_event(crc_error_event)
+    .crc_error_event(crc_error_event),
+    .truncate_event(truncate_event)
   );
 
   // register crossing
@@ -165,6 +167,7 @@
   wire [31:0]                     count_replays;
   wire [31:0]                     count_tx_truncated;
   wire                            crc_error;
+  wire                            truncate_pulse;
   wire                            rx_lms_enable;
   wire                            rx_wander_enable;
   wire [3:0]                      rx_lms_shift;
@@ -206,6 +209,7 @@
     .status(core_status),
     .bus_status(bus_status),
     .crc_error_event(crc_error_event),
+    .truncate_event(truncate_event),
     .core_clk(core_clk),
     .core_rst_n(core_rst_n),
     .core_bus_rst_n(core_bus_rst_n),
@@ -218,6 +222,7 @@
     .replays(count_replays),
     .tx_truncated(count_tx_truncated),
     .crc_error(crc_error),
+    .truncate_pulse(truncate_pulse),
     .rx_clk(rx_clk),
     .rx_rst_n(rx_rst_n),
     .rx_bus_rst_n(rx_bus_rst_n),
@@ -456,7 +461,8 @@
     .buffer_empty(tx_buffer_empty),
     .tx_frames(count_tx_frames),
     .replays(count_replays),
-    .tx_truncated(count_tx_truncated)
+    .tx_truncated(count_tx_truncated),
+    .truncate_pulse(truncate_pulse)
   );
 
   replay_buffer u_replay_buffer (
diff -ruN a/rtl/tx_frame_engine.v b/rtl/tx_frame_engine.v
--- a/rtl/tx_frame_engine.v
+++ b/rtl/tx_frame_engine.v
@@ -38,7 +38,8 @@
   output reg         buffer_empty,
   output reg  [31:0] tx_frames,
   output reg  [31:0] replays,
-  output reg  [31:0] tx_truncated
+  output reg  [31:0] tx_truncated,
+  output wire        truncate_pulse
 );
 
   localparam [7:0] TYPE_HEADER = 8'hA5;
@@ -638,6 +639,9 @@
   // counters, one cycle behind their events to keep the adders off the decision paths
   reg frame_event;
   reg truncate_event;
+
+  // one core cycle for each frame cut at 256 words, the event that tx_truncated counts
+  assign truncate_pulse = truncate_event;
   reg timer_event;
   reg nack_event;
 
