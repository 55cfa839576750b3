diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv	2026-12-24 06:48:18.330230713 +0000
+++ b/rtl/axi_regs.sv	2026-12-24 07:21:12.951595479 +0000
@@ -45,13 +45,17 @@
   input  logic        status_active_bank,
   input  logic        status_correction,
   input  logic        rephase_flag,
-  output logic        rephase_ack
+  output logic        rephase_ack,
+
+  // saturation hand-over from the clk_f side (release 1.2)
+  input  logic        saturation_request,
+  output logic        saturation_ack
 );
 
   import dpd_pkg::LATENCY;
 
   localparam int          ENGINES        = BRANCHES / 2;
-  localparam logic [31:0] ID_VALUE       = 32'h4450_4401;
+  localparam logic [31:0] ID_VALUE       = 32'h4450_4402;
   localparam logic [1:0]  RESPONSE_OKAY  = 2'b00;
   localparam logic [1:0]  RESPONSE_ERROR = 2'b10;
 
@@ -111,6 +115,8 @@
   logic        correction;
   logic        rephase_seen;
   logic        datapath_reset;
+  logic        saturation_seen;
+  logic        saturated;
   logic [31:0] status_value;
 
   logic        transfer_start;
@@ -172,7 +178,7 @@
 
   // The status synchronizers refill in two cycles after the aclk reset,
   // before the earliest execute state can read them.
-  assign status_value = {24'd0, correction, staged, datapath_reset, active_bank, rephased,
+  assign status_value = {23'd0, saturated, correction, staged, datapath_reset, active_bank, rephased,
                          capture_done, capture_pending, swap_pending};
 
   // ==========================================================================
@@ -432,4 +438,36 @@
     end
   end
 
+  // ==========================================================================
+  // Saturation flag (release 1.2)
+  // ==========================================================================
+
+  // The request level from clk_f passes a two-flop synchronizer, and
+  // saturation_ack is that level one cycle later: each rising edge of the
+  // request sets SATURATED once. Neither has a reset. While aresetn holds
+  // the flag at 0 they keep following the request, so a hand-over that ran
+  // before or during the reset ends without setting the flag afterwards.
+  sync_2ff u_sync_saturation (
+    .clk   (aclk),
+    .rst_n (1'b1),
+    .d     (saturation_request),
+    .q     (saturation_seen)
+  );
+
+  always_ff @(posedge aclk) begin
+    saturation_ack <= saturation_seen;
+  end
+
+  // set wins over a write-one-to-clear in the same cycle
+  always_ff @(posedge aclk) begin
+    if (!rst_a_n) begin
+      saturated <= 1'b0;
+    end else if (saturation_seen && !saturation_ack) begin
+      saturated <= 1'b1;
+    end else if (state == STATE_WRITE_EXECUTE && !write_reject && word_address == ADDRESS_STATUS &&
+                 write_data[8]) begin
+      saturated <= 1'b0;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/dpd.sv b/rtl/dpd.sv
--- a/rtl/dpd.sv	2026-12-24 06:48:18.330693240 +0000
+++ b/rtl/dpd.sv	2026-12-24 06:48:26.879523918 +0000
@@ -113,6 +113,8 @@
   logic        status_correction;
   logic        rephase_flag;
   logic        rephase_ack;
+  logic        saturation_request;
+  logic        saturation_ack;
 
   logic [31:0] cfg_freq;
   logic        cfg_enable;
@@ -172,7 +174,9 @@
     .status_active_bank     (status_active_bank),
     .status_correction      (status_correction),
     .rephase_flag           (rephase_flag),
-    .rephase_ack            (rephase_ack)
+    .rephase_ack            (rephase_ack),
+    .saturation_request     (saturation_request),
+    .saturation_ack         (saturation_ack)
   );
 
   control_regs u_control (
@@ -393,7 +397,9 @@
     .blank_start  (blank_start),
     .dout         (dout),
     .sync_out     (sync_out),
-    .cap_out_pair (cap_out_pair)
+    .cap_out_pair (cap_out_pair),
+    .saturation_request (saturation_request),
+    .saturation_ack     (saturation_ack)
   );
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv	2026-12-24 06:48:18.330984707 +0000
+++ b/rtl/output_stage.sv	2026-12-24 07:21:12.952034943 +0000
@@ -14,7 +14,11 @@
   input  logic        blank_start,
   output logic [31:0] dout,
   output logic        sync_out,
-  output logic [63:0] cap_out_pair
+  output logic [63:0] cap_out_pair,
+
+  // saturation hand-over to the aclk side (release 1.2)
+  output logic        saturation_request,
+  input  logic        saturation_ack
 );
 
   // --------------------------------------------------------------------------
@@ -153,4 +157,50 @@
 
   assign cap_out_pair = capture_stage[CAPTURE_WAIT];
 
+  // --------------------------------------------------------------------------
+  // Saturation events (release 1.2)
+  // --------------------------------------------------------------------------
+
+  // saturation is 1 in exactly the cycles in which dout carries a value that
+  // the saturation changed, in I or in Q. A sum at +32767 or -32768 is not
+  // changed, and a blanked sample is not a result.
+  function automatic logic clipped(input logic [16:0] value);
+    return value[16] ^ value[15];
+  endfunction
+
+  logic saturation;
+  logic saturation_pending;
+  logic saturation_ack_seen;
+
+  // The hand-over runs from clk_f straight to aclk as a four-phase handshake:
+  // the request level rises when a saturation is waiting and the last
+  // hand-over has ended (request and acknowledge low), and falls when the
+  // acknowledge is seen. A saturation that arrives while a hand-over runs is
+  // kept in saturation_pending and starts the next one, so none is dropped.
+  sync_2ff u_sync_saturation_ack (
+    .clk   (clk_f),
+    .rst_n (rst_n),
+    .d     (saturation_ack),
+    .q     (saturation_ack_seen)
+  );
+
+  always_ff @(posedge clk_f) begin
+    if (!rst_n) begin
+      saturation         <= 1'b0;
+      saturation_pending <= 1'b0;
+      saturation_request <= 1'b0;
+    end else begin
+      saturation <= !blank && (clipped(total[0]) || clipped(total[1]));
+      if (!saturation_request && !saturation_ack_seen && (saturation || saturation_pending)) begin
+        saturation_request <= 1'b1;
+        saturation_pending <= 1'b0;
+      end else begin
+        if (saturation_request && saturation_ack_seen) begin
+          saturation_request <= 1'b0;
+        end
+        saturation_pending <= saturation_pending || saturation;
+      end
+    end
+  end
+
 endmodule
