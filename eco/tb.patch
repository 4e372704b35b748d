diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 19:16:21.160048865 +0000
+++ b/tb/README.rst	2026-12-23 20:49:55.659367465 +0000
@@ -56,8 +56,8 @@
 ----
 
 The sign-off configuration runs these entries. With the simulator's default
-optimization they take under 10 s together, ``reset_sweep`` being the longest
-at about 2 s each.
+optimization the first eleven take under 10 s together, ``reset_sweep`` being
+the longest of them at about 2 s each, and ``overrun_clear`` takes about 5 s.
 
 .. list-table::
    :header-rows: 1
@@ -164,6 +164,121 @@
      - ``MU`` = 0x8000 for 1,200 samples, bit-exact: the residual ends 20 dB
        under ``rx_in`` and no weight sits at its saturation value
      - R12
+   * - ``+test=overrun_clear +seed=6``
+     - the ``OVERRUN`` clear of release 1.1, with ``rx_in`` passed through and
+       checked throughout; see below
+     - E1
+
+Overrun clear
+-------------
+
+The run makes its drops with a strobe on every tick, so 3 of 4 ``tx_valid``
+and 7 of 8 ``rx_in_valid`` strobes are dropped while the accepted ones keep
+both streams at their full rate. The bench records the ``clk_core`` edge that
+counts each drop (the second edge after the one that registers a
+``tx_valid``, the first after the one that registers an ``rx_in_valid``) and
+the first drop that each count still holds after a clear. Every check below
+is of a port or a register read.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Part
+     - What it checks
+   * - writes that clear nothing
+     - a write with neither bit 0 nor bit 16 set (0, 0xFFFE_FFFE and random
+       other bits) ends OKAY in no more than one cycle over a write of ``ID``;
+       a clear with each of the 15 partial ``PSTRB`` values ends with PSLVERR
+       at once; the counts are unchanged
+   * - each clear alone and both
+     - bit 0, bit 16, both, and all 32 bits written, without drops around the
+       write: the cleared counts read 0 in the first ``pclk`` cycle after
+       ``PREADY`` and in the reads after it, the other count is kept, and
+       later drops count again from 0
+   * - the read right after the clear (E1)
+     - 32 trials in func_A and 16 in func_B, each after 3 to 42 drops and a
+       random number of ``pclk`` cycles, so at a random phase of ``pclk``
+       against ``clk_core``: four reads back to back from the first cycle
+       after ``PREADY`` return only the cleared value
+   * - mid-traffic at full rate
+     - nine clears in func_A and three in func_B (TX, RX and both in turn)
+       with drops running through the write and up to 40 ticks after it: the
+       read right after ``PREADY`` holds no more than the drops counted since
+       the write began; with the drops stopped, the cleared count equals the
+       drops counted from one landing edge inside the write, one edge for
+       both counts when both are cleared, and the other count holds every
+       drop
+   * - saturation
+     - 88,000 ticks of drops saturate both counts at 0xFFFF; the TX count is
+       cleared mid-traffic while the RX count stays at 0xFFFF, then both are
+       cleared, each held to a landing edge as above, and the counts then
+       rise from 0
+   * - capture
+     - a clear while a capture runs ends OKAY, and ``CAPTURE_BUSY`` stays set
+   * - taps
+     - every tap is written before the clears and read back after them and
+       at the end, since the clear shares the core access handshake with
+       the taps
+   * - a reset during the clear
+     - ``core_rst_n`` alone and ``presetn`` alone, at 80 ns, asserted at 12
+       points half a ``pclk`` cycle apart from the start of the clear (a
+       clear takes 8 to 10 cycles): after ``core_rst_n`` the write ends with
+       PSLVERR unless it ended before the reset or within 5 cycles of it,
+       and ``OVERRUN`` reads 0 once ``STATUS.CORE_RESET`` reads 0; after
+       ``presetn`` the master is reset, and ``OVERRUN`` then reads the kept
+       counts with or without the clear, with it if the write had ended OKAY
+   * - a clear in the first cycle after a reset
+     - twice after each reset alone and after both: the write ends OKAY, or
+       with PSLVERR at once; after ``presetn`` alone the counts are cleared
+       if it ended OKAY and kept if not
+   * - ``STATUS.CORE_RESET`` set
+     - during ``core_rst_n`` every clear ends with PSLVERR at once, and the
+       writes that clear nothing end OKAY at once
+   * - no branch active
+     - ``CLK_SEL`` = 1 with ``clk_b`` stopped: every clear ends with PSLVERR
+       at once, the writes that clear nothing end OKAY at once, and after the
+       recovery through ``CLK_SEL`` = 0 the counts are kept; four more clears
+       each in the first cycle after such a ``CLK_SEL`` write end with PSLVERR
+       at once and clear nothing, or end OKAY, or time out and land after
+       the recovery
+   * - time-out with ``clk_b`` stopped
+     - in func_B, after a core reset and again after a reset of the APB,
+       ``clk_b`` stops at 7 points half a cycle apart from the start of the
+       clear (from 0 and from half a cycle on), so that each series starts
+       from another number of clears since a reset: the write ends with PSLVERR after 62 to 70
+       ``pclk`` cycles, ``OVERRUN`` reads the counts without the clear while
+       the clock is stopped, and with ``STATUS.ABANDONED`` set another clear,
+       a tap read and the partial writes end with PSLVERR at once and the
+       writes that clear nothing OKAY; once ``clk_b`` runs,
+       ``STATUS.ABANDONED`` clears and the counts read cleared; once more
+       with ``CLK_SEL`` = 0 written while ``clk_b`` is stopped, so that the
+       clear lands across the switch back to A
+   * - across a switch
+     - a clear in the first ``pclk`` cycle after a ``CLK_SEL`` write, A to B
+       and B to A three times at a random phase: it ends OKAY and the counts
+       read cleared, or it ends with PSLVERR at once and they are kept; the
+       counts are kept across the switch
+
+Limits of the clear checks:
+
+* The landing edge itself is not seen at the ports. A design in which the
+  clear wins over a drop counted in the landing edge reads the same as one
+  whose clear lands an edge later, so the rule that such a drop reads 1 is
+  checked only where both counts are cleared in one edge: the two counts
+  must then agree on one landing edge, which a design that loses the drop
+  of one count fails. The run prints how many landing edges it pinned and
+  how many of them counted a drop.
+* The 4-cycle PSLVERR after ``CLK_SEL`` = 1 with ``clk_b`` stopped is taken
+  as the refusal at once of the row on a clock switch in progress, because
+  ``CLK_STATUS`` cannot be read at the start of the same access. A
+  time-out in that case was not seen, so the time-out is made by stopping
+  ``clk_b`` while branch B is active.
+* "At once" for a write that clears nothing is taken as at most one cycle
+  over a write of ``ID``, and for PSLVERR as at most 16 cycles, as in the
+  rest of the bench.
+* A clear while a ``CONFIG_UPDATE`` or ``CAPTURE_START`` is abandoned is not
+  run: such a request is abandoned only while ``clk_core`` is stopped, and
+  the late answer comes as soon as it runs again.
 
 By hand
 -------
