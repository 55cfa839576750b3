diff -ruN a/rtl/correction_path.sv b/rtl/correction_path.sv
--- a/rtl/correction_path.sv
+++ b/rtl/correction_path.sv
@@ -184,11 +184,28 @@
     end
   end
 
+  // The clk_q edge that changes active_bank toggles swap_flag, and the next
+  // clk_h edge takes the new level into swap_flag_seen. The pulse between the
+  // two is one clk_h cycle at any ratio of the clocks, also when both take
+  // every scan_clk edge, where second no longer marks the clk_q edge.
+  logic swap_flag;
+  logic swap_flag_seen;
+
+  always_ff @(posedge clk_q) begin
+    if (!reset_n) begin
+      swap_flag <= 1'b0;
+    end else if (tag_stage[2][0] && tag_stage[2][1]) begin
+      swap_flag <= ~swap_flag;
+    end
+  end
+
   always_ff @(posedge clk_h) begin
     if (!reset_n) begin
-      swap_done <= 1'b0;
+      swap_flag_seen <= 1'b0;
+      swap_done      <= 1'b0;
     end else begin
-      swap_done <= second & tag_stage[2][0] & tag_stage[2][1];
+      swap_flag_seen <= swap_flag;
+      swap_done      <= swap_flag ^ swap_flag_seen;
     end
   end
 
diff -ruN a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -37,6 +37,9 @@
   logic                   waiting_first_next;
   logic [COUNT_WIDTH-1:0] blank_count;
   logic [COUNT_WIDTH-1:0] blank_count_next;
+  logic [COUNT_WIDTH-1:0] running_count;
+  logic [COUNT_WIDTH-1:0] running_count_next;
+  logic                   in_window_next;
   logic                   blank;
   logic                   blank_next;
 
@@ -49,23 +52,40 @@
     end
   end
 