diff -ruN a/tb/dpd_reference.sv b/tb/dpd_reference.sv
--- a/tb/dpd_reference.sv	2026-12-24 06:48:18.331358557 +0000
+++ b/tb/dpd_reference.sv	2026-12-24 08:05:37.537314973 +0000
@@ -123,6 +123,7 @@
     // Results by sample index
     logic [31:0] y_word  [OUTPUT_DEPTH];
     bit          y_known [OUTPUT_DEPTH];
+    complex_t    y_sum   [OUTPUT_DEPTH];
     longint      newest_output;
 
     // Entries that a lookup read with a non-zero sample since the last clear
@@ -152,6 +153,7 @@
       for (int t = 0; t < OUTPUT_DEPTH; t++) begin
         y_word[t] = '0;
         y_known[t] = 0;
+        y_sum[t] = cplx(0, 0);
       end
       newest_output = -1;
       reset();
@@ -449,6 +451,7 @@
       complex_t u2;
       complex_t value;
       complex_t w;
+      complex_t sum;
       complex_t y;
       bit known;
       bit part_known;
@@ -477,7 +480,9 @@
         upsampled(p - 3, offset, u2, known);
       end
       w = csat(crnd(cmul(u2, nco_history[slot]), 15));
-      y = csat(cadd(x_history[slot], w));
+      sum = cadd(x_history[slot], w);
+      y = csat(sum);
+      y_sum[int'(m) % OUTPUT_DEPTH] = sum;
       y_word[int'(m) % OUTPUT_DEPTH] = pack_word(y);
       y_known[int'(m) % OUTPUT_DEPTH] = known;
       newest_output = m;
@@ -495,6 +500,16 @@
       return 1;
     endfunction
 
+    // The output add's sum for y[m] before its saturation, on the same terms
+    function bit sum_of(longint m, output complex_t sum);
+      if (m > newest_output || m < newest_output - OUTPUT_DEPTH + 1 || m < 0) begin
+        sum = cplx(0, 0);
+        return 0;
+      end
+      sum = y_sum[int'(m) % OUTPUT_DEPTH];
+      return 1;
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/dpd_tb.sv b/tb/dpd_tb.sv
--- a/tb/dpd_tb.sv	2026-12-24 06:48:18.331412288 +0000
+++ b/tb/dpd_tb.sv	2026-12-24 08:05:37.536708736 +0000
@@ -21,7 +21,7 @@
   localparam int RESET_A_CYCLES = 16;
   localparam int SYNC_SPACING   = 8;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4450_4401;
+  localparam logic [31:0] ID_VALUE     = 32'h4450_4402;
   localparam logic [31:0] CONFIG_VALUE = 32'((ENGINES << 4) | BRANCHES);
 
   // Register map
@@ -44,6 +44,14 @@
   localparam int STATUS_DATAPATH_RESET  = 5;
   localparam int STATUS_STAGED          = 6;
   localparam int STATUS_CORRECTION      = 7;
+  localparam int STATUS_SATURATED       = 8;
+
+  // STATUS.SATURATED in aclk cycles: visible after dout carries the sample,
+  // without and with a hand-over running, and the window before rst_n in
+  // which a saturation can be lost
+  localparam int SATURATION_BOUND        = 16;
+  localparam int SATURATION_BOUND_IDLE   = 5;
+  localparam int SATURATION_RESET_WINDOW = 14;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -337,7 +345,8 @@
     SOURCE_RANDOM,
     SOURCE_MULTITONE,
     SOURCE_FULL_SCALE,
-    SOURCE_TONE
+    SOURCE_TONE,
+    SOURCE_CONSTANT
   } source_t;
 
   source_t source;
@@ -347,7 +356,12 @@
   int      pattern;
   int      pattern_left;
 
+  // Constant source, and lone samples that replace the source by index
+  logic [31:0] constant_word;
+  logic [31:0] pulse_word [longint];
+
   initial begin
+    constant_word = '0;
     source = SOURCE_ZERO;
     source_amplitude = 0;
     pattern = 0;
@@ -439,6 +453,9 @@
       SOURCE_FULL_SCALE: begin
         return full_scale_sample();
       end
+      SOURCE_CONSTANT: begin
+        return constant_word;
+      end
       default: begin
         return '0;
       end
@@ -538,8 +555,13 @@
   // Stream driver and output checker, both at the falling clk_f edge
   // ==========================================================================
 
+  localparam int RISE_DEPTH = 256;
+
+  realtime rise_time [RISE_DEPTH];
+
   always @(posedge clk_f) begin
     cycle = cycle + 1;
+    rise_time[int'(cycle % RISE_DEPTH)] = $realtime;
   end
 
   // dout read after edge c is what the east side takes at edge c + 1, and
@@ -607,6 +629,10 @@
       end
     end else begin
       x = source_sample();
+      if (pulse_word.exists(n)) begin
+        x = pulse_word[n];
+        pulse_word.delete(n);
+      end
       if (sync_requested) begin
         if (sync_at >= 0) begin
           if (n == sync_at) begin
@@ -656,6 +682,7 @@
     bit          known;
     longint      n;
     int          offset;
+    complex_t    sum;
 
     if (!checking) return;
     n = c - LATENCY;
@@ -686,6 +713,7 @@
       if (dout !== 32'h0) begin
         mismatch($sformatf("cycle %0d dout %h, expected 0 (blank)", c, dout));
       end
+      if (reference.sum_of(n, sum) && clips(sum)) blanked_clipped++;
       samples_zero++;
       return;
     end
@@ -717,6 +745,8 @@
                          din_history[int'(n) % HISTORY]));
     end
     samples_checked++;
+    void'(reference.sum_of(n, sum));
+    if (clips(sum)) note_saturation(rise_time[int'((c - 1) % RISE_DEPTH)], sum);
     if (expected_word[31:16] == 16'h7FFF || expected_word[31:16] == 16'h8000 ||
         expected_word[15:0] == 16'h7FFF || expected_word[15:0] == 16'h8000) begin
       samples_saturated++;
@@ -771,6 +801,7 @@
   task automatic assert_datapath_reset();
     away_from_clock_edges();
     rst_n = 1'b0;
+    flag_datapath_reset($realtime);
     datapath_in_reset = 1;
     reset_epoch_f++;
     reset_effect_cycle = cycle + 2;
@@ -794,6 +825,7 @@
   task automatic assert_axi_reset();
     away_from_clock_edges();
     aresetn = 1'b0;
+    flag_axi_reset($realtime);
     reset_epoch_a++;
     s_axi_awvalid = 1'b0;
     s_axi_wvalid = 1'b0;
@@ -807,6 +839,7 @@
   task automatic release_axi_reset();
     away_from_clock_edges();
     aresetn = 1'b1;
+    flag_axi_release($realtime);
   endtask
 
   // rst_n alone for the given number of clk_f periods, from a falling clk_f edge
@@ -877,6 +910,143 @@
   end
 
   // ==========================================================================
+  // STATUS.SATURATED checker
+  // ==========================================================================
+
+  // Every STATUS read of every run is judged against the saturated samples
+  // that dout carried, as the reference gives them. A read takes the flag
+  // somewhere between its address handshake and its response, so a 1 needs
+  // a saturation no later than the response, and a 0 is wrong only once the
+  // bound has passed at the handshake.
+  localparam int SATURATION_HISTORY = 256;
+
+  realtime saturation_times [$];
+  longint  saturation_total;
+  int      saturation_kinds [4];
+  longint  blanked_clipped;
+
+  bit      flag_tracked;
+  realtime flag_allowed_from;
+  realtime flag_required_after;
+  realtime flag_required_at;
+  realtime flag_cleared_at;
+  realtime axi_reset_fell_at;
+  realtime datapath_reset_fell_at;
+
+  realtime read_accepted_at;
+  realtime read_answered_at;
+  realtime write_accepted_at;
+  realtime write_response_at;
+
+  localparam realtime NEVER = 1.0e15;
+
+  initial begin
+    saturation_total = 0;
+    blanked_clipped = 0;
+    for (int k = 0; k < 4; k++) saturation_kinds[k] = 0;
+    flag_tracked = 0;
+    flag_allowed_from = NEVER;
+    flag_required_after = NEVER;
+    flag_required_at = -1.0;
+    flag_cleared_at = -NEVER;
+    axi_reset_fell_at = -NEVER;
+    datapath_reset_fell_at = -NEVER;
+    read_accepted_at = 0;
+    read_answered_at = 0;
+    write_accepted_at = 0;
+    write_response_at = 0;
+  end
+
+  function automatic realtime aclk_cycle();
+    return ACLK_HIGH_NS + ACLK_LOW_NS;
+  endfunction
+
+  function automatic bit clips(complex_t sum);
+    return sum.i > 32767 || sum.i < -32768 || sum.q > 32767 || sum.q < -32768;
+  endfunction
+
+  function automatic void note_saturation(realtime carried, complex_t sum);
+    saturation_total++;
+    if (sum.i > 32767) saturation_kinds[0]++;
+    if (sum.i < -32768) saturation_kinds[1]++;
+    if (sum.q > 32767) saturation_kinds[2]++;
+    if (sum.q < -32768) saturation_kinds[3]++;
+    saturation_times.push_back(carried);
+    if (saturation_times.size() > SATURATION_HISTORY) void'(saturation_times.pop_front());
+    if (flag_tracked && flag_required_at < 0 && carried > flag_required_after &&
+        !within_reset_window(carried, datapath_reset_fell_at)) begin
+      flag_required_at = carried;
+    end
+  endfunction
+
+  // Earliest saturation after a time, or -1
+  function automatic realtime saturation_after(realtime t);
+    foreach (saturation_times[k]) begin
+      if (saturation_times[k] > t) return saturation_times[k];
+    end
+    return -1.0;
+  endfunction
+
+  function automatic realtime saturation_before(realtime t);
+    realtime latest;
+    latest = -NEVER;
+    foreach (saturation_times[k]) begin
+      if (saturation_times[k] <= t) latest = saturation_times[k];
+    end
+    return latest;
+  endfunction
+
+  // A setting in the clear's own cycle wins, so a saturation up to the bound
+  // before the clear's handshake may still show after it.
+  function automatic void flag_cleared(realtime accepted, realtime answered);
+    flag_cleared_at = accepted - real'(SATURATION_BOUND) * aclk_cycle();
+    flag_allowed_from = (flag_cleared_at > axi_reset_fell_at) ? flag_cleared_at : axi_reset_fell_at;
+    if (flag_required_after < NEVER) begin
+      flag_required_after = answered;
+      flag_required_at = saturation_after(answered);
+    end
+  endfunction
+
+  // A saturation that dout carried less than the window before rst_n fell
+  // may be lost. The output check notes a sample half a cycle after its
+  // edge, so rst_n can fall before the note.
+  function automatic bit within_reset_window(realtime carried, realtime fell);
+    return fell >= carried && fell - carried < real'(SATURATION_RESET_WINDOW) * aclk_cycle();
+  endfunction
+
+  function automatic void flag_datapath_reset(realtime fell);
+    datapath_reset_fell_at = fell;
+    if (flag_required_at >= 0 && within_reset_window(flag_required_at, fell)) flag_required_at = -1.0;
+  endfunction
+
+  function automatic void flag_axi_reset(realtime fell);
+    axi_reset_fell_at = fell;
+    flag_allowed_from = fell;
+    flag_required_after = NEVER;
+    flag_required_at = -1.0;
+  endfunction
+
+  // The flag is judged from the first aresetn release after rst_n has acted
+  function automatic void flag_axi_release(realtime rose);
+    if (reset_epoch_f == 0 || scan_mode) return;
+    flag_tracked = 1;
+    flag_required_after = rose + 3.0 * aclk_cycle();
+    flag_required_at = saturation_after(flag_required_after);
+  endfunction
+
+  function automatic void judge_saturated(bit value, realtime accepted, realtime answered);
+    if (!flag_tracked || scan_mode) return;
+    if (value && saturation_before(answered) < flag_allowed_from) begin
+      fail("STATUS.SATURATED reads 1 without a saturation since it was last cleared");
+    end
+    if (!value && flag_required_at >= 0 &&
+        accepted >= flag_required_at + real'(SATURATION_BOUND) * aclk_cycle()) begin
+      fail($sformatf("STATUS.SATURATED still 0 in a read taken %0.1f aclk cycles after a saturation",
+                     (accepted - flag_required_at) / aclk_cycle()));
+    end
+  endfunction
+
+  // ==========================================================================
   // AXI master
   // ==========================================================================
 
@@ -955,6 +1125,8 @@
       b_now = s_axi_bready && s_axi_bvalid === 1'b1;
       b_response = s_axi_bresp;
       if (b_now) write_answered_at = $realtime - AXI_SAMPLE_NS + ACLK_LOW_NS;
+      if (b_now) write_response_at = $realtime - AXI_SAMPLE_NS - ACLK_HIGH_NS;
+      if (aw_now && !aw_done) write_accepted_at = $realtime - AXI_SAMPLE_NS + ACLK_LOW_NS;
       if (b_now && !(aw_done || aw_now) && !(w_done || w_now)) fail("write response before the request");
       @(negedge bus_clock);
       if (epoch != reset_epoch_a) break;
@@ -975,6 +1147,10 @@
     s_axi_wvalid = 1'b0;
     s_axi_bready = 1'b0;
     write_outstanding = 0;
+    if (completed && (address & 16'hFFFC) == ADDRESS_STATUS && strobe == 4'hF && response == OKAY &&
+        data[STATUS_SATURATED]) begin
+      flag_cleared(write_accepted_at, write_response_at);
+    end
   endtask
 
   task automatic axi_read_raw(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
@@ -1007,6 +1183,8 @@
       r_now = s_axi_rready && s_axi_rvalid === 1'b1;
       r_data = s_axi_rdata;
       r_response = s_axi_rresp;
+      if (ar_now && !ar_done) read_accepted_at = $realtime - AXI_SAMPLE_NS + ACLK_LOW_NS;
+      if (r_now) read_answered_at = $realtime - AXI_SAMPLE_NS - ACLK_HIGH_NS;
       if (r_now && !(ar_done || ar_now)) fail("read response before the request");
       @(negedge bus_clock);
       if (epoch != reset_epoch_a) break;
@@ -1024,6 +1202,9 @@
     s_axi_arvalid = 1'b0;
     s_axi_rready = 1'b0;
     read_outstanding = 0;
+    if (completed && (address & 16'hFFFC) == ADDRESS_STATUS && response == OKAY) begin
+      judge_saturated(data[STATUS_SATURATED], read_accepted_at, read_answered_at);
+    end
   endtask
 
   function automatic bit is_table(logic [15:0] address);
@@ -1998,6 +2179,479 @@
     wait_cycles(1500);
     $display("saturated output samples: %0d of %0d", samples_saturated, samples_checked);
     require(samples_saturated > 1000, "too few saturated outputs");
+    test_saturation_flag();
+  endtask
+
+  // ==========================================================================
+  // saturation flag (release 1.2)
+  // ==========================================================================
+
+  // Engine 0 has an aligned gain of 0.5 at every entry and the rest is zero,
+  // so a lone full-scale sample on a zero input clips in its own half only.
+  localparam int      FLAG_GAIN         = 16384;
+  localparam int      CLIP_LEVEL        = 30000;
+  localparam int      PULSE_LEAD        = 8;
+  localparam int      PROBE_STEPS       = 8;
+  localparam int      PENDING_STEPS     = 14;
+  localparam int      CLEAR_ROUNDS      = 8;
+  localparam int      SET_CLEAR_STEPS   = 10;
+  localparam int      PAIR_SPACING      = 160;
+  localparam int      RESET_SWEEP_LAST  = 36;
+  localparam int      AXI_SWEEP_FIRST   = -6;
+  localparam int      AXI_SWEEP_LAST    = 34;
+  localparam realtime REQUEST_MARGIN_NS = 0.06;
+
+  int pending_spacings [4] = '{12, 14, 16, 18};
+
+  localparam string KIND_NAMES [4] = '{"I above +32767", "I below -32768", "Q above +32767", "Q below -32768"};
+
+  // Latest response, in aclk cycles after dout, of a read that still saw 0:
+  // [0] with no hand-over running, [1] behind a running one
+  real visible_zero  [2] = '{0.0, 0.0};
+  int  visible_reads [2] = '{0, 0};
+
+  function automatic logic [31:0] pulse_of(int kind);
+    int amplitude;
+    amplitude = (kind % 2 == 0) ? 32767 : -32768;
+    return (kind >= 2) ? pack(0, amplitude) : pack(amplitude, 0);
+  endfunction
+
+  function automatic realtime clk_f_cycle();
+    return rise_time[int'(cycle % RISE_DEPTH)] - rise_time[int'((cycle - 1) % RISE_DEPTH)];
+  endfunction
+
+  // Next sample at or after n in the given phase of the quarter-rate grid
+  function automatic longint in_phase(longint n, int phase);
+    return n + longint'((phase - int'((n - last_sync) % 4) + 4) % 4);
+  endfunction
+
+  function automatic realtime dout_edge(longint n);
+    return rise_time[int'((n + LATENCY - 1) % RISE_DEPTH)];
+  endfunction
+
+  task automatic wait_dout_edge(longint n, int early);
+    while (cycle < n + LATENCY - 1 - early) @(negedge clk_f);
+  endtask
+
+  task automatic clear_saturated();
+    write_okay(ADDRESS_STATUS, 32'h1 << STATUS_SATURATED);
+  endtask
+
+  task automatic read_saturated(output bit value);
+    logic [31:0] status;
+    read_status(status);
+    value = status[STATUS_SATURATED];
+  endtask
+
+  // One read against a saturation whose dout edge was at t
+  function automatic void judge_visibility(realtime t, bit value, int bound, int kind);
+    real delay;
+    if (read_answered_at <= t) return;
+    if (!value && read_accepted_at >= t + real'(bound) * aclk_cycle()) begin
+      fail($sformatf("STATUS.SATURATED still 0 in a read taken %0.1f aclk cycles after dout carried the saturation (bound %0d)",
+                     (read_accepted_at - t) / aclk_cycle(), bound));
+    end
+    delay = (read_answered_at - t) / aclk_cycle();
+    if (!value && delay > visible_zero[kind]) visible_zero[kind] = delay;
+    visible_reads[kind]++;
+  endfunction
+
+  // STATUS read back to back from a little before the dout edge of sample n
+  // until SATURATED shows
+  task automatic watch_saturation(longint n, int bound, int kind);
+    bit      values   [$];
+    realtime accepted [$];
+    realtime answered [$];
+    realtime t;
+    bit      value;
+
+    wait_dout_edge(n, 12);
+    forever begin
+      read_saturated(value);
+      values.push_back(value);
+      accepted.push_back(read_accepted_at);
+      answered.push_back(read_answered_at);
+      if (cycle >= n + LATENCY - 1) begin
+        t = dout_edge(n);
+        if (value || read_accepted_at > t + real'(bound + 4) * aclk_cycle()) break;
+      end
+    end
+    foreach (values[k]) begin
+      read_accepted_at = accepted[k];
+      read_answered_at = answered[k];
+      judge_visibility(t, values[k], bound, kind);
+    end
+  endtask
+
+  // Output sum of a lone sample on n in one half, from a copy of the
+  // reference run ahead over the zero input
+  function automatic longint predicted_sum(longint n, logic [31:0] word, bit quadrature);
+    dpd_reference trial;
+    complex_t sum;
+    trial = new reference;
+    for (longint k = next_sample + 1; !trial.sum_of(n, sum); k++) begin
+      void'(trial.step(k, (k == n) ? word : 32'h0, 0));
+    end
+    return quadrature ? sum.q : sum.i;
+  endfunction
+
+  function automatic bit boundary_pulse(longint n, bit quadrature, longint limit, output logic [31:0] word);
+    longint amplitude;
+    longint value;
+    amplitude = limit;
+    for (int step = 0; step < 8; step++) begin
+      word = quadrature ? pack(0, int'(amplitude)) : pack(int'(amplitude), 0);
+      value = predicted_sum(n, word, quadrature);
+      if (value == limit) return 1;
+      amplitude = amplitude - (value - limit);
+    end
+    for (longint a = amplitude - 24; a <= amplitude + 24; a++) begin
+      word = quadrature ? pack(0, int'(a)) : pack(int'(a), 0);
+      if (predicted_sum(n, word, quadrature) == limit) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Correction on again after rst_n, with the flag table in bank 1
+  task automatic restart_correction();
+    wait_datapath_ready();
+    write_okay(ADDRESS_CONTROL, 32'h1);
+    write_okay(ADDRESS_COMMAND, 32'h1);
+    send_sync(-1);
+    wait_swap_done();
+  endtask
+
+  function automatic longint after_blank(longint n);
+    longint first;
+    first = zero_to - LATENCY + 16;
+    return (n > first) ? n : first;
+  endfunction
+
+  task automatic test_saturation_flag();
+    bit          value;
+    bit          after;
+    longint      n;
+    longint      at;
+    longint      total;
+    longint      blanked;
+    longint      checked;
+    realtime     t;
+    realtime     t_second;
+    realtime     cleared;
+    realtime     fell;
+    logic [31:0] word;
+    complex_t    sum;
+    int          kinds [4];
+    int          seen [2];
+    int          judged [2];
+    int          conclusive;
+    int          lost_last;
+    int          kept_first;
+    string       outcomes;
+    int          cleared_seen;
+    int          visible [2];
+
+    // Set by the clipping above, written 0, kept through rst_n
+    read_saturated(value);
+    require(value, "STATUS.SATURATED clear after full-scale clipping");
+    source = SOURCE_ZERO;
+    write_okay(ADDRESS_STATUS, ~(32'h1 << STATUS_SATURATED));
+    read_saturated(value);
+    require(value, "STATUS.SATURATED cleared by writing 0");
+    wait_cycles(LATENCY + 64);
+    pulse_datapath_reset(RESET_F_CYCLES);
+    wait_datapath_ready();
+    read_saturated(value);
+    require(value, "STATUS.SATURATED cleared by rst_n");
+    clear_saturated();
+    read_saturated(value);
+    require(!value, "STATUS.SATURATED not cleared by writing 1");
+
+    // Flag table into bank 1, the shadow after rst_n
+    for (int index = 0; index < 256; index++) begin
+      write_word(0, index, {32'h0, 16'(FLAG_GAIN), 16'h0});
+      write_word(1, index, 64'h0);
+    end
+    restart_correction();
+    wait_cycles(BLANK_LENGTH + 40);
+
+    // I and Q, each overflow on its own
+    for (int kind = 0; kind < 4; kind++) begin
+      kinds = saturation_kinds;
+      clear_saturated();
+      n = next_sample + PULSE_LEAD;
+      pulse_word[n] = pulse_of(kind);
+      watch_saturation(n, SATURATION_BOUND_IDLE, 0);
+      wait_cycles(48);
+      for (int k = 0; k < 4; k++) begin
+        if (saturation_kinds[k] - kinds[k] != ((k == kind) ? 1 : 0)) begin
+          fail($sformatf("pulse %h clipped %0d samples %s", pulse_of(kind), saturation_kinds[k] - kinds[k],
+                         KIND_NAMES[k]));
+        end
+      end
+    end
+
+    // Sums exactly at +32767 and -32768 set nothing
+    for (int kind = 0; kind < 4; kind++) begin
+      longint limit;
+      bit found;
+      limit = (kind % 2 == 0) ? 32767 : -32768;
+      clear_saturated();
+      n = next_sample + PULSE_LEAD;
+      found = 0;
+      for (int k = 0; k < 4 && !found; k++) begin
+        found = boundary_pulse(n + k, kind >= 2, limit, word);
+        if (found) n = n + k;
+      end
+      require(found, $sformatf("no pulse gives a sum of exactly %0d", limit));
+      total = saturation_total;
+      pulse_word[n] = word;
+      wait_dout_edge(n, 0);
+      require(reference.sum_of(n, sum) && ((kind >= 2) ? sum.q : sum.i) == limit &&
+              longint'($signed((kind >= 2) ? word[15:0] : word[31:16])) != limit, "boundary pulse missed its sum");
+      $display("sum at the limit: din %h, sum (%0d, %0d), dout %h", word, sum.i, sum.q, dout);
+      wait_cycles(2 * SATURATION_BOUND + 16);
+      require(saturation_total == total, "boundary pulse clipped");
+      read_saturated(value);
+      require(!value, $sformatf("STATUS.SATURATED set by a sum of exactly %0d", limit));
+    end
+
+    // A lone saturation in each clk_f phase, read once at a stepped delay
+    for (int phase = 0; phase < 4; phase++) begin
+      seen = '{0, 0};
+      for (int step = 0; step < PROBE_STEPS; step++) begin
+        clear_saturated();
+        n = in_phase(next_sample + PULSE_LEAD, phase);
+        pulse_word[n] = pulse_of(step % 4);
+        wait_dout_edge(n, 5);
+        wait_aclk(step);
+        read_saturated(value);
+        wait_dout_edge(n, 0);
+        judge_visibility(dout_edge(n), value, SATURATION_BOUND_IDLE, 0);
+        if (read_answered_at > dout_edge(n)) seen[value]++;
+        wait_aclk(SATURATION_BOUND_IDLE + 1);
+        read_saturated(value);
+        judge_visibility(dout_edge(n), value, SATURATION_BOUND_IDLE, 0);
+        wait_cycles(32);
+      end
+      require(seen[0] > 0 && seen[1] > 0, $sformatf("reads in phase %0d did not span the setting", phase));
+    end
+
+    // Clipping on every sample: set again after every clear
+    source = SOURCE_CONSTANT;
+    constant_word = pack(CLIP_LEVEL, CLIP_LEVEL);
+    wait_cycles(LATENCY + 64);
+    checked = samples_checked;
+    total = saturation_total;
+    cleared_seen = 0;
+    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
+      clear_saturated();
+      read_saturated(value);
+      if (!value) cleared_seen++;
+      for (int poll = 0; poll < 8 && !value; poll++) read_saturated(value);
+      require(value, "STATUS.SATURATED not set again while clipping goes on");
+      wait_aclk(round % 5 + 1);
+    end
+    require(saturation_total - total == samples_checked - checked, "not every sample clipped");
+    require(cleared_seen > 0, "no read saw the clear between the settings");
+    $display("clipping on every sample: %0d clears, %0d read back as 0 before the next setting", CLEAR_ROUNDS,
+             cleared_seen);
+    source = SOURCE_ZERO;
+    wait_cycles(LATENCY + 64);
+
+    // Two saturations closer than one hand-over, a clear between their settings
+    conclusive = 0;
+    foreach (pending_spacings[s]) begin
+      for (int step = 0; step < PENDING_STEPS; step++) begin
+        clear_saturated();
+        n = next_sample + PULSE_LEAD;
+        pulse_word[n] = pulse_of(0);
+        pulse_word[n + pending_spacings[s]] = pulse_of(s + 1);
+        wait_dout_edge(n, 0);
+        wait_aclk(2);
+        clear_saturated();
+        cleared = write_response_at;
+        wait_dout_edge(n + pending_spacings[s], 0);
+        t_second = dout_edge(n + pending_spacings[s]);
+        wait_aclk(step);
+        read_saturated(value);
+        if (cleared < t_second) begin
+          conclusive++;
+          judge_visibility(t_second, value, SATURATION_BOUND, 1);
+        end
+        wait_aclk(SATURATION_BOUND + 1);
+        read_saturated(value);
+        if (cleared < t_second) begin
+          if (!value) fail($sformatf("saturation %0d samples after another lost behind its hand-over",
+                                     pending_spacings[s]));
+          judge_visibility(t_second, value, SATURATION_BOUND, 1);
+        end
+        wait_cycles(32);
+      end
+    end
+    require(conclusive > 0, "no clear fell between the two settings");
+
+    // Set and clear in one aclk cycle: a read and a clear placed alike on two
+    // saturations see the flag in opposite states. The slave answers either
+    // in the cycle after its handshake, which the pairing relies on.
+    judged = '{0, 0};
+    for (int step = 0; step < SET_CLEAR_STEPS; step++) begin
+      realtime read_place;
+      realtime clear_place;
+      realtime margin;
+      clear_saturated();
+      n = next_sample + PULSE_LEAD;
+      pulse_word[n] = pulse_of(0);
+      pulse_word[n + PAIR_SPACING] = pulse_of(0);
+      wait_dout_edge(n, 4);
+      wait_aclk(step / 2);
+      read_saturated(value);
+      t = dout_edge(n);
+      read_place = read_answered_at - t;
+      margin = distance_to_grid(t + clk_f_cycle(), ACLK_START, aclk_cycle());
+      wait_aclk(SATURATION_BOUND_IDLE + 1);
+      clear_saturated();
+      wait_dout_edge(n + PAIR_SPACING, 4);
+      wait_aclk(step / 2);
+      clear_saturated();
+      t_second = dout_edge(n + PAIR_SPACING);
+      clear_place = write_response_at - t_second;
+      wait_aclk(SATURATION_BOUND + 1);
+      read_saturated(after);
+      if (read_place < clear_place + 0.1 && clear_place < read_place + 0.1 && margin > REQUEST_MARGIN_NS) begin
+        judged[value]++;
+        if (after == value) begin
+          fail($sformatf("clear %0.2f ns after dout left STATUS.SATURATED %0d, a read there saw %0d",
+                         clear_place, after, value));
+        end
+      end
+      wait_cycles(32);
+    end
+    require(judged[0] > 0 && judged[1] > 0, "set and clear pairs did not span the setting");
+
+    // A lone saturation while a re-phasing sync stretches clk_h and clk_q
+    for (int k = 0; k < BLANK_START; k++) begin
+      clear_saturated();
+      at = in_phase(next_sample + LATENCY + 16, 1 + k % 3);
+      n = at + k - LATENCY;
+      pulse_word[n] = pulse_of(k % 4);
+      sync_at_sample(at);
+      watch_saturation(n, SATURATION_BOUND_IDLE, 0);
+      wait_cycles(BLANK_LENGTH + 16);
+    end
+
+    // Blanked samples that would clip: a re-phase blank, then the blank after rst_n
+    for (int phase = 1; phase < 4; phase++) begin
+      clear_saturated();
+      total = saturation_total;
+      blanked = blanked_clipped;
+      at = in_phase(next_sample + LATENCY + 16, phase);
+      for (int k = 0; k < 7; k++) pulse_word[at - 64 + 16 * k] = pulse_of(k % 4);
+      sync_at_sample(at);
+      wait_cycles(BLANK_LENGTH + 2 * SATURATION_BOUND);
+      require(blanked_clipped > blanked, "no blanked sample would have clipped");
+      require(saturation_total == total, "a pulse meant for the blank reached dout");
+      read_saturated(value);
+      require(!value, "STATUS.SATURATED set by blanked samples after a re-phase");
+    end
+    clear_saturated();
+    blanked = blanked_clipped;
+    pulse_datapath_reset(RESET_F_CYCLES);
+    wait_datapath_ready();
+    write_okay(ADDRESS_CONTROL, 32'h1);
+    write_okay(ADDRESS_COMMAND, 32'h1);
+    request_sync(-1, at);
+    for (int k = 0; k < 6; k++) pulse_word[at + 12 + 4 * k] = pulse_of(k % 4);
+    wait_swap_done();
+    while (cycle < zero_to + 2 * SATURATION_BOUND) @(negedge clk_f);
+    require(blanked_clipped > blanked, "no blanked sample after rst_n would have clipped");
+    read_saturated(value);
+    require(!value, "STATUS.SATURATED set by blanked samples after rst_n");
+    n = after_blank(next_sample + PULSE_LEAD);
+    pulse_word[n] = pulse_of(1);
+    watch_saturation(n, SATURATION_BOUND_IDLE, 0);
+    $display("blanked samples that would have clipped: %0d", blanked_clipped);
+
+    // rst_n across the cycles after a lone saturation
+    clear_saturated();
+    pulse_datapath_reset(RESET_F_CYCLES);
+    wait_datapath_ready();
+    read_saturated(value);
+    require(!value, "rst_n set STATUS.SATURATED");
+    restart_correction();
+    lost_last = -1;
+    kept_first = -1;
+    outcomes = "";
+    for (int delay = 0; delay <= RESET_SWEEP_LAST; delay++) begin
+      clear_saturated();
+      n = after_blank(next_sample + PULSE_LEAD);
+      pulse_word[n] = pulse_of(delay % 4);
+      wait_dout_edge(n, 2);
+      t = rise_time[int'(cycle % RISE_DEPTH)] + real'(n + LATENCY - 1 - cycle) * clk_f_cycle();
+      #(t + real'(delay) * clk_f_cycle() + clk_f_cycle() / 4.0 - $realtime);
+      assert_datapath_reset();
+      fell = $realtime;
+      #(period_ns * real'(RESET_F_CYCLES));
+      release_datapath_reset();
+      wait_datapath_ready();
+      read_saturated(value);
+      if (fell - t >= real'(SATURATION_RESET_WINDOW) * aclk_cycle()) begin
+        require(value, $sformatf("saturation lost to rst_n %0d clk_f cycles after dout", delay));
+      end
+      if (!value) lost_last = delay;
+      if (value && kept_first < 0) kept_first = delay;
+      outcomes = {outcomes, value ? "1" : "0"};
+      restart_correction();
+    end
+    $display("rst_n 0 to %0d clk_f cycles after dout, flag after it: %s", RESET_SWEEP_LAST, outcomes);
+    $display("rst_n after a saturation: lost up to %0d clk_f cycles after dout, kept from %0d (window %0d)",
+             lost_last, kept_first, 2 * SATURATION_RESET_WINDOW);
+
+    // aresetn across the hand-over, then a saturation after it
+    seen = '{0, 0};
+    outcomes = "";
+    for (int delay = AXI_SWEEP_FIRST; delay <= AXI_SWEEP_LAST; delay++) begin
+      realtime predicted;
+      n = next_sample + PULSE_LEAD;
+      pulse_word[n] = pulse_of((delay + 8) % 4);
+      predicted = rise_time[int'(cycle % RISE_DEPTH)] + real'(n + LATENCY - 1 - cycle) * clk_f_cycle();
+      #(predicted + real'(delay) * clk_f_cycle() + clk_f_cycle() / 4.0 - $realtime);
+      assert_axi_reset();
+      fell = $realtime;
+      #(aclk_cycle() * real'(RESET_A_CYCLES));
+      release_axi_reset();
+      wait_dout_edge(n, 0);
+      require(dout_edge(n) > predicted - 0.002 && dout_edge(n) < predicted + 0.002,
+              "dout edge not where the aresetn sweep placed it");
+      after = 0;
+      for (int k = 0; k < 4; k++) begin
+        read_saturated(value);
+        after = after || value;
+      end
+      if (predicted < fell && after) fail($sformatf("STATUS.SATURATED set after aresetn fell %0d clk_f cycles after dout",
+                                                     delay));
+      if (predicted >= fell) seen[after]++;
+      outcomes = {outcomes, after ? "1" : "0"};
+      n = next_sample + PULSE_LEAD;
+      pulse_word[n] = pulse_of(0);
+      watch_saturation(n, SATURATION_BOUND_IDLE, 0);
+      wait_cycles(32);
+    end
+    $display("aresetn %0d to %0d clk_f cycles after dout, flag after it: %s", AXI_SWEEP_FIRST, AXI_SWEEP_LAST, outcomes);
+    $display("aresetn falling before dout: %0d saturations kept, %0d used up while held", seen[1], seen[0]);
+
+    // Visibility over every case above
+    visible[0] = int'($ceil(visible_zero[0]));
+    visible[1] = int'($ceil(visible_zero[1]));
+    $display("saturation visible after %0d aclk cycles with no hand-over running (bound %0d, %0d reads)", visible[0],
+             SATURATION_BOUND_IDLE, visible_reads[0]);
+    $display("saturation visible after %0d aclk cycles behind a running hand-over (bound %0d, %0d reads)", visible[1],
+             SATURATION_BOUND, visible_reads[1]);
+    $display("saturation visible after %0d aclk cycles (bound %0d)", (visible[0] > visible[1]) ? visible[0] : visible[1],
+             SATURATION_BOUND);
+    $display("FIGURE saturation_visible_cycles %0d", (visible[0] > visible[1]) ? visible[0] : visible[1]);
+    require(visible[0] <= SATURATION_BOUND_IDLE, "saturation visible later than the bound with no hand-over running");
+    require(visible[1] <= SATURATION_BOUND, "saturation visible later than the bound");
   endtask
 
   // ==========================================================================
@@ -2040,6 +2694,7 @@
     int measured;
 
     functional_clocks_stopped = 1;
+    flag_tracked = 0;
     scan_mode = 1'b1;
     scan_clock_running = 1;
     assert_datapath_reset();
@@ -2242,7 +2897,14 @@
   //                a second swap command stepped across the sync of the first
   //   capture      capture records read back against the model, reads and a
   //                second arm while the capture runs
-  //   saturation   full-scale input patterns with extreme gains
+  //   saturation   full-scale input patterns with extreme gains; then
+  //                STATUS.SATURATED on lone clipped samples over a gain of 0.5:
+  //                each half and sign alone, sums exactly at +32767 and
+  //                -32768, every clk_f phase, clipping on every sample with
+  //                clears, two saturations closer than one hand-over, set and
+  //                clear in one cycle, a re-phasing sync, blanked samples after
+  //                a re-phase and after rst_n, rst_n and aresetn swept across
+  //                the hand-over; visibility against its bounds
   //   offset       carrier offset changed between syncs and written twice,
   //                then the correction disabled, against the model's vectors
   //   registers    first, in scan mode with scan_en low, every root on scan_clk:
@@ -2267,6 +2929,12 @@
   //   R12  workload, tables (four basis terms per sample against the model)
   //   R13  tables (retried lower half across a swap)
   //   R14  reset_sweep (words taken just before rst_n, seen after a swap)
+  //   E1   saturation (clipping on every sample with clears, two saturations
+  //        closer than one hand-over)
+  //   E2   saturation (a lone saturation in each clk_f phase and in the
+  //        cycles of a re-phasing sync)
+  //   E5   saturation (rst_n and aresetn swept across the hand-over); every
+  //        STATUS read of every run is judged against the clipped samples
   //   R1, R2, R8 concern layout and clocks and have no bench run.
   //
   // Mutants settled outside the usual runs