@@ -220,8 +335,6 @@
   only through timing and read-back.
 * The value of a tap read while the taps adapt, and of a capture read of a
   pair not yet written.
-* Saturation of the ``OVERRUN`` counters at 0xFFFF (65,535 drops take too long
-  for a run).
 * Every pair of a capture in the sign-off runs (about 100 of 2,048 are read
   back; ``+capture_all`` reads them all).
 * The response of an access that ``presetn`` meets: the bench's APB master is
diff -ruN a/tb/im2c_tb.sv b/tb/im2c_tb.sv
--- a/tb/im2c_tb.sv	2026-12-23 19:16:21.160474020 +0000
+++ b/tb/im2c_tb.sv	2026-12-23 20:49:51.631667732 +0000
@@ -198,6 +198,16 @@
   longint rx_last_tick = -1;
   int rx_accepted = 0;
 
+  // overrun counts: the clk_core edge that counts each dropped strobe since
+  // the last core reset (edge n follows tick n), and the first drop that each
+  // count still holds after the last clear
+  localparam int TX_COUNT_EDGE = 2;
+  localparam int RX_COUNT_EDGE = 1;
+  longint tx_drop_edges[$];
+  longint rx_drop_edges[$];
+  int tx_held = 0;
+  int rx_held = 0;
+
   // reset bookkeeping, in ticks
   bit core_in_reset = 1'b1;
   longint core_release_tick = 0;
@@ -446,6 +456,7 @@
         tx_last_tick = tick_count;
       end else begin
         tx_overrun_expected = tx_overrun_expected + 1;
+        tx_drop_edges.push_back(tick_count + TX_COUNT_EDGE);
       end
     end else begin
       tx_valid = 1'b0;
@@ -561,6 +572,7 @@
     end
     if (!accepted) begin
       rx_overrun_expected = rx_overrun_expected + 1;
+      rx_drop_edges.push_back(tick_count + RX_COUNT_EDGE);
       return;
     end
     rx_last_accepted = tick_count;
@@ -697,6 +709,10 @@
     expect_queue.delete();
     tx_last_accepted = -1000;
     rx_last_accepted = -1000;
+    tx_drop_edges.delete();
+    rx_drop_edges.delete();
+    tx_held = 0;
+    rx_held = 0;
   end
 
   // rx_out_valid is low for the whole core reset, even with clk_core stopped
