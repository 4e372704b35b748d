diff -ruN a/rtl/im2c.sv b/rtl/im2c.sv
--- a/rtl/im2c.sv	2026-12-23 19:37:52.904561585 +0000
+++ b/rtl/im2c.sv	2026-12-23 19:37:52.908385622 +0000
@@ -89,6 +89,10 @@
   logic        core_error;
   logic [31:0] core_rdata;
   logic        core_abandoned;
+  logic        core_clear;
+  logic        clear_accepted;
+  logic        clear_settled;
+  logic        clear_req;
   logic        tap_req;
   logic        tap_write;
   logic [3:0]  tap_index;
@@ -286,6 +290,7 @@
     .rx_overrun_count (rx_overrun_count),
     .tll_delay        (tll_delay_pclk),
     .core_start       (core_start),
+    .core_clear       (core_clear),
     .core_done        (core_done),
     .core_error       (core_error),
     .core_rdata       (core_rdata),
@@ -323,6 +328,9 @@
     .core_handshake_rst (core_handshake_rst),
     .tx_overrun         (tx_overrun),
     .rx_overrun         (rx_overrun),
+    .clear              (clear_req),
+    .clear_tx           (tap_wdata[0]),
+    .clear_rx           (tap_wdata[16]),
     .capture_start      (capture_start),
     .capture_done       (capture_done),
     .capture_busy       (capture_busy),
@@ -330,6 +338,8 @@
     .pclk               (pclk_root),
     .pclk_handshake_rst (pclk_handshake_rst),
     .capture_accepted   (capture_accepted),
+    .clear_accepted     (clear_accepted),
+    .clear_settled      (clear_settled),
     .tx_overrun_count   (tx_overrun_count),
     .rx_overrun_count   (rx_overrun_count),
     .capture_done_pclk  (capture_done_pclk),
@@ -345,6 +355,7 @@
     .pclk_handshake_rst (pclk_handshake_rst),
     .branch_active      (active_a | active_b),
     .start              (core_start),
+    .clear              (core_clear),
     .write              (apb_pwrite),
     .address            (apb_paddr[14:2]),
     .wdata              (apb_pwdata[19:0]),
@@ -352,6 +363,8 @@
     .error              (core_error),
     .rdata              (core_rdata),
     .abandoned          (core_abandoned),
+    .clear_accepted     (clear_accepted),
+    .clear_settled      (clear_settled),
     .clk                (clk_core),
     .core_handshake_rst (core_handshake_rst),
     .tap_req            (tap_req),
@@ -366,7 +379,8 @@
     .cap_index          (cap_index),
     .cap_word           (cap_word),
     .cap_ack            (cap_ack),
-    .cap_rdata          (cap_rdata)
+    .cap_rdata          (cap_rdata),
+    .clear_req          (clear_req)
   );
 
   // front end
diff -ruN a/rtl/im2c_apb_regs.sv b/rtl/im2c_apb_regs.sv
--- a/rtl/im2c_apb_regs.sv	2026-12-23 19:37:52.904898405 +0000
+++ b/rtl/im2c_apb_regs.sv	2026-12-23 19:37:52.908529802 +0000
@@ -29,6 +29,7 @@
   input  logic [15:0]         rx_overrun_count,
   input  logic [17:0]         tll_delay,
   output logic                core_start,
+  output logic                core_clear,
   input  logic                core_done,
   input  logic                core_error,
   input  logic [31:0]         core_rdata,
@@ -77,6 +78,7 @@
   logic        update_refused;
   logic        capture_go;
   logic        capture_blocked;
+  logic        clear_go;
   logic        local_error;
   logic        abandoned;
   logic [31:0] read_data;
@@ -123,6 +125,7 @@
   assign update_refused = core_reset | ~branch_active | update_pending;
   assign capture_go = pwrite & hit_capture_start & pwdata[0];
   assign capture_blocked = core_reset | ~branch_active | capture_pending;
+  assign clear_go = pwrite & hit_overrun & (pwdata[0] | pwdata[16]);
 
   assign local_error = ~(hit_local | hit_core)
                      | strobe_error