+  // An event reloads blank_count. The window that was running goes on in
+  // running_count with its own remaining count, so that two windows join
+  // where they overlap or touch and leave a gap where they do not. Events
+  // are at least 8 cycles apart, so the reloaded count has entered its window
+  // before the next event and ends after the window it replaces.
+  always_comb begin
+    running_count_next = '0;
+    if (blank_event) begin
+      if (blank_count != '0) begin
+        running_count_next = blank_count - 1'b1;
+      end
+    end else if (running_count != '0) begin
+      running_count_next = running_count - 1'b1;
+    end
+  end
+
   // A blank runs from the cycle the count enters the window until it reaches
-  // zero, so a second sync inside the window extends it without a gap.
-  assign waiting_first_next = waiting_first && !blank_event;
-  assign blank_next = waiting_first_next
-                   || ((blank_count_next != '0) && (blank_count_next <= COUNT_WIDTH'(WINDOW_TOP)))
-                   || (blank && (blank_count_next != '0));
+  // zero. The blank from rst_n lasts until the first window begins.
+  assign in_window_next     = (blank_count_next != '0) && (blank_count_next <= COUNT_WIDTH'(WINDOW_TOP));
+  assign waiting_first_next = waiting_first && !in_window_next;
+  assign blank_next         = waiting_first_next || in_window_next || (running_count_next != '0);
 
   always_ff @(posedge clk_f) begin
     if (!rst_n) begin
       blank_event   <= 1'b0;
       waiting_first <= 1'b1;
       blank_count   <= '0;
+      running_count <= '0;
       blank         <= 1'b1;
     end else begin
       blank_event   <= blank_start;
       waiting_first <= waiting_first_next;
       blank_count   <= blank_count_next;
+      running_count <= running_count_next;
       blank         <= blank_next;
     end
   end
diff -ruN a/tb/dpd_tb.sv b/tb/dpd_tb.sv
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -87,6 +87,10 @@
   // scan_clk at its specified 100 MHz
   localparam realtime SCAN_PERIOD_NS = 10.0;
 
+  // STATUS is polled for at most this many scan_clk cycles after the sync
+  // of a swap on scan_clk, and a settled swap ends the polling early
+  localparam int SCAN_SETTLE_LIMIT = 2000;
+
   localparam int HISTORY         = 1024;
   localparam int VECTOR_DEPTH    = 16384;
   localparam int ACTION_DEPTH    = 2048;
@@ -234,7 +238,6 @@
   longint zero_to;
   bit     synced_since_reset;
   longint last_sync;
-  longint blank_from;
   longint blank_to;
   int     reset_epoch_f;
   int     reset_epoch_a;
@@ -277,7 +280,6 @@
     zero_to = -1;
     synced_since_reset = 0;
     last_sync = -1000000;
-    blank_from = -1;
     blank_to = -2;
     reset_epoch_f = 0;
     reset_epoch_a = 0;
@@ -298,6 +300,8 @@
     measure_last = 0;
     mismatches = 0;
     failed = 0;
+    faults = 0;
+    first_mismatch = "";
     for (int i = 0; i < HISTORY; i++) begin
       din_history[i] = '0;
       sync_history[i] = 0;
@@ -315,11 +319,20 @@
   int    trace_count;
   bit    trace_only;
 
-  bit failed;
+  bit    failed;
+  int    faults;
+  string first_mismatch;
+
+  // A fault is printed at once and the test goes on, so that one run names
+  // every case that fails. The run then fails at its end.
+  function automatic void fault(string reason);
+    $display("BENCH FAIL %s: %s", test_name, reason);
+    faults++;
+  endfunction
 
   function automatic void fail(string reason);
     if (!failed) begin
-      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
+      $display("BENCH FAIL %s: %s (clk_f cycle %0d, %0.3f ns)", test_name, reason, cycle, $realtime);
     end
     failed = 1;
     $finish;
@@ -328,11 +341,12 @@
   function automatic void mismatch(string what);
     if (failed) return;
     mismatches++;
+    if (mismatches == 1) first_mismatch = what;
     if (mismatches <= MISMATCH_LIMIT) begin
       $display("mismatch: %s", what);
     end
     if (mismatches >= MISMATCH_LIMIT) begin
-      fail($sformatf("%0d output mismatches", mismatches));
+      fail($sformatf("%0d output mismatches, the first: %s", mismatches, first_mismatch));
     end
   endfunction
 
@@ -526,6 +540,12 @@
   // Sync requests from the test program
   // ==========================================================================
 
+  // Re-phase blanks in dout cycles, oldest first. Two of them overlap,
+  // touch or leave a gap when a sync falls inside the blank of another.
+  longint blank_first [$];
+  longint blank_last  [$];
+  bit     sync_in_blank;
+
   bit     sync_requested;
   int     sync_phase;       // wanted (n - last sync) mod 4, or -1
   longint sync_at;          // exact sample, or -1
@@ -540,13 +560,14 @@
     sync_sample = -1;
     dropped_sync_at = -1;
     held_syncs = 0;
+    sync_in_blank = 0;
   end
 
   function automatic bit sync_allowed(longint n);
     if (datapath_in_reset) return 0;
     if (n < release_cycle + SYNC_AFTER_RELEASE) return 0;
     if (n - last_sync < SYNC_SPACING) return 0;
-    if (n <= blank_to + 1) return 0;
+    if (n <= blank_to + 1 && !sync_in_blank) return 0;
     if (synced_since_reset && n <= zero_to) return 0;
     return 1;
   endfunction
@@ -579,7 +600,8 @@
       zero_to = n + BLANK_LENGTH - 1;
       synced_since_reset = 1;
     end else if (expect_rephase) begin
-      blank_from = n + BLANK_START;
+      blank_first.push_back(n + BLANK_START);
+      blank_last.push_back(n + BLANK_LENGTH - 1);
       blank_to = n + BLANK_LENGTH - 1;
       rephase_count++;
     end
@@ -674,6 +696,53 @@
     if (s && n != dropped_sync_at) note_sync(n, rephased);
   endfunction
 
+  // dout cycles that a test follows closely, from the start of one blank
+  // to the end of the next: the first wrong cycle is a fault of its own
+  bit     watch_active;
+  string  watch_name;
+  longint watch_origin;
+  longint watch_from;
+  longint watch_to;
+  bit     watch_failed;
+  int     watch_zero;
+  int     watch_carried;
+
+  initial begin
+    watch_active = 0;
+    watch_name = "";
+    watch_origin = 0;
+    watch_from = 0;
+    watch_to = -1;
+    watch_failed = 0;
+    watch_zero = 0;
+    watch_carried = 0;
+  end
+
+  function automatic bit in_blank(longint c);
+    while (blank_last.size() > 0 && blank_last[0] < c) begin
+      void'(blank_first.pop_front());
+      void'(blank_last.pop_front());
+    end
+    foreach (blank_first[k]) begin
+      if (c >= blank_first[k] && c <= blank_last[k]) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic bit watched(longint c);
+    return watch_active && c >= watch_from && c <= watch_to;
+  endfunction
+
+  function automatic void dout_error(longint c, logic [31:0] wanted, string what);
+    if (!watched(c)) begin
+      mismatch(what);
+    end else if (!watch_failed) begin
+      fault($sformatf("%s, cycle %0d (first sync + %0d): dout %h, expected %h", watch_name, c, c - watch_origin,
+                      dout, wanted));
+      watch_failed = 1;
+    end
+  endfunction
+
   function automatic void check_outputs(longint c);
     bit          zero;
     bit          expected_sync;
@@ -707,12 +776,12 @@
     end
 
     // dout: zero from rst_n until K after the first sync, and in a re-phase blank
-    zero = (zero_from >= 0 && c >= zero_from && (!synced_since_reset || c <= zero_to)) ||
-           (c >= blank_from && c <= blank_to);
+    zero = (zero_from >= 0 && c >= zero_from && (!synced_since_reset || c <= zero_to)) || in_blank(c);
     if (zero) begin
       if (dout !== 32'h0) begin
-        mismatch($sformatf("cycle %0d dout %h, expected 0 (blank)", c, dout));
+        dout_error(c, 32'h0, $sformatf("cycle %0d dout %h, expected 0 (blank)", c, dout));
       end
+      if (watched(c)) watch_zero++;
       if (reference.sum_of(n, sum) && clips(sum)) blanked_clipped++;
       samples_zero++;
       return;
@@ -741,9 +810,10 @@
       $display("trace %0d %h %h %h", n, din_history[int'(n) % HISTORY], dout, expected_word);
     end
     if (dout !== expected_word && !trace_only) begin
-      mismatch($sformatf("cycle %0d dout %h, expected %h (sample %0d, din %h)", c, dout, expected_word, n,
-                         din_history[int'(n) % HISTORY]));
+      dout_error(c, expected_word, $sformatf("cycle %0d dout %h, expected %h (sample %0d, din %h)", c, dout,
+                                             expected_word, n, din_history[int'(n) % HISTORY]));
     end
+    if (watched(c) && expected_word != 32'h0) watch_carried++;
     samples_checked++;
     void'(reference.sum_of(n, sum));
     if (clips(sum)) note_saturation(rise_time[int'((c - 1) % RISE_DEPTH)], sum);
@@ -1475,6 +1545,66 @@
   // phases
   // ==========================================================================
 
+  // A second sync this many cycles after a re-phasing one. From 109 to 111
+  // it falls in phase 1 to 3 of the new grid and its blank leaves a gap of
+  // one to three cycles after the first; 113 leaves five, 107 overlaps the
+  // first blank by one cycle, and 108 and 112 fall in phase 0 and blank
+  // nothing.
+  int pair_distances [7] = '{109, 110, 111, 107, 108, 112, 113};
+
+  // Every dout cycle from the first blank's start to the second's end is
+  // judged, and the bench's own counts of blanked and carried cycles are
+  // held to the distance.
+  task automatic sync_pair(int distance, int phase);
+    logic [31:0] status;
+    longint first;
+    longint second;
+    bit rephases;
+    int zero_wanted;
+    int carried_wanted;
+
+    first = in_phase(next_sample + 16, phase);
+    second = first + distance;
+    rephases = distance % 4 != 0;
+    zero_wanted = 0;
+    carried_wanted = 0;
+    for (longint c = first + BLANK_START; c < second + BLANK_LENGTH; c++) begin
+      if (c < first + BLANK_LENGTH || (rephases && c >= second + BLANK_START)) zero_wanted++;
+      else carried_wanted++;
+    end
+
+    watch_name = $sformatf("syncs %0d cycles apart", distance);
+    watch_origin = first;
+    watch_from = first + BLANK_START;
+    watch_to = second + BLANK_LENGTH - 1;
+    watch_failed = 0;
+    watch_zero = 0;
+    watch_carried = 0;
+    watch_active = 1;
+
+    sync_at_sample(first);
+    sync_in_blank = 1;
+    sync_at_sample(second);
+    sync_in_blank = 0;
+    wait_sample(watch_to + 2);
+    watch_active = 0;
+
+    if (verbose) begin
+      $display("%s from sample %0d: %0d blanked and %0d carried cycles", watch_name, first, watch_zero,
+               watch_carried);
+    end
+    if (watch_zero != zero_wanted || watch_carried != carried_wanted) begin
+      fail($sformatf("%s: bench judged %0d blanked and %0d carried cycles, expected %0d and %0d", watch_name,
+                     watch_zero, watch_carried, zero_wanted, carried_wanted));
+    end
+
+    read_status(status);
+    require(status[STATUS_REPHASED], $sformatf("%s: REPHASED clear", watch_name));
+    require(status[STATUS_CORRECTION] && status[STATUS_ACTIVE_BANK] == 1,
+            $sformatf("%s: a re-phase changed the bank state", watch_name));
+    write_okay(ADDRESS_STATUS, 32'h1 << STATUS_REPHASED);
+  endtask
+
   task automatic test_phases();
     logic [31:0] status;
     int order [8];
@@ -1510,6 +1640,12 @@
     end
     require(rephase_count == 6, "not every phase was taken");
     wait_cycles(400);
+
+    // A second sync inside the blank of a re-phasing one
+    foreach (pair_distances[k]) begin
+      sync_pair(pair_distances[k], 1 + k % 3);
+    end
+    wait_cycles(200);
   endtask
 
   // ==========================================================================
@@ -2686,6 +2822,75 @@
     repeat (count) @(negedge scan_clk);
   endtask
 
+  task automatic scan_sync(output longint taken);
+    @(negedge scan_clk);
+    sync_in = 1'b1;
+    taken = scan_cycle + 1;
+    @(negedge scan_clk);
+    sync_in = 1'b0;
+  endtask
+
+  // Only SWAP_PENDING and ACTIVE_BANK are judged: with scan_en low the other
+  // STATUS bits are not defined. STATUS is polled from the sync on, and a
+  // state not reached within SCAN_SETTLE_LIMIT cycles is a fault.
+  task automatic scan_swap_settles(string which, longint taken, int bank);
+    logic [31:0] status;
+    bit settled;
+    string seen;
+
+    do begin
+      read_status(status);
+      settled = !status[STATUS_SWAP_PENDING] && status[STATUS_ACTIVE_BANK] == bank[0];
+    end while (!settled && scan_cycle < taken + SCAN_SETTLE_LIMIT);
+
+    if (settled) begin
+      $display("scan_clk: %s swap settled %0d scan_clk cycles after its sync", which, scan_cycle - taken);
+      return;
+    end
+    seen = "";
+    if (status[STATUS_ACTIVE_BANK] != bank[0]) seen = $sformatf("ACTIVE_BANK not %0d", bank);
+    if (status[STATUS_SWAP_PENDING]) seen = {seen, (seen == "") ? "" : ", ", "SWAP_PENDING stuck at 1"};
+    fault($sformatf("%s swap on scan_clk: STATUS %h %0d scan_clk cycles after the sync, expected ACTIVE_BANK %0d and SWAP_PENDING 0 (%s)",
+                    which, status, scan_cycle - taken, bank, seen));
+  endtask
+
+  // The swap must be pending from the command on, and hold off table writes
+  task automatic scan_swap_request(string which);
+    logic [31:0] status;
+    logic [1:0] response;
+    bit completed;
+
+    write_expect(ADDRESS_COMMAND, 32'h1, OKAY, {which, " COMMAND.SWAP on scan_clk"});
+    read_status(status);
+    if (!status[STATUS_SWAP_PENDING]) begin
+      fault($sformatf("%s COMMAND.SWAP on scan_clk: STATUS %h, expected SWAP_PENDING 1", which, status));
+    end
+    axi_write_raw(table_address(0, 0, 0), 32'h0, 4'hF, response, completed);
+    require(completed, "table write on scan_clk not answered");
+    if (response != SLVERR) begin
+      fault($sformatf("table write while the %s swap is pending on scan_clk: answered %b, expected SLVERR", which,
+                      response));
+    end
+  endtask
+
+  // A whole table word goes to the new shadow bank once the swap is over
+  task automatic scan_table_write(string which, int index);
+    logic [1:0] response;
+    bit completed;
+    logic [15:0] address;
+
+    for (int upper = 0; upper < 2; upper++) begin
+      address = table_address(0, index, upper[0]);
+      axi_write_raw(address, 32'(index + upper), 4'hF, response, completed);
+      require(completed, "table write on scan_clk not answered");
+      if (response != OKAY) begin
+        fault($sformatf("table write after the %s swap on scan_clk: %s half at %h answered %b, expected OKAY",
+                        which, upper ? "upper" : "lower", address, response));
+        return;
+      end
+    end
+  endtask
+
   // Every root takes scan_clk and the root ICGs stay open, so each domain
   // advances once per scan_clk cycle: a sync reaches sync_out after L of them.
   task automatic check_scan_clocks();
@@ -2693,15 +2898,20 @@
     longint taken;
     int measured;
 
+    // scan_mode changes only while every clock is low
     functional_clocks_stopped = 1;
     flag_tracked = 0;
+    wait (clk_f === 1'b0 && aclk === 1'b0 && scan_clk === 1'b0);
     scan_mode = 1'b1;
+    scan_en = 1'b0;
     scan_clock_running = 1;
+
+    // Both resets at their minimum length
     assert_datapath_reset();
     assert_axi_reset();
-    wait_scan_cycles(RESET_F_CYCLES);
+    wait_scan_cycles(RESET_A_CYCLES);
     release_axi_reset();
-    wait_scan_cycles(2);
+    wait_scan_cycles(RESET_F_CYCLES - RESET_A_CYCLES);
     release_datapath_reset();
 
     // aclk root
@@ -2713,14 +2923,9 @@
     wait_datapath_ready();
     write_okay(ADDRESS_CONTROL, 32'h1);
     read_check(ADDRESS_CONTROL, 32'h1, "CONTROL on scan_clk");
-    write_okay(ADDRESS_COMMAND, 32'h1);
 
     // Sync chain on clk_f registers
-    @(negedge scan_clk);
-    sync_in = 1'b1;
-    taken = scan_cycle + 1;
-    @(negedge scan_clk);
-    sync_in = 1'b0;
+    scan_sync(taken);
     while (sync_out !== 1'b1 && scan_cycle < taken + LATENCY + 8) begin
       require(sync_out === 1'b0, "sync_out unknown on scan_clk");
       @(negedge scan_clk);
@@ -2732,12 +2937,22 @@
     @(negedge scan_clk);
     require(sync_out === 1'b0, "sync_out longer than one scan_clk cycle");
 
-    // clk_q: the swap acts at the sync
-    status = '0;
-    for (int poll = 0; poll < 20 && !status[STATUS_ACTIVE_BANK]; poll++) begin
-      read_status(status);
+    // Swap to bank 1 at a sync, through the clk_q and clk_h stages
+    scan_swap_request("first");
+    scan_sync(taken);
+    scan_swap_settles("first", taken, 1);
+    scan_table_write("first", 1);
+
+    // And back to bank 0
+    scan_swap_request("second");
+    scan_sync(taken);
+    scan_swap_settles("second", taken, 0);
+    scan_table_write("second", 2);
+    read_status(status);
+    if (status[STATUS_SWAP_PENDING] || status[STATUS_ACTIVE_BANK]) begin
+      fault($sformatf("STATUS %h on scan_clk after the table write, expected ACTIVE_BANK 0 and SWAP_PENDING 0",
+                      status));
     end
-    require(status[STATUS_ACTIVE_BANK], "swap did not act on scan_clk");
 
     // Functional mode again, from both resets
     assert_datapath_reset();
@@ -2877,7 +3092,10 @@
   //                multicarrier traffic against the model's vectors, a second
   //                swap against the sample-level reference; throughput, latency
   //   phases       syncs in each of the four divider phases with the correction
-  //                active: blanking, REPHASED and its clearing, sync_out
+  //                active: blanking, REPHASED and its clearing, sync_out; a
+  //                second sync 107 to 113 cycles after a re-phasing one, so
+  //                that the two blanks overlap, touch or leave a gap of one
+  //                to five cycles, every cycle between them judged
   //   bypass       four rst_n-to-sync timings without a swap: dout is din
   //                delayed, latency unchanged; also after an active correction;
   //                a sync in the last cycle held off by the reset synchronizer
@@ -2909,9 +3127,10 @@
   //                then the correction disabled, against the model's vectors
   //   registers    first, in scan mode with scan_en low, every root on scan_clk:
   //                register and datapath transfers, a sync to sync_out in L
-  //                scan_clk cycles, a swap; then ID, LATENCY, CONFIG, reset
-  //                values, unmapped addresses, write strobes, write-only
-  //                reads, W1C, read and write together
+  //                scan_clk cycles, two swaps, each pending from its command
+  //                to its end and followed by a table write; then ID,
+  //                LATENCY, CONFIG, reset values, unmapped addresses, write
+  //                strobes, write-only reads, W1C, read and write together
   //
   // Review findings and where they are checked
   //
@@ -2987,7 +3206,8 @@
     endcase
 
     wait_cycles(LATENCY + 8);
-    if (mismatches > 0) fail($sformatf("%0d output mismatches", mismatches));
+    if (faults > 0) fail($sformatf("%0d faults reported above", faults));
+    if (mismatches > 0) fail($sformatf("%0d output mismatches, the first: %s", mismatches, first_mismatch));
     if (samples_checked == 0) fail("no output sample checked");
     if (!failed) print_latency();
     if (!failed) begin