@@ -2279,6 +2295,745 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // overrun clear
+
+  localparam logic [31:0] CLEAR_TX = 32'h0000_0001;
+  localparam logic [31:0] CLEAR_RX = 32'h0001_0000;
+  localparam logic [31:0] CLEAR_BOTH = 32'h0001_0001;
+  localparam int COUNT_MAX = 32'hFFFF;
+  localparam int COPY_SETTLE_PCLK = 24;
+  localparam int SATURATE_TICKS = 88000;
+  localparam longint FAR_PAST = -64'sd1000000000;
+  localparam longint FAR_FUTURE = 64'sd1000000000;
+
+  int plain_write_cycles = 0;
+  int clear_cycles_min = 1000;
+  int clear_cycles_max = 0;
+  logic [31:0] kept_taps [0:2*TAPS-1];
+  int clears_done = 0;
+  int clears_pinned = 0;
+  int clears_met = 0;
+
+  function automatic string clear_name(input logic [31:0] bits);
+    if ((bits & CLEAR_BOTH) == CLEAR_BOTH) return "both counts";
+    if ((bits & CLEAR_TX) != 0) return "the TX count";
+    if ((bits & CLEAR_RX) != 0) return "the RX count";
+    return "no count";
+  endfunction
+
+  // one of the three clears, with the ignored bits random
+  function automatic logic [31:0] clear_bits(input int kind);
+    logic [31:0] bits;
+    bits = (kind == 0) ? CLEAR_TX : ((kind == 1) ? CLEAR_RX : CLEAR_BOTH);
+    return bits | ($urandom() & ~CLEAR_BOTH);
+  endfunction
+
+  function automatic int drops_total(input bit rx);
+    return rx ? rx_drop_edges.size() : tx_drop_edges.size();
+  endfunction
+
+  function automatic longint drop_edge(input bit rx, input int index);
+    return rx ? rx_drop_edges[index] : tx_drop_edges[index];
+  endfunction
+
+  function automatic int held_count(input bit rx);
+    int count;
+    count = rx ? rx_drop_edges.size() - rx_held : tx_drop_edges.size() - tx_held;
+    return (count > COUNT_MAX) ? COUNT_MAX : count;
+  endfunction
+
+  function automatic logic [31:0] expected_overrun();
+    return {16'(held_count(1'b1)), 16'(held_count(1'b0))};
+  endfunction
+
+  // the counts with the cleared ones at zero, for a clear without drops after it
+  function automatic logic [31:0] cleared_overrun(input logic [31:0] old_counts, input logic [31:0] bits);
+    logic [31:0] value;
+    value = old_counts;
+    if ((bits & CLEAR_TX) != 0) value[15:0] = 16'h0;
+    if ((bits & CLEAR_RX) != 0) value[31:16] = 16'h0;
+    return value;
+  endfunction
+
+  // drops counted at or after an edge, saturated
+  function automatic int drops_from(input bit rx, input longint from_edge);
+    int count;
+    count = 0;
+    for (int index = drops_total(rx) - 1; index >= 0 && drop_edge(rx, index) >= from_edge; index--) begin
+      count = count + 1;
+    end
+    return (count > COUNT_MAX) ? COUNT_MAX : count;
+  endfunction
+
+  // the landing edges at which a clear of one count leaves `count` of its drops
+  task automatic landing_range(input bit rx, input int count, output longint first, output longint last);
+    int total;
+    int held;
+    int index;
+    total = drops_total(rx);
+    held = rx ? rx_held : tx_held;
+    index = total - count;
+    first = FAR_PAST;
+    last = FAR_FUTURE;
+    if (index < held) begin
+      first = FAR_FUTURE;
+      last = FAR_PAST;
+      return;
+    end
+    if (count >= COUNT_MAX) begin
+      last = drop_edge(rx, index);
+      return;
+    end
+    if (index > held) first = drop_edge(rx, index - 1) + 1;
+    if (index < total) last = drop_edge(rx, index);
+  endtask
+
+  task automatic forget_cleared(input logic [31:0] bits, input logic [31:0] counts);
+    if ((bits & CLEAR_TX) != 0) tx_held = tx_drop_edges.size() - int'(counts[15:0]);
+    if ((bits & CLEAR_RX) != 0) rx_held = rx_drop_edges.size() - int'(counts[31:16]);
+  endtask
+
+  // strobes on every tick: 3 of 4 tx_valid and 7 of 8 rx_in_valid are dropped,
+  // while the accepted ones keep both streams at their full rate
+  task automatic drops_on();
+    expect_mode = EXPECT_BYPASS;
+    tx_period = 1;
+    rx_period = 1;
+    tx_next = tick_count + 1;
+    rx_next = tick_count + 1;
+    tx_mode = STREAM_PERIODIC;
+    rx_mode = STREAM_PERIODIC;
+  endtask
+
+  // full rate without drops
+  task automatic drops_off();
+    tx_period = TX_SLOT;
+    rx_period = RX_FRAME;
+    tx_next = tick_count + TX_SLOT;
+    rx_next = tick_count + RX_FRAME;
+    wait_ticks(RX_FRAME + 2);
+  endtask
+
+  task automatic make_drops(input int ticks);
+    drops_on();
+    wait_ticks(ticks);
+    drops_off();
+  endtask
+
+  task automatic settle_counts(input string what);
+    bit reached;
+    poll(ADDR_OVERRUN, 32'hFFFF_FFFF, expected_overrun(), 30, {what, ": OVERRUN counts every dropped strobe"}, reached);
+  endtask
+
+  task automatic overrun_write(input logic [31:0] data, input logic [3:0] strobe, output int status, output int cycles,
+                               output longint start, output longint stop);
+    logic [31:0] unused;
+    start = tick_count;
+    apb_xfer(1'b1, ADDR_OVERRUN, data, strobe, unused, status, cycles);
+    stop = tick_count;
+  endtask
+
+  // a read in the first pclk cycle after the clear returns no count from before it
+  task automatic check_fresh(input logic [31:0] bits, input logic [31:0] data, input longint start, input string what);
+    int limit;
+    if ((bits & CLEAR_TX) != 0) begin
+      limit = drops_from(1'b0, start);
+      check(int'(data[15:0]) <= limit, $sformatf("%s: OVERRUN read in the first pclk cycle after the clear gives TX %0d, but only %0d drops were counted since the write began",
+                                                 what, data[15:0], limit));
+    end else begin
+      check(int'(data[15:0]) <= held_count(1'b0), $sformatf("%s: TX count %0d after a clear of the RX count, more than its %0d drops",
+                                                            what, data[15:0], held_count(1'b0)));
+    end
+    if ((bits & CLEAR_RX) != 0) begin
+      limit = drops_from(1'b1, start);
+      check(int'(data[31:16]) <= limit, $sformatf("%s: OVERRUN read in the first pclk cycle after the clear gives RX %0d, but only %0d drops were counted since the write began",
+                                                  what, data[31:16], limit));
+    end else begin
+      check(int'(data[31:16]) <= held_count(1'b1), $sformatf("%s: RX count %0d after a clear of the TX count, more than its %0d drops",
+                                                             what, data[31:16], held_count(1'b1)));
+    end
+  endtask
+
+  // with the drops stopped: each cleared count holds exactly the drops from one
+  // landing edge inside the write (the same edge for both), the other every drop
+  task automatic check_landing(input logic [31:0] bits, input longint start, input longint stop, input string what);
+    logic [31:0] data;
+    longint first;
+    longint last;
+    longint stream_first;
+    longint stream_last;
+    bit met;
+    wait_pclk(COPY_SETTLE_PCLK);
+    reg_read(ADDR_OVERRUN, data);
+    first = start;
+    last = stop;
+    met = 1'b0;
+    if ((bits & CLEAR_TX) != 0) begin
+      landing_range(1'b0, int'(data[15:0]), stream_first, stream_last);
+      if (stream_first > first) first = stream_first;
+      if (stream_last < last) last = stream_last;
+    end else begin
+      check(int'(data[15:0]) == held_count(1'b0), $sformatf("%s: TX count %0d after a clear of the RX count, expected all %0d drops",
+                                                            what, data[15:0], held_count(1'b0)));
+    end
+    if ((bits & CLEAR_RX) != 0) begin
+      landing_range(1'b1, int'(data[31:16]), stream_first, stream_last);
+      if (stream_first > first) first = stream_first;
+      if (stream_last < last) last = stream_last;
+    end else begin
+      check(int'(data[31:16]) == held_count(1'b1), $sformatf("%s: RX count %0d after a clear of the TX count, expected all %0d drops",
+                                                             what, data[31:16], held_count(1'b1)));
+    end
+    check(first <= last, $sformatf("%s: OVERRUN %s after a clear of %s matches no single landing edge between ticks %0d and %0d (TX drops from there %0d, RX %0d)",
+                                   what, hex(data), clear_name(bits), start, stop, drops_from(1'b0, start), drops_from(1'b1, start)));
+    if (first <= last) begin
+      clears_done = clears_done + 1;
+      if (first == last) begin
+        clears_pinned = clears_pinned + 1;
+        for (int index = 0; index < drops_total(1'b0); index++) begin
+          if ((bits & CLEAR_TX) != 0 && drop_edge(1'b0, index) == first) met = 1'b1;
+        end
+        for (int index = 0; index < drops_total(1'b1); index++) begin
+          if ((bits & CLEAR_RX) != 0 && drop_edge(1'b1, index) == first) met = 1'b1;
+        end
+        if (met) clears_met = clears_met + 1;
+      end
+    end
+    forget_cleared(bits, data);
+  endtask
+
+  // a clear that must end OKAY; the drops may run on through it
+  task automatic clear_and_check(input logic [31:0] bits, input int drop_ticks_after, input string what);
+    logic [31:0] data;
+    int status;
+    int cycles;
+    longint start;
+    longint stop;
+    overrun_write(bits, 4'hF, status, cycles, start, stop);
+    check(status == APB_OKAY, $sformatf("%s: clear of %s ended with %s", what, clear_name(bits), status_name(status)));
+    reg_read(ADDR_OVERRUN, data);
+    check_fresh(bits, data, start, what);
+    wait_ticks(drop_ticks_after);
+    drops_off();
+    check_landing(bits, start, stop, what);
+  endtask
+
+  // with no drops around it, a clear leaves exactly zero in the counts it clears
+  task automatic exact_clear(input logic [31:0] bits, input int reads, input string what);
+    logic [31:0] old_counts;
+    logic [31:0] new_counts;
+    logic [31:0] data;
+    int status;
+    int cycles;
+    longint start;
+    longint stop;
+    old_counts = expected_overrun();
+    new_counts = cleared_overrun(old_counts, bits);
+    overrun_write(bits, 4'hF, status, cycles, start, stop);
+    check(status == APB_OKAY, $sformatf("%s: clear of %s ended with %s", what, clear_name(bits), status_name(status)));
+    if (status == APB_OKAY && cycles < clear_cycles_min) clear_cycles_min = cycles;
+    if (status == APB_OKAY && cycles > clear_cycles_max) clear_cycles_max = cycles;
+    for (int read = 0; read < reads; read++) begin
+      reg_read(ADDR_OVERRUN, data);
+      check(data === new_counts, $sformatf("%s: OVERRUN read %0d after the clear of %s reads %s, expected %s (before the clear %s)",
+                                      what, read, clear_name(bits), hex(data), hex(new_counts), hex(old_counts)));
+    end
+    forget_cleared(bits, new_counts);
+  endtask
+
+  // the clear shares the core access handshake with the taps and must leave them alone
+  task automatic seed_taps();
+    for (int w = 0; w < 2 * TAPS; w++) begin
+      kept_taps[w] = sign_extend20($urandom());
+      reg_write(tap_address(w / 2, w[0]), kept_taps[w]);
+    end
+  endtask
+
+  task automatic check_taps(input string what);
+    string part;
+    for (int w = 0; w < 2 * TAPS; w++) begin
+      part = w[0] ? "imaginary" : "real";
+      expect_read(tap_address(w / 2, w[0]), kept_taps[w], $sformatf("%s: TAP[%0d] %s", what, w / 2, part));
+    end
+  endtask
+
+  task automatic select_clock(input bit to_b, input string what);
+    bit reached;
+    reg_write(ADDR_CLK_SEL, {31'h0, to_b});
+    poll(ADDR_CLK_STATUS, 32'h3, to_b ? 32'h2 : 32'h1, 30, {what, ": CLK_STATUS after the CLK_SEL write"}, reached);
+    drive_b = to_b;
+    allow_a = !to_b;
+    allow_b = to_b;
+    wait_pclk(2);
+  endtask
+
+  // writes that clear nothing
+  task automatic clear_refused(input string what);
+    logic [31:0] old_counts;
+    logic [31:0] data;
+    logic [31:0] unused;
+    int status;
+    int cycles;
+    longint start;
+    longint stop;
+    old_counts = expected_overrun();
+    for (int value = 0; value < 4; value++) begin
+      data = (value == 0) ? 32'h0 : ((value == 1) ? 32'hFFFE_FFFE : ($urandom() & ~CLEAR_BOTH));
+      overrun_write(data, 4'hF, status, cycles, start, stop);
+      check(status == APB_OKAY && cycles <= plain_write_cycles + 1,
+            $sformatf("%s: OVERRUN write of %s ended with %s after %0d pclk cycles, expected OKAY at once (%0d)",
+                      what, hex(data), status_name(status), cycles, plain_write_cycles));
+    end
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      expect_error(1'b1, ADDR_OVERRUN, clear_bits($urandom_range(2, 0)), 4'(strobe), AT_ONCE_PCLK,
+                   $sformatf("%s: clear with PSTRB %04b", what, 4'(strobe)));
+    end
+    wait_pclk(COPY_SETTLE_PCLK);
+    expect_read(ADDR_OVERRUN, old_counts, {what, ": OVERRUN after writes that clear nothing"});
+  endtask
+
+  // each clear alone and both together, without traffic
+  task automatic clear_each_alone(input string what);
+    for (int kind = 0; kind < 3; kind++) begin
+      make_drops($urandom_range(60, 20));
+      settle_counts(what);
+      exact_clear(clear_bits(kind), 3, what);
+    end
+    make_drops(40);
+    settle_counts({what, ": counts again after the clears"});
+    exact_clear(32'hFFFF_FFFF, 2, {what, ": all bits written"});
+  endtask
+
+  // mid-traffic, with overruns at the full rate through the clear
+  task automatic clear_mid_traffic(input int rounds, input string what);
+    drops_on();
+    wait_ticks($urandom_range(600, 300));
+    for (int round = 0; round < rounds; round++) begin
+      apb_sync();
+      clear_and_check(clear_bits(round % 3), $urandom_range(40, 0), $sformatf("%s, round %0d", what, round));
+      drops_on();
+      wait_ticks($urandom_range(300, 100));
+    end
+    drops_off();
+    settle_counts(what);
+  endtask
+
+  // design review E1: the read right after the clear's PREADY, at random phase
+  task automatic clear_then_read_at_once(input int trials, input string what);
+    for (int trial = 0; trial < trials; trial++) begin
+      make_drops($urandom_range(48, 4));
+      settle_counts(what);
+      wait_pclk($urandom_range(7, 0));
+      exact_clear(clear_bits($urandom_range(2, 0)), 4, $sformatf("%s, trial %0d", what, trial));
+    end
+  endtask
+
+  task automatic clear_saturated();
+    logic [31:0] data;
+    drops_on();
+    wait_ticks(SATURATE_TICKS);
+    expect_read(ADDR_OVERRUN, 32'hFFFF_FFFF, "both counts saturated");
+    check(held_count(1'b0) == COUNT_MAX && held_count(1'b1) == COUNT_MAX,
+          $sformatf("saturation: only %0d TX and %0d RX drops", held_count(1'b0), held_count(1'b1)));
+    wait_ticks(100);
+    expect_read(ADDR_OVERRUN, 32'hFFFF_FFFF, "both counts stay saturated");
+    apb_sync();
+    clear_and_check(clear_bits(0), $urandom_range(40, 0), "clear of the saturated TX count");
+    expect_read_masked(ADDR_OVERRUN, 32'hFFFF_0000, 32'hFFFF_0000, "RX count saturated through the TX clear");
+    drops_on();
+    wait_ticks($urandom_range(300, 100));
+    clear_and_check(clear_bits(2), $urandom_range(40, 0), "clear of both counts, RX saturated");
+    make_drops(30);
+    settle_counts("counts again from 0 after the saturated clear");
+  endtask
+
+  // one reset alone, at the minimum length, swept over a clear
+  task automatic clear_meets_reset(input bit core, input int offset);
+    string what;
+    string reset_name;
+    logic [31:0] bits;
+    logic [31:0] old_counts;
+    logic [31:0] data;
+    logic [31:0] new_counts;
+    int status;
+    int cycles;
+    longint start;
+    longint stop;
+    bit done;
+    realtime ended;
+    realtime asserted;
+    bits = clear_bits($urandom_range(2, 0));
+    reset_name = core ? "core_rst_n" : "presetn";
+    what = $sformatf("%s during a clear of %s, %0d.%0d pclk cycles in", reset_name, clear_name(bits), offset / 2, 5 * (offset % 2));
+    make_drops($urandom_range(60, 20));
+    settle_counts(what);
+    old_counts = expected_overrun();
+    new_counts = cleared_overrun(old_counts, bits);
+    apb_sync();
+    done = 1'b0;
+    status = APB_HUNG;
+    ended = 0.0;
+    fork
+      begin
+        overrun_write(bits, 4'hF, status, cycles, start, stop);
+        ended = (status == APB_OKAY || status == APB_ERROR) ? apb_complete_time : $realtime;
+        done = 1'b1;
+      end
+    join_none
+    delay_ps(offset * half_p_ps + 2 * $urandom_range(half_p_ps / 2 - 1, 0));
+    asserted = $realtime;
+    pulse_resets(core, !core, RESET_MIN_PCLK * 2 * half_p_ps);
+    wait (done);
+    if (ended < asserted) begin
+      check(status == APB_OKAY, $sformatf("%s: clear done before the reset ended with %s", what, status_name(status)));
+    end else if (!core) begin
+      check(status == APB_ABORTED, $sformatf("%s: clear ended with %s while presetn was asserted", what, status_name(status)));
+    end else if (ended <= asserted + RESET_REACH_PCLK * 2 * half_p_ps * 0.001) begin
+      check(status == APB_OKAY || status == APB_ERROR, $sformatf("%s: clear ended with %s", what, status_name(status)));
+    end else begin
+      check(status == APB_ERROR, $sformatf("%s: clear in flight ended with %s, %0.1f ns after the reset, expected PSLVERR",
+                                           what, status_name(status), ended - asserted));
+    end
+    @(negedge pclk);
+    wait_core_out_of_reset({what, ": recovery"});
+    reg_read(ADDR_OVERRUN, data);
+    if (core) begin
+      check(data === 32'h0, $sformatf("%s: OVERRUN reads %s once STATUS.CORE_RESET reads 0, expected 0", what, hex(data)));
+    end else if (status == APB_OKAY) begin
+      check(data === new_counts, $sformatf("%s: OVERRUN reads %s after a clear that ended OKAY, expected %s", what, hex(data), hex(new_counts)));
+    end else begin
+      check(data === old_counts || data === new_counts,
+            $sformatf("%s: OVERRUN reads %s once STATUS.CORE_RESET reads 0, expected the kept counts %s or %s", what,
+                      hex(data), hex(old_counts), hex(new_counts)));
+    end
+    if (!core && data === new_counts) forget_cleared(bits, new_counts);
+    note($sformatf("%s: %s", what, status_name(status)));
+  endtask
+
+  // a clear in the first pclk cycle after a reset ends
+  task automatic clear_after_reset(input int kind);
+    string what;
+    string reset_name;
+    logic [31:0] bits;
+    logic [31:0] old_counts;
+    logic [31:0] new_counts;
+    logic [31:0] data;
+    int status;
+    int cycles;
+    longint start;
+    longint stop;
+    bit core;
+    bit apb;
+    core = (kind != 1);
+    apb = (kind != 0);
+    bits = clear_bits($urandom_range(2, 0));
+    reset_name = (kind == 0) ? "core_rst_n" : ((kind == 1) ? "presetn" : "both resets");
+    what = $sformatf("clear of %s in the first pclk cycle after %s", clear_name(bits), reset_name);
+    make_drops($urandom_range(60, 20));
+    settle_counts(what);
+    @(negedge pclk);
+    if (core) core_rst_n = 1'b0;
+    if (apb) presetn = 1'b0;
+    wait_pclk(RESET_MIN_PCLK);
+    core_rst_n = 1'b1;
+    presetn = 1'b1;
+    old_counts = expected_overrun();
+    new_counts = cleared_overrun(old_counts, bits);
+    overrun_write(bits, 4'hF, status, cycles, start, stop);
+    check(status == APB_OKAY || (status == APB_ERROR && cycles <= AT_ONCE_PCLK),
+          $sformatf("%s: ended with %s after %0d pclk cycles", what, status_name(status), cycles));
+    wait_core_out_of_reset({what, ": recovery"});
+    wait_pclk(COPY_SETTLE_PCLK);
+    reg_read(ADDR_OVERRUN, data);
+    if (status == APB_OKAY) begin
+      check(data === new_counts, $sformatf("%s: ended OKAY, OVERRUN reads %s, expected %s", what, hex(data), hex(new_counts)));
+      forget_cleared(bits, new_counts);
+    end else begin
+      check(data === old_counts, $sformatf("%s: ended with PSLVERR, OVERRUN reads %s, expected %s", what, hex(data), hex(old_counts)));
+    end
+    note($sformatf("%s ended %s", what, status_name(status)));
+  endtask
+
+  // STATUS.CORE_RESET set: a clear ends with PSLVERR at once, a write without a clear bit OKAY
+  task automatic clear_in_core_reset();
+    bit reached;
+    make_drops($urandom_range(60, 20));
+    settle_counts("before core_rst_n");
+    @(negedge pclk);
+    delay_ps(2 * $urandom_range(2499, 0));
+    core_rst_n = 1'b0;
+    poll(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, 8, "STATUS.CORE_RESET during core_rst_n", reached);
+    for (int kind = 0; kind < 3; kind++) begin
+      expect_error(1'b1, ADDR_OVERRUN, clear_bits(kind), 4'hF, AT_ONCE_PCLK, {"clear of ", clear_name(clear_bits(kind)), " during core_rst_n"});
+    end
+    clear_refused("during core_rst_n");
+    wait_pclk(4);
+    @(negedge pclk);
+    core_rst_n = 1'b1;
+    wait_core_out_of_reset("after core_rst_n");
+    expect_read(ADDR_OVERRUN, 32'h0, "OVERRUN after core_rst_n");
+  endtask
+
+  task automatic clear_during_capture();
+    bit reached;
+    reg_write(ADDR_CAPTURE_START, 32'h1);
+    poll(ADDR_STATUS, STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE, STATUS_CAPTURE_BUSY, 10, "STATUS.CAPTURE_BUSY before the clear", reached);
+    drops_on();
+    wait_ticks($urandom_range(300, 100));
+    clear_and_check(clear_bits(2), $urandom_range(40, 0), "clear while a capture runs");
+    expect_read_masked(ADDR_STATUS, STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE, STATUS_CAPTURE_BUSY, "capture still running after the clear");
+    settle_counts("after the clear during the capture");
+  endtask
+
+  // design review R9 with the clear: CLK_SEL = 1 while clk_b is stopped
+  task automatic clear_no_branch();
+    logic [31:0] old_counts;
+    bit reached;
+    make_drops($urandom_range(60, 20));
+    settle_counts("before clk_b stops");
+    idle_streams();
+    old_counts = expected_overrun();
+    run_b = 1'b0;
+    wait_pclk(4);
+    reg_write(ADDR_CLK_SEL, 32'h1);
+    poll(ADDR_CLK_STATUS, 32'h3, 32'h0, 30, "CLK_STATUS with clk_b stopped and CLK_SEL = 1", reached);
+    for (int kind = 0; kind < 3; kind++) begin
+      expect_error(1'b1, ADDR_OVERRUN, clear_bits(kind), 4'hF, AT_ONCE_PCLK, {"clear of ", clear_name(clear_bits(kind)), " with no branch active"});
+    end
+    clear_refused("no branch active");
+    reg_write(ADDR_CLK_SEL, 32'h0);
+    poll(ADDR_CLK_STATUS, 32'h3, 32'h1, 30, "CLK_STATUS after CLK_SEL = 0", reached);
+    run_b = 1'b1;
+    wait_pclk(COPY_SETTLE_PCLK);
+    expect_read(ADDR_OVERRUN, old_counts, "OVERRUN after the clears with no branch active");
+  endtask
+
+  // a clear in the first pclk cycle after CLK_SEL = 1 with clk_b stopped:
+  // refused at once, done on A, or timed out and done after CLK_SEL = 0
+  task automatic clear_switch_to_stopped_b(input int trial);
+    string what;
+    logic [31:0] bits;
+    logic [31:0] old_counts;
+    logic [31:0] new_counts;
+    logic [31:0] data;
+    int status;
+    int cycles;
+    longint start;
+    longint stop;
+    bit reached;
+    bit timed_out;
+    bits = clear_bits($urandom_range(2, 0));
+    what = $sformatf("clear of %s after CLK_SEL = 1 with clk_b stopped, trial %0d", clear_name(bits), trial);
+    make_drops($urandom_range(60, 20));
+    settle_counts(what);
+    idle_streams();
+    old_counts = expected_overrun();
+    new_counts = cleared_overrun(old_counts, bits);
+    run_b = 1'b0;
+    wait_pclk($urandom_range(4, 1));
+    reg_write(ADDR_CLK_SEL, 32'h1);
+    overrun_write(bits, 4'hF, status, cycles, start, stop);
+    timed_out = (status == APB_ERROR && cycles > AT_ONCE_PCLK);
+    check(status == APB_OKAY || (status == APB_ERROR && (cycles <= AT_ONCE_PCLK
+          || (cycles >= ACCESS_TIMEOUT_PCLK - 2 && cycles <= ACCESS_TIMEOUT_PCLK + 6))),
+          $sformatf("%s: ended with %s after %0d pclk cycles", what, status_name(status), cycles));
+    if (timed_out) begin
+      expect_read_masked(ADDR_STATUS, STATUS_ABANDONED, STATUS_ABANDONED, {what, ": STATUS.ABANDONED after the time-out"});
+      expect_read(ADDR_OVERRUN, old_counts, {what, ": OVERRUN before the abandoned clear lands"});
+      expect_error(1'b1, ADDR_OVERRUN, bits, 4'hF, AT_ONCE_PCLK, {what, ": another clear while the first is abandoned"});
+    end
+    reg_write(ADDR_CLK_SEL, 32'h0);
+    poll(ADDR_CLK_STATUS, 32'h3, 32'h1, 30, {what, ": CLK_STATUS after CLK_SEL = 0"}, reached);
+    poll(ADDR_STATUS, STATUS_ABANDONED, 32'h0, 40, {what, ": STATUS.ABANDONED after CLK_SEL = 0"}, reached);
+    run_b = 1'b1;
+    wait_pclk(COPY_SETTLE_PCLK);
+    reg_read(ADDR_OVERRUN, data);
+    if (status == APB_OKAY || timed_out) begin
+      check(data === new_counts, $sformatf("%s: ended %s after %0d cycles, OVERRUN reads %s, expected %s", what,
+                                      status_name(status), cycles, hex(data), hex(new_counts)));
+      forget_cleared(bits, new_counts);
+    end else begin
+      check(data === old_counts, $sformatf("%s: refused at once, OVERRUN reads %s, expected %s", what, hex(data), hex(old_counts)));
+    end
+    note($sformatf("%s: %s after %0d pclk cycles", what, status_name(status), cycles));
+  endtask
+
+  // func_B: clk_b stops while the clear is in flight, so it times out; clk_b
+  // runs again (after CLK_SEL = 0 on the last trial) and the clear lands
+  task automatic clear_times_out(input int offset, input bit back_to_a);
+    string what;
+    logic [31:0] bits;
+    logic [31:0] old_counts;
+    logic [31:0] new_counts;
+    logic [31:0] data;
+    logic [31:0] state;
+    int status;
+    int cycles;
+    longint start;
+    longint stop;
+    bit reached;
+    bit done;
+    bits = clear_bits($urandom_range(2, 0));
+    what = $sformatf("clear of %s with clk_b stopping %0d.%0d pclk cycles in", clear_name(bits), offset / 2, 5 * (offset % 2));
+    make_drops($urandom_range(60, 20));
+    settle_counts(what);
+    idle_streams();
+    old_counts = expected_overrun();
+    new_counts = cleared_overrun(old_counts, bits);
+    apb_sync();
+    done = 1'b0;
+    fork
+      begin
+        overrun_write(bits, 4'hF, status, cycles, start, stop);
+        done = 1'b1;
+      end
+    join_none
+    delay_ps(offset * half_p_ps + 2 * $urandom_range(300, 100));
+    run_b = 1'b0;
+    wait (done);
+    if (status == APB_OKAY) begin
+      expect_read(ADDR_OVERRUN, new_counts, {what, ": OVERRUN after the clear ended OKAY"});
+      note($sformatf("%s: OKAY after %0d pclk cycles", what, cycles));
+    end else begin
+      check(status == APB_ERROR && cycles >= ACCESS_TIMEOUT_PCLK - 2 && cycles <= ACCESS_TIMEOUT_PCLK + 6,
+            $sformatf("%s: ended with %s after %0d pclk cycles, expected PSLVERR at the 64-cycle time-out", what,
+                      status_name(status), cycles));
+      expect_read(ADDR_OVERRUN, old_counts, {what, ": OVERRUN with clk_b stopped after the time-out"});
+      reg_read(ADDR_STATUS, state);
+      if ((state & STATUS_ABANDONED) != 0) begin
+        expect_error(1'b1, ADDR_OVERRUN, clear_bits($urandom_range(2, 0)), 4'hF, AT_ONCE_PCLK, {what, ": clear while STATUS.ABANDONED is set"});
+        expect_error(1'b0, tap_address(1, 1'b0), '0, 4'h0, AT_ONCE_PCLK, {what, ": tap read while the clear is abandoned"});
+        clear_refused({what, ", abandoned"});
+      end
+      note($sformatf("%s: timed out with STATUS %s", what, hex(state)));
+    end
+    if (back_to_a) begin
+      reg_write(ADDR_CLK_SEL, 32'h0);
+      expect_read(ADDR_CLK_STATUS, 32'h2, {what, ": branch B stays on while clk_b is stopped"});
+    end
+    run_b = 1'b1;
+    if (back_to_a) begin
+      poll(ADDR_CLK_STATUS, 32'h3, 32'h1, 30, {what, ": CLK_STATUS after clk_b restarts"}, reached);
+      drive_b = 1'b0;
+      allow_a = 1'b1;
+      allow_b = 1'b0;
+    end
+    poll(ADDR_STATUS, STATUS_ABANDONED, 32'h0, 40, {what, ": STATUS.ABANDONED after clk_b restarts"}, reached);
+    wait_pclk(COPY_SETTLE_PCLK);
+    expect_read(ADDR_OVERRUN, new_counts, {what, ": OVERRUN once the clear has landed"});
+    forget_cleared(bits, new_counts);
+  endtask
+
+  task automatic reset_while_idle(input bit core, input string what);
+    idle_streams();
+    @(negedge pclk);
+    pulse_resets(core, !core, RESET_MIN_PCLK * 2 * half_p_ps);
+    wait_core_out_of_reset({what, ": after the reset"});
+    wait_pclk(COPY_SETTLE_PCLK);
+    expect_read(ADDR_OVERRUN, expected_overrun(), {what, ": OVERRUN after the reset"});
+    if (core) seed_taps();
+  endtask
+
+  // a clear in the first pclk cycle after CLK_SEL changes, both clocks running
+  task automatic clear_across_switch(input bit to_b, input string what);
+    logic [31:0] bits;
+    logic [31:0] old_counts;
+    logic [31:0] new_counts;
+    logic [31:0] data;
+    int status;
+    int cycles;
+    longint start;
+    longint stop;
+    bit reached;
+    bits = clear_bits($urandom_range(2, 0));
+    make_drops($urandom_range(60, 20));
+    settle_counts(what);
+    idle_streams();
+    old_counts = expected_overrun();
+    new_counts = cleared_overrun(old_counts, bits);
+    wait_pclk($urandom_range(7, 0));
+    delay_ps(2 * $urandom_range(2000, 0));
+    reg_write(ADDR_CLK_SEL, {31'h0, to_b});
+    overrun_write(bits, 4'hF, status, cycles, start, stop);
+    check(status == APB_OKAY || (status == APB_ERROR && cycles <= AT_ONCE_PCLK),
+          $sformatf("%s: clear of %s ended with %s after %0d pclk cycles", what, clear_name(bits), status_name(status), cycles));
+    reg_read(ADDR_OVERRUN, data);
+    check(data === ((status == APB_OKAY) ? new_counts : old_counts),
+          $sformatf("%s: clear of %s ended %s, OVERRUN reads %s, expected %s", what, clear_name(bits), status_name(status),
+                    hex(data), hex((status == APB_OKAY) ? new_counts : old_counts)));
+    if (status == APB_OKAY) forget_cleared(bits, new_counts);
+    poll(ADDR_CLK_STATUS, 32'h3, to_b ? 32'h2 : 32'h1, 30, {what, ": CLK_STATUS after the switch"}, reached);
+    drive_b = to_b;
+    allow_a = !to_b;
+    allow_b = to_b;
+    wait_pclk(COPY_SETTLE_PCLK);
+    expect_read(ADDR_OVERRUN, expected_overrun(), {what, ": counts kept across the switch"});
+    note($sformatf("%s: clear of %s ended %s", what, clear_name(bits), status_name(status)));
+  endtask
+
+  task automatic test_overrun_clear();
+    logic [31:0] unused;
+    int status;
+    int cycles;
+    start_run();
+    expect_read(ADDR_OVERRUN, 32'h0, "OVERRUN after power-on");
+    apb_xfer(1'b1, ADDR_ID, 32'h0, 4'hF, unused, status, cycles);
+    plain_write_cycles = cycles;
+    check(status == APB_OKAY, "write of ID");
+
+    // single clears, writes that clear nothing, the read right after the clear
+    seed_taps();
+    make_drops(40);
+    settle_counts("first drops");
+    clear_refused("func_A");
+    clear_each_alone("func_A");
+    clear_then_read_at_once(32, "func_A read at once");
+
+    // mid-traffic and at saturation
+    clear_mid_traffic(9, "func_A mid-traffic");
+    clear_saturated();
+    clear_during_capture();
+    check_taps("taps after the clears");
+
+    // resets
+    for (int offset = 0; offset < 12; offset++) clear_meets_reset(1'b1, offset);
+    for (int offset = 0; offset < 12; offset++) clear_meets_reset(1'b0, offset);
+    for (int kind = 0; kind < 3; kind++) begin
+      clear_after_reset(kind);
+      clear_after_reset(kind);
+    end
+    clear_in_core_reset();
+    seed_taps();
+    clear_each_alone("after the resets");
+
+    // clocks
+    clear_no_branch();
+    for (int trial = 0; trial < 4; trial++) clear_switch_to_stopped_b(trial);
+    clear_across_switch(1'b1, "A to B");
+    clear_mid_traffic(3, "func_B mid-traffic");
+    clear_then_read_at_once(16, "func_B read at once");
+    // Each sweep follows a reset and lands seven clears, so the two sweeps
+    // start from an even and an odd number of clears since a reset.
+    reset_while_idle(1'b1, "func_B");
+    for (int offset = 0; offset < 7; offset++) clear_times_out(offset, 1'b0);
+    reset_while_idle(1'b0, "func_B");
+    for (int offset = 1; offset < 8; offset++) clear_times_out(offset, 1'b0);
+    clear_across_switch(1'b0, "B to A");
+    clear_across_switch(1'b1, "A to B again");
+    clear_times_out(2, 1'b1);
+    clear_across_switch(1'b1, "A to B after the time-out");
+    clear_across_switch(1'b0, "B to A after the time-out");
+    clear_each_alone("func_A at the end");
+    check_taps("taps at the end");
+    idle_streams();
+    check(short_cycles == 0, "no short clk_core cycle seen at rx_out_valid");
+    note($sformatf("clears without drops took %0d to %0d pclk cycles, a write of ID %0d", clear_cycles_min, clear_cycles_max,
+                   plain_write_cycles));
+    note($sformatf("%0d clears checked against a landing edge, %0d pinned to one edge, %0d of them with a drop counted at that edge",
+                   clears_done, clears_pinned, clears_met));
+  endtask
+
+  // ---------------------------------------------------------------------
   // main
 
   initial begin
@@ -2347,6 +3102,7 @@
       "apb_errors": test_apb_errors();
       "timing_step": test_timing_step();
       "max_step": test_max_step();
+      "overrun_clear": test_overrun_clear();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