@@ -133,7 +136,8 @@
   assign write_enable = access & pwrite & ~local_error;
   assign update_start = write_enable & update_go;
   assign capture_request = write_enable & capture_go;
-  assign core_start = access & hit_core & ~strobe_error;
+  assign core_start = access & (hit_core | clear_go) & ~strobe_error;
+  assign core_clear = hit_overrun;
 
   // transfer state
   assign wait_expired = wait_count == 6'd63;
diff -ruN a/rtl/im2c_core_access.sv b/rtl/im2c_core_access.sv
--- a/rtl/im2c_core_access.sv	2026-12-23 19:37:52.905252748 +0000
+++ b/rtl/im2c_core_access.sv	2026-12-23 19:37:52.908887472 +0000
@@ -6,6 +6,7 @@
   input  logic        pclk_handshake_rst,
   input  logic        branch_active,
   input  logic        start,
+  input  logic        clear,
   input  logic        write,
   input  logic [14:2] address,
   input  logic [19:0] wdata,
@@ -13,6 +14,8 @@
   output logic        error,
   output logic [31:0] rdata,
   output logic        abandoned,
+  output logic        clear_accepted,
+  input  logic        clear_settled,
   input  logic        clk,
   input  logic        core_handshake_rst,
   output logic        tap_req,
@@ -27,11 +30,13 @@
   output logic [10:0] cap_index,
   output logic        cap_word,
   input  logic        cap_ack,
-  input  logic [31:0] cap_rdata
+  input  logic [31:0] cap_rdata,
+  output logic        clear_req
 );
 
   logic        request_toggle;
   logic        request_capture;
+  logic        request_clear;
   logic        request_write;
   logic [13:2] request_address;
   logic [19:0] request_wdata;
@@ -52,6 +57,10 @@
   assign pending = request_toggle ^ ack_in_pclk;
   assign abandoned = pending & ~in_flight;
   assign start_capture = address[14];
+  assign clear_accepted = start & ~refuse & clear;
+
+  // the overrun address passes the tap range check, so a clear is refused
+  // only for the handshake's own reasons
 
   assign refuse = pclk_handshake_rst
                 | ~branch_active
@@ -77,6 +86,7 @@
   always_ff @(posedge pclk) begin
     if (start && !refuse) begin
       request_capture <= start_capture;
+      request_clear <= clear;
       request_write <= write;
       request_address <= address[13:2];
       request_wdata <= wdata;
@@ -100,11 +110,12 @@
           in_flight <= 1'b0;
           done <= 1'b1;
           error <= 1'b1;
-        end else if (!pending) begin
+        end else if (!pending && (!request_clear || clear_settled)) begin
           in_flight <= 1'b0;
           done <= 1'b1;
           error <= response_error;
-          rdata <= response_data;
+          // a clear returns no data, and response_data may never have been loaded
+          rdata <= request_clear ? 32'd0 : response_data;
         end else if (wait_count == 6'd63) begin
           in_flight <= 1'b0;
           done <= 1'b1;
@@ -137,18 +148,22 @@
       serving <= 1'b0;
       tap_req <= 1'b0;
       cap_req <= 1'b0;
+      clear_req <= 1'b0;
       // a reset can make the toggles equal, which the pclk end takes for an
       // answer, so that answer must be an error
       response_error <= 1'b1;
     end else begin
       tap_req <= 1'b0;
       cap_req <= 1'b0;
+      clear_req <= 1'b0;
       if (serve_start) begin
         serving <= 1'b1;
-        tap_req <= ~request_capture;
+        tap_req <= ~request_capture & ~request_clear;
         cap_req <= request_capture;
+        clear_req <= request_clear;
       end
-      if (serving && (tap_ack || cap_ack)) begin
+      // a clear lands in the status counters in the cycle of its request
+      if (serving && (tap_ack || cap_ack || clear_req)) begin
         serving <= 1'b0;
         ack_toggle <= ~ack_toggle;
         response_error <= tap_ack & tap_error;
diff -ruN a/rtl/im2c_status_cdc.sv b/rtl/im2c_status_cdc.sv
--- a/rtl/im2c_status_cdc.sv	2026-12-23 19:37:52.906195313 +0000
+++ b/rtl/im2c_status_cdc.sv	2026-12-23 19:37:52.909707567 +0000
@@ -4,6 +4,9 @@
   input  logic        core_handshake_rst,
   input  logic        tx_overrun,
   input  logic        rx_overrun,
+  input  logic        clear,
+  input  logic        clear_tx,
+  input  logic        clear_rx,
   input  logic        capture_start,
   input  logic        capture_done,
   input  logic        capture_busy,
@@ -11,6 +14,8 @@
   input  logic        pclk,
   input  logic        pclk_handshake_rst,
   input  logic        capture_accepted,
+  input  logic        clear_accepted,
+  output logic        clear_settled,
   output logic [15:0] tx_overrun_count,
   output logic [15:0] rx_overrun_count,
   output logic        capture_done_pclk,
@@ -22,6 +27,7 @@
   logic [15:0] rx_count;
   logic        capture_start_seen;
   logic        capture_sequence;
+  logic        clear_sequence;
   logic        send_toggle;
   logic        ack_in_core;
   logic        send_ready;
@@ -30,24 +36,34 @@
   logic        hold_done;
   logic        hold_busy;
   logic        hold_sequence;
+  logic        hold_clear_sequence;
   logic [17:0] hold_tll_delay;
   logic        send_in_pclk;
   logic        receive_toggle;
   logic        receive;
   logic        expected_sequence;
+  logic        expected_clear_sequence;
 
-  // overrun counters, saturating
+  // overrun counters, saturating, a drop in the clear's cycle counts after it
   always_ff @(posedge clk) begin
-    if (data_rst) begin
-      tx_count <= 16'd0;
-      rx_count <= 16'd0;
-    end else begin
-      if (tx_overrun && tx_count != 16'hFFFF) begin
-        tx_count <= tx_count + 16'd1;
-      end
-      if (rx_overrun && rx_count != 16'hFFFF) begin
-        rx_count <= rx_count + 16'd1;
-      end
+    if (data_rst || (clear && clear_tx)) begin
+      tx_count <= {15'd0, tx_overrun & ~data_rst};
+    end else if (tx_overrun && tx_count != 16'hFFFF) begin
+      tx_count <= tx_count + 16'd1;
+    end
+    if (data_rst || (clear && clear_rx)) begin
+      rx_count <= {15'd0, rx_overrun & ~data_rst};
+    end else if (rx_overrun && rx_count != 16'hFFFF) begin
+      rx_count <= rx_count + 16'd1;
+    end
+  end
+
+  // clear generation, toggled in the edge that clears
+  always_ff @(posedge clk) begin
+    if (core_handshake_rst) begin
+      clear_sequence <= 1'b0;
+    end else if (clear) begin
+      clear_sequence <= ~clear_sequence;
     end
   end
 
@@ -88,6 +104,7 @@
       hold_done <= capture_done;
       hold_busy <= capture_busy;
       hold_sequence <= capture_sequence;
+      hold_clear_sequence <= clear_sequence;
       hold_tll_delay <= tll_delay;
     end
   end
@@ -101,10 +118,15 @@
 
   assign receive = send_in_pclk != receive_toggle;
 
+  // snapshots arrive in the order taken, so once one from after the clear is
+  // received no older one can follow, and the clear's answer waits for it
+  assign clear_settled = receive & (hold_clear_sequence == expected_clear_sequence);
+
   always_ff @(posedge pclk) begin
     if (pclk_handshake_rst) begin
       receive_toggle <= 1'b0;
       expected_sequence <= 1'b0;
+      expected_clear_sequence <= 1'b0;
       tx_overrun_count <= 16'd0;
       rx_overrun_count <= 16'd0;
       capture_done_pclk <= 1'b0;
@@ -117,6 +139,9 @@
         rx_overrun_count <= hold_rx_count;
         tll_delay_pclk <= hold_tll_delay;
       end
+      if (clear_accepted) begin
+        expected_clear_sequence <= ~expected_clear_sequence;
+      end
 
       // flags from before the last start are stale
       if (capture_accepted) begin
