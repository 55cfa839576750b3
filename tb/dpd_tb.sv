// ----------------------------------------------------------------------------
// dpd_tb.sv : self-checking top-level testbench of dpd
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dpd_tb;

  import dpd_reference_pkg::*;

  // ==========================================================================
  // Figures of the specification
  // ==========================================================================

  localparam int LATENCY        = 82;    // L
  localparam int BLANK_LENGTH   = 118;   // K
  localparam int BLANK_START    = 10;    // B
  localparam int BRANCHES       = 4;
  localparam int ENGINES        = BRANCHES / 2;
  localparam int RESET_F_CYCLES = 32;
  localparam int RESET_A_CYCLES = 16;
  localparam int SYNC_SPACING   = 8;

  localparam logic [31:0] ID_VALUE     = 32'h4450_4401;
  localparam logic [31:0] CONFIG_VALUE = 32'((ENGINES << 4) | BRANCHES);

  // Register map
  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL     = 16'h0004;
  localparam logic [15:0] ADDRESS_NCO_FREQ    = 16'h0008;
  localparam logic [15:0] ADDRESS_COMMAND     = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h0010;
  localparam logic [15:0] ADDRESS_LATENCY     = 16'h0014;
  localparam logic [15:0] ADDRESS_CONFIG      = 16'h0018;
  localparam logic [15:0] ADDRESS_TABLE       = 16'h1000;
  localparam logic [15:0] ADDRESS_CAPTURE_IN  = 16'h4000;
  localparam logic [15:0] ADDRESS_CAPTURE_OUT = 16'h4800;

  localparam int STATUS_SWAP_PENDING    = 0;
  localparam int STATUS_CAPTURE_PENDING = 1;
  localparam int STATUS_CAPTURE_DONE    = 2;
  localparam int STATUS_REPHASED        = 3;
  localparam int STATUS_ACTIVE_BANK     = 4;
  localparam int STATUS_DATAPATH_RESET  = 5;
  localparam int STATUS_STAGED          = 6;
  localparam int STATUS_CORRECTION      = 7;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  // No sync in the first cycles after rst_n is released
  localparam int SYNC_AFTER_RELEASE = 12;

  // rst_n rises between edges r and r + 1 and the two-stage synchronizer
  // releases the datapath after edge r + 2, so x[r + 3] is the first sample.
  localparam int LAST_HELD_SAMPLE = 2;

  // The model takes the samples after a vector segment as zero
  localparam int MODEL_TAIL = 32;

  // Second swap command in steps of two clk_f cycles from 16 ahead of the sync
  localparam int SWAP_SWEEP_STEPS = 32;
  localparam int SWAP_SWEEP_LEAD  = 16;

  // aclk runs 1 ps slower than half of clk_f, so that the phase between the
  // two clocks slides through every value in steps of 1 ps.
  localparam realtime ACLK_HIGH_NS = 0.904;
  localparam realtime ACLK_LOW_NS  = 0.905;
  localparam realtime ACLK_START   = 0.3137;

  // AXI inputs change at the falling aclk edge and outputs are read this late
  localparam realtime AXI_SAMPLE_NS = 0.2;
  localparam int      AXI_TIMEOUT   = 2000;

  // scan_clk at its specified 100 MHz
  localparam realtime SCAN_PERIOD_NS = 10.0;

  localparam int HISTORY         = 1024;
  localparam int VECTOR_DEPTH    = 16384;
  localparam int ACTION_DEPTH    = 2048;
  localparam int MISMATCH_LIMIT  = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_f;
  logic        aclk;
  logic        scan_clk;
  logic        rst_n;
  logic        aresetn;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] din;
  logic        sync_in;
  logic [31:0] dout;
  logic        sync_out;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  dpd dut (
    .clk_f         (clk_f),
    .aclk          (aclk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .din           (din),
    .sync_in       (sync_in),
    .dout          (dout),
    .sync_out      (sync_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Clocks and static inputs
  // ==========================================================================

  real period_ns;

  // clk_f and aclk are held low while the scan clock check runs. Their edge
  // grid keeps going, so the functional clocks resume in phase.
  bit functional_clocks_stopped;
  bit scan_clock_running;

  initial begin
    functional_clocks_stopped = 0;
    scan_clock_running = 0;
  end

  initial begin
    period_ns = 0.904224;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_f = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_f = !clk_f && !functional_clocks_stopped;
    end
  end

  initial begin
    aclk = 1'b0;
    #(ACLK_START);
    forever begin
      aclk = !functional_clocks_stopped;
      #(ACLK_HIGH_NS);
      aclk = 1'b0;
      #(ACLK_LOW_NS);
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = !scan_clk && scan_clock_running;
    end
  end

  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // The AXI master and monitor follow the clock that the aclk root selects
  logic bus_clock;

  assign bus_clock = scan_mode ? scan_clk : aclk;

  // ==========================================================================
  // Reference and bench state
  // ==========================================================================

  dpd_reference reference;

  longint cycle;          // number of the last clk_f rising edge
  longint next_sample;    // sample driven for the coming edge
  bit     checking;

  // rst_n bookkeeping
  bit     datapath_in_reset;
  longint reset_effect_cycle;
  longint release_cycle;
  longint zero_from;
  longint zero_to;
  bit     synced_since_reset;
  longint last_sync;
  longint blank_from;
  longint blank_to;
  int     reset_epoch_f;
  int     reset_epoch_a;
  int     sync_count;
  int     rephase_count;

  // Input history
  logic [31:0] din_history  [HISTORY];
  bit          sync_history [HISTORY];

  // Latency of sync_in to sync_out
  longint      sync_queue [$];
  int          latency_min;
  int          latency_max;
  int          latency_count;
  int          latency_last;

  // Output counts
  longint      samples_checked;
  longint      samples_zero;
  longint      samples_saturated;
  longint      samples_modelled;

  // Throughput window in output cycles
  longint      measure_from;
  longint      measure_to;
  longint      measure_count;
  realtime     measure_first;
  realtime     measure_last;

  initial begin
    reference = new(ENGINES);
    cycle = 0;
    next_sample = 1;
    checking = 0;
    datapath_in_reset = 0;
    reset_effect_cycle = -1000000;
    release_cycle = -1000000;
    zero_from = -1;
    zero_to = -1;
    synced_since_reset = 0;
    last_sync = -1000000;
    blank_from = -1;
    blank_to = -2;
    reset_epoch_f = 0;
    reset_epoch_a = 0;
    sync_count = 0;
    rephase_count = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    latency_count = 0;
    latency_last = -1;
    samples_checked = 0;
    samples_zero = 0;
    samples_saturated = 0;
    samples_modelled = 0;
    measure_from = -1;
    measure_to = -2;
    measure_count = 0;
    measure_first = 0;
    measure_last = 0;
    mismatches = 0;
    failed = 0;
    for (int i = 0; i < HISTORY; i++) begin
      din_history[i] = '0;
      sync_history[i] = 0;
    end
  end

  // ==========================================================================
  // Result reporting
  // ==========================================================================

  string test_name;
  int    mismatches;
  bit    verbose;
  int    trace_from;
  int    trace_count;
  bit    trace_only;

  bit failed;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic void mismatch(string what);
    if (failed) return;
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT) begin
      $display("mismatch: %s", what);
    end
    if (mismatches >= MISMATCH_LIMIT) begin
      fail($sformatf("%0d output mismatches", mismatches));
    end
  endfunction

  // ==========================================================================
  // Input sources
  // ==========================================================================

  typedef enum int {
    SOURCE_ZERO,
    SOURCE_RANDOM,
    SOURCE_MULTITONE,
    SOURCE_FULL_SCALE,
    SOURCE_TONE
  } source_t;

  source_t source;
  int      source_amplitude;
  real     tone_step [4];
  real     tone_phase [4];
  int      pattern;
  int      pattern_left;

  initial begin
    source = SOURCE_ZERO;
    source_amplitude = 0;
    pattern = 0;
    pattern_left = 0;
    for (int k = 0; k < 4; k++) begin
      tone_step[k] = 0.0;
      tone_phase[k] = 0.0;
    end
  end

  function automatic logic [31:0] pack(int i, int q);
    logic [15:0] i16;
    logic [15:0] q16;
    i16 = 16'(i);
    q16 = 16'(q);
    return {i16, q16};
  endfunction

  function automatic int signed_random(int amplitude);
    return int'($urandom_range(2 * amplitude)) - amplitude;
  endfunction

  function automatic void set_tones();
    for (int k = 0; k < 4; k++) begin
      tone_step[k] = 2.0 * 3.14159265358979 * (real'($urandom_range(2000)) - 1000.0) / 9000.0;
      tone_phase[k] = real'($urandom_range(6283)) / 1000.0;
    end
  endfunction

  // Full-scale patterns in turn: extremes held, alternating, tone, random extremes
  function automatic logic [31:0] full_scale_sample();
    int i;
    int q;
    if (pattern_left == 0) begin
      pattern = int'($urandom_range(4));
      pattern_left = 96 + int'($urandom_range(64));
      tone_phase[0] = real'($urandom_range(6283)) / 1000.0;
      tone_step[0] = 2.0 * 3.14159265358979 * real'($urandom_range(40) + 1) / 1000.0;
    end
    pattern_left--;
    case (pattern)
      0: begin
        i = 32767;
        q = -32768;
      end
      1: begin
        i = -32768;
        q = -32768;
      end
      2: begin
        i = (pattern_left % 2 == 0) ? 32767 : -32768;
        q = (pattern_left % 2 == 0) ? -32768 : 32767;
      end
      3: begin
        tone_phase[0] += tone_step[0];
        i = $rtoi(32767.0 * $cos(tone_phase[0]));
        q = $rtoi(32767.0 * $sin(tone_phase[0]));
      end
      default: begin
        i = ($urandom_range(1) == 1) ? 32767 : -32768;
        q = ($urandom_range(1) == 1) ? 32767 : -32768;
      end
    endcase
    return pack(i, q);
  endfunction

  function automatic logic [31:0] source_sample();
    real i;
    real q;
    case (source)
      SOURCE_RANDOM: begin
        return pack(signed_random(source_amplitude), signed_random(source_amplitude));
      end
      SOURCE_MULTITONE: begin
        i = 0.0;
        q = 0.0;
        for (int k = 0; k < 4; k++) begin
          tone_phase[k] += tone_step[k];
          i += $cos(tone_phase[k]);
          q += $sin(tone_phase[k]);
        end
        return pack($rtoi(i * real'(source_amplitude) / 4.0), $rtoi(q * real'(source_amplitude) / 4.0));
      end
      SOURCE_TONE: begin
        tone_phase[0] += tone_step[0];
        return pack($rtoi(real'(source_amplitude) * $cos(tone_phase[0])),
                    $rtoi(real'(source_amplitude) * $sin(tone_phase[0])));
      end
      SOURCE_FULL_SCALE: begin
        return full_scale_sample();
      end
      default: begin
        return '0;
      end
    endcase
  endfunction

  // ==========================================================================
  // Vectors from the model
  // ==========================================================================

  logic [35:0] stimulus [VECTOR_DEPTH];
  logic [31:0] expected [VECTOR_DEPTH];
  logic [63:0] actions  [ACTION_DEPTH];
  int          vector_count;
  int          action_count;
  bit          vector_requested;
  bit          vector_active;
  longint      segment_start;
  int          first_vector_sync;
  int          action_next;
  bit          action_busy;
  bit          actions_done;

  initial begin
    vector_count = 0;
    action_count = 0;
    vector_requested = 0;
    vector_active = 0;
    segment_start = -1000000;
    first_vector_sync = 0;
    action_next = 0;
    action_busy = 0;
    actions_done = 1;
  end

  task automatic load_vectors(string name);
    string prefix;
    prefix = {"tb/vectors/", name};
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    for (int i = 0; i < ACTION_DEPTH; i++) begin
      actions[i] = '1;
    end
    $readmemh({prefix, "_stimulus.hex"}, stimulus);
    $readmemh({prefix, "_expected.hex"}, expected);
    $readmemh({prefix, "_actions.hex"}, actions);
    vector_count = int'(actions[0][63:32]);
    action_count = int'(actions[0][31:0]);
    if (vector_count < 1 || vector_count > VECTOR_DEPTH || action_count > ACTION_DEPTH - 1) begin
      fail({"unreadable vectors ", prefix});
    end
    first_vector_sync = -1;
    for (int n = 0; n < vector_count; n++) begin
      if (stimulus[n][32] && first_vector_sync < 0) first_vector_sync = n;
    end
    if (first_vector_sync < 0) fail("vectors without a sync");
    action_next = 1;
    $display("vectors %s: %0d samples, %0d writes", name, vector_count, action_count);
  endtask

  function automatic int action_offset(int k);
    return int'(actions[k][63:48]);
  endfunction

  // ==========================================================================
  // Sync requests from the test program
  // ==========================================================================

  bit     sync_requested;
  int     sync_phase;       // wanted (n - last sync) mod 4, or -1
  longint sync_at;          // exact sample, or -1
  longint sync_sample;
  longint dropped_sync_at;  // a sync that rst_n still holds off, or -1
  int     held_syncs;

  initial begin
    sync_requested = 0;
    sync_phase = -1;
    sync_at = -1;
    sync_sample = -1;
    dropped_sync_at = -1;
    held_syncs = 0;
  end

  function automatic bit sync_allowed(longint n);
    if (datapath_in_reset) return 0;
    if (n < release_cycle + SYNC_AFTER_RELEASE) return 0;
    if (n - last_sync < SYNC_SPACING) return 0;
    if (n <= blank_to + 1) return 0;
    if (synced_since_reset && n <= zero_to) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Stream driver and output checker, both at the falling clk_f edge
  // ==========================================================================

  always @(posedge clk_f) begin
    cycle = cycle + 1;
  end

  // dout read after edge c is what the east side takes at edge c + 1, and
  // sample n is taken at edge n, so y[n] is read after edge n + L - 1.
  always @(negedge clk_f) begin
    check_outputs(cycle + 1);
    drive_sample(cycle + 1);
  end

  function automatic void note_sync(longint n, bit rephased);
    bit expect_rephase;
    expect_rephase = synced_since_reset && ((n - last_sync) % 4 != 0);
    if (expect_rephase != rephased) fail("bench and reference disagree on a re-phase");
    if (!synced_since_reset) begin
      zero_to = n + BLANK_LENGTH - 1;
      synced_since_reset = 1;
    end else if (expect_rephase) begin
      blank_from = n + BLANK_START;
      blank_to = n + BLANK_LENGTH - 1;
      rephase_count++;
    end
    if (verbose) begin
      $display("sync at sample %0d%s, bank %0d, enable %0d", n, rephased ? ", re-phase" : "", reference.bank,
               reference.enable_active);
    end
    last_sync = n;
    sync_count++;
    sync_queue.push_back(n);
  endfunction

  function automatic void drive_sample(longint n);
    logic [31:0] x;
    bit          s;
    bit          rephased;
    int          offset;

    x = '0;
    s = 0;
    next_sample = n;

    // Segment of model vectors
    if (vector_requested && !vector_active) begin
      if (((n + longint'(first_vector_sync) - last_sync) % 4 == 0) &&
          (n + first_vector_sync - last_sync >= 4 * SYNC_SPACING) &&
          (n + first_vector_sync > zero_to) && !datapath_in_reset) begin
        vector_active = 1;
        vector_requested = 0;
        segment_start = n;
      end
    end
    if (vector_active && n - segment_start >= vector_count) begin
      vector_active = 0;
    end

    if (vector_active) begin
      offset = int'(n - segment_start);
      x = stimulus[offset][31:0];
      s = stimulus[offset][32];
      if (s) begin
        if (!sync_allowed(n)) fail($sformatf("vector sync at offset %0d is not allowed here", offset));
        if (action_busy || (action_next <= action_count && action_offset(action_next) < offset &&
                            action_offset(action_next) != 0)) begin
          fail($sformatf("register write not complete before the sync at offset %0d", offset));
        end
      end
    end else begin
      x = source_sample();
      if (sync_requested) begin
        if (sync_at >= 0) begin
          if (n == sync_at) begin
            if (!sync_allowed(n)) fail("a sync was requested where none is allowed");
            s = 1;
          end else if (n > sync_at) begin
            fail("a requested sync sample has passed");
          end
        end else if (sync_allowed(n) &&
                     (sync_phase < 0 || !synced_since_reset || ((n - last_sync) % 4) == sync_phase)) begin
          s = 1;
        end
        if (s) begin
          sync_requested = 0;
          sync_sample = n;
        end
      end
    end

    // A sync inside the synchronizer delay after rst_n, which must leave no trace
    if (n == dropped_sync_at) begin
      if (vector_active || s || n > release_cycle + LAST_HELD_SAMPLE) fail("misplaced sync inside rst_n");
      s = 1;
      held_syncs++;
    end

    din = x;
    sync_in = s;
    din_history[int'(n) % HISTORY] = x;
    sync_history[int'(n) % HISTORY] = s && n != dropped_sync_at;

    // The datapath takes no sample while rst_n is applied or just after it
    if (datapath_in_reset || n <= release_cycle + LAST_HELD_SAMPLE) begin
      if (s && n != dropped_sync_at) fail("sync driven inside a datapath reset");
      rephased = reference.step(n, '0, 0);
    end else begin
      rephased = reference.step(n, x, s);
    end
    if (s && n != dropped_sync_at) note_sync(n, rephased);
  endfunction

  function automatic void check_outputs(longint c);
    bit          zero;
    bit          expected_sync;
    logic [31:0] expected_word;
    logic [31:0] model_word;
    bit          known;
    longint      n;
    int          offset;

    if (!checking) return;
    n = c - LATENCY;

    // sync_out: sync_in delayed, cleared by a reset that came after it
    expected_sync = (n >= 0) ? sync_history[int'(n) % HISTORY] : 1'b0;
    if (reset_effect_cycle > n && reset_effect_cycle <= c) expected_sync = 0;
    if (sync_out !== expected_sync) begin
      mismatch($sformatf("cycle %0d sync_out %b, expected %b", c, sync_out, expected_sync));
    end
    if (sync_out === 1'b1) begin
      if (sync_queue.size() == 0) begin
        fail("sync_out without a sync_in");
      end else begin
        int measured;
        measured = int'(c - sync_queue.pop_front());
        latency_last = measured;
        if (measured < latency_min) latency_min = measured;
        if (measured > latency_max) latency_max = measured;
        latency_count++;
      end
    end

    // dout: zero from rst_n until K after the first sync, and in a re-phase blank
    zero = (zero_from >= 0 && c >= zero_from && (!synced_since_reset || c <= zero_to)) ||
           (c >= blank_from && c <= blank_to);
    if (zero) begin
      if (dout !== 32'h0) begin
        mismatch($sformatf("cycle %0d dout %h, expected 0 (blank)", c, dout));
      end
      samples_zero++;
      return;
    end

    if (!reference.output_of(n, expected_word, known)) begin
      fail($sformatf("no reference output for sample %0d", n));
    end
    if (!known) begin
      fail($sformatf("stimulus error: sample %0d depends on a table entry that was never written (%s)", n,
                     reference.unknown_entry));
    end

    // Samples of a model segment, away from its end
    offset = int'(n - segment_start);
    if (offset >= 0 && offset < vector_count - MODEL_TAIL && n >= segment_start) begin
      model_word = expected[offset];
      if (model_word !== expected_word) begin
        fail($sformatf("reference %h and model %h disagree at segment offset %0d", expected_word,
                       model_word, offset));
      end
      samples_modelled++;
    end

    if (n >= trace_from && n < trace_from + trace_count) begin
      $display("trace %0d %h %h %h", n, din_history[int'(n) % HISTORY], dout, expected_word);
    end
    if (dout !== expected_word && !trace_only) begin
      mismatch($sformatf("cycle %0d dout %h, expected %h (sample %0d, din %h)", c, dout, expected_word, n,
                         din_history[int'(n) % HISTORY]));
    end
    samples_checked++;
    if (expected_word[31:16] == 16'h7FFF || expected_word[31:16] == 16'h8000 ||
        expected_word[15:0] == 16'h7FFF || expected_word[15:0] == 16'h8000) begin
      samples_saturated++;
    end
    if (c >= measure_from && c <= measure_to) begin
      if (measure_count == 0) measure_first = $realtime;
      measure_last = $realtime;
      measure_count++;
    end
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_f);
  endtask

  task automatic wait_aclk(int count);
    repeat (count) @(negedge bus_clock);
  endtask

  task automatic wait_sample(longint n);
    while (next_sample < n) @(negedge clk_f);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic realtime distance_to_grid(realtime t, realtime origin, realtime step);
    realtime phase;
    phase = t - origin - step * $floor((t - origin) / step);
    return (phase < step - phase) ? phase : step - phase;
  endfunction

  // A reset edge is kept 30 ps away from every clock edge, so that the cycle
  // in which it acts is defined in zero-delay simulation.
  task automatic away_from_clock_edges();
    realtime half_f;
    realtime aclk_period;
    half_f = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    aclk_period = ACLK_HIGH_NS + ACLK_LOW_NS;
    while (distance_to_grid($realtime, 0.0, half_f) < 0.03 ||
           distance_to_grid($realtime, ACLK_START, aclk_period) < 0.03 ||
           distance_to_grid($realtime, ACLK_START + ACLK_HIGH_NS, aclk_period) < 0.03) begin
      #(0.04);
    end
  endtask

  task automatic assert_datapath_reset();
    away_from_clock_edges();
    rst_n = 1'b0;
    datapath_in_reset = 1;
    reset_epoch_f++;
    reset_effect_cycle = cycle + 2;
    if (!(zero_from >= 0 && cycle + 2 >= zero_from && (!synced_since_reset || cycle + 2 <= zero_to))) begin
      zero_from = cycle + 2;
    end
    synced_since_reset = 0;
    sync_queue.delete();
    sync_requested = 0;
    reference.reset();
    checking = 1;
  endtask

  task automatic release_datapath_reset();
    away_from_clock_edges();
    rst_n = 1'b1;
    datapath_in_reset = 0;
    release_cycle = cycle;
  endtask

  task automatic assert_axi_reset();
    away_from_clock_edges();
    aresetn = 1'b0;
    reset_epoch_a++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    staging_valid = 0;
    staging_unknown = 0;
  endtask

  task automatic release_axi_reset();
    away_from_clock_edges();
    aresetn = 1'b1;
  endtask

  // rst_n alone for the given number of clk_f periods, from a falling clk_f edge
  task automatic pulse_datapath_reset(int periods);
    @(negedge clk_f);
    #(period_ns / 4.0);
    assert_datapath_reset();
    #(period_ns * real'(periods));
    release_datapath_reset();
  endtask

  task automatic pulse_axi_reset(int periods);
    @(negedge aclk);
    #(0.25);
    assert_axi_reset();
    #((ACLK_HIGH_NS + ACLK_LOW_NS) * real'(periods));
    release_axi_reset();
  endtask

  // Both resets from time zero
  task automatic power_up();
    assert_datapath_reset();
    assert_axi_reset();
    wait_cycles(RESET_F_CYCLES + 8);
    #(0.13);
    release_axi_reset();
    wait_cycles(2);
    #(0.21);
    release_datapath_reset();
    wait_aclk(4);
  endtask

  // ==========================================================================
  // AXI monitor
  // ==========================================================================

  bit      write_outstanding;
  bit      read_outstanding;
  realtime write_answered_at;

  initial begin
    write_outstanding = 0;
    read_outstanding = 0;
    write_answered_at = 0;
  end

  always @(negedge aresetn) begin
    #(0.01);
    if (checking && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
                     s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail("AXI ready or valid high 10 ps after aresetn fell");
    end
  end

  always @(negedge bus_clock) begin
    #(AXI_SAMPLE_NS);
    if (checking && aresetn === 1'b0) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
          s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("AXI ready or valid high while aresetn is applied");
      end
    end
    // The slave's state is unknown until aresetn has acted once
    if (checking && aresetn === 1'b1 && reset_epoch_a > 0) begin
      if (s_axi_bvalid === 1'b1 && !write_outstanding) fail("write response without a write");
      if (s_axi_rvalid === 1'b1 && !read_outstanding) fail("read response without a read");
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  bit axi_jitter;

  initial begin
    axi_jitter = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    rst_n = 1'b1;
    aresetn = 1'b1;
    din = '0;
    sync_in = 1'b0;
  end

  // Table staging as the bench expects it
  bit          staging_valid;
  bit          staging_unknown;
  int          staging_engine;
  int          staging_index;
  logic [31:0] staging_lower;

  initial begin
    staging_valid = 0;
    staging_unknown = 0;
    staging_engine = 0;
    staging_index = 0;
    staging_lower = '0;
  end

  // Write with handshakes on the falling edge; returns 0 when aresetn ended it
  task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit completed);
    int aw_wait;
    int w_wait;
    int b_wait;
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    logic [1:0] b_response;
    int epoch;
    int waited;

    aw_wait = axi_jitter ? int'($urandom_range(2)) : 0;
    w_wait = axi_jitter ? int'($urandom_range(2)) : 0;
    b_wait = axi_jitter ? int'($urandom_range(2)) : 0;
    aw_done = 0;
    w_done = 0;
    completed = 0;
    response = 2'bxx;
    waited = 0;
    @(negedge bus_clock);
    epoch = reset_epoch_a;
    write_outstanding = 1;
    write_answered_at = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    forever begin
      s_axi_awvalid = !aw_done && aw_wait == 0;
      s_axi_wvalid = !w_done && w_wait == 0;
      s_axi_bready = b_wait == 0;
      #(AXI_SAMPLE_NS);
      if (epoch != reset_epoch_a) break;
      aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
      w_now = s_axi_wvalid && s_axi_wready === 1'b1;
      b_now = s_axi_bready && s_axi_bvalid === 1'b1;
      b_response = s_axi_bresp;
      if (b_now) write_answered_at = $realtime - AXI_SAMPLE_NS + ACLK_LOW_NS;
      if (b_now && !(aw_done || aw_now) && !(w_done || w_now)) fail("write response before the request");
      @(negedge bus_clock);
      if (epoch != reset_epoch_a) break;
      aw_done = aw_done || aw_now;
      w_done = w_done || w_now;
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      if (b_wait > 0) b_wait--;
      if (b_now) begin
        response = b_response;
        completed = 1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("no write response at address %h", address));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_outstanding = 0;
  endtask

  task automatic axi_read_raw(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit completed);
    int r_wait;
    bit ar_done;
    bit ar_now;
    bit r_now;
    logic [31:0] r_data;
    logic [1:0] r_response;
    int epoch;
    int waited;

    r_wait = axi_jitter ? int'($urandom_range(2)) : 0;
    ar_done = 0;
    completed = 0;
    response = 2'bxx;
    data = 'x;
    waited = 0;
    @(negedge bus_clock);
    epoch = reset_epoch_a;
    read_outstanding = 1;
    s_axi_araddr = address;
    forever begin
      s_axi_arvalid = !ar_done;
      s_axi_rready = r_wait == 0;
      #(AXI_SAMPLE_NS);
      if (epoch != reset_epoch_a) break;
      ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
      r_now = s_axi_rready && s_axi_rvalid === 1'b1;
      r_data = s_axi_rdata;
      r_response = s_axi_rresp;
      if (r_now && !(ar_done || ar_now)) fail("read response before the request");
      @(negedge bus_clock);
      if (epoch != reset_epoch_a) break;
      ar_done = ar_done || ar_now;
      if (r_wait > 0) r_wait--;
      if (r_now) begin
        data = r_data;
        response = r_response;
        completed = 1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("no read response at address %h", address));
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_outstanding = 0;
  endtask

  function automatic bit is_table(logic [15:0] address);
    return address >= ADDRESS_TABLE && address < ADDRESS_TABLE + 16'(ENGINES * 16'h800);
  endfunction

  // A write as the datapath sees it: the reference follows every OKAY
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    int epoch_f;
    int shadow;
    int engine;
    int index;
    bit upper;

    epoch_f = reset_epoch_f;
    shadow = reference.shadow_bank();
    engine = int'((address - ADDRESS_TABLE) >> 11);
    index = int'(address[10:3]);
    upper = address[2];
    axi_write_raw(address, data, strobe, response, completed);

    if (!completed) begin
      // aresetn ended it: it completes in the datapath or has no effect
      if (is_table(address) && upper) reference.forget_word(engine, shadow, index);
      return;
    end
    if (strobe != 4'hF) return;

    if (is_table(address)) begin
      if (!upper) begin
        if (response == OKAY) begin
          staging_valid = 1;
          staging_unknown = 0;
          staging_engine = engine;
          staging_index = index;
          staging_lower = data;
        end
      end else if (response == OKAY) begin
        // OKAY across rst_n: the datapath side took the word before the reset
        if (staging_unknown) begin
          reference.forget_word(engine, shadow, index);
        end else if (!staging_valid || staging_engine != engine || staging_index != index) begin
          fail($sformatf("upper half at %h accepted without a matching staged lower half", address));
        end else begin
          reference.table_word[engine][shadow][index] = {data, staging_lower};
          reference.table_known[engine][shadow][index] = 1;
        end
        staging_valid = 0;
        staging_unknown = 0;
      end else if (epoch_f != reset_epoch_f) begin
        // In flight when rst_n fell: the word may or may not have been written
        reference.forget_word(engine, shadow, index);
        staging_unknown = 1;
      end
      return;
    end

    if (response != OKAY || epoch_f != reset_epoch_f) return;
    case (address & 16'hFFFC)
      ADDRESS_CONTROL: reference.write_enable(data[0]);
      ADDRESS_NCO_FREQ: reference.write_frequency(data);
      ADDRESS_COMMAND: begin
        if (data[0]) reference.write_swap();
      end
      default: ;
    endcase
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] wanted, string what);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, 4'hF, response, completed);
    if (!completed) fail({what, ": write ended by aresetn"});
    if (response !== wanted) begin
      fail($sformatf("%s: write %h to %h answered %b, expected %b", what, data, address, response, wanted));
    end
  endtask

  task automatic write_okay(logic [15:0] address, logic [31:0] data);
    write_expect(address, data, OKAY, "register write");
  endtask

  task automatic read_expect(logic [15:0] address, logic [1:0] wanted, output logic [31:0] data, input string what);
    logic [1:0] response;
    bit completed;
    axi_read_raw(address, data, response, completed);
    if (!completed) fail({what, ": read ended by aresetn"});
    if (response !== wanted) begin
      fail($sformatf("%s: read of %h answered %b, expected %b", what, address, response, wanted));
    end
  endtask

  task automatic read_check(logic [15:0] address, logic [31:0] wanted, string what);
    logic [31:0] data;
    read_expect(address, OKAY, data, what);
    if (data !== wanted) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, wanted));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_expect(ADDRESS_STATUS, OKAY, status, "STATUS");
  endtask

  function automatic logic [15:0] table_address(int engine, int index, bit upper);
    return ADDRESS_TABLE + 16'(engine * 16'h800) + 16'(index * 8) + (upper ? 16'd4 : 16'd0);
  endfunction

  task automatic write_word(int engine, int index, logic [63:0] word);
    write_expect(table_address(engine, index, 0), word[31:0], OKAY, "table lower half");
    write_expect(table_address(engine, index, 1), word[63:32], OKAY, "table upper half");
  endtask

  function automatic logic [63:0] random_word(int limit);
    logic [63:0] word;
    for (int k = 0; k < 4; k++) begin
      word[16 * k +: 16] = 16'(signed_random(limit));
    end
    return word;
  endfunction

  // Random words into the shadow bank of every engine
  task automatic load_tables(int first, int last, int limit);
    for (int index = first; index <= last; index++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        write_word(engine, index, random_word(limit));
      end
    end
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic request_sync(int phase, output longint n);
    sync_phase = phase;
    sync_at = -1;
    sync_requested = 1;
    while (sync_requested) @(negedge clk_f);
    n = sync_sample;
  endtask

  task automatic sync_at_sample(longint at);
    sync_phase = -1;
    sync_at = at;
    sync_requested = 1;
    while (sync_requested) @(negedge clk_f);
  endtask

  task automatic send_sync(int phase);
    longint n;
    request_sync(phase, n);
  endtask

  // Until the swap has acted and the status agrees with the reference
  task automatic wait_swap_done();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (!status[STATUS_SWAP_PENDING] && status[STATUS_ACTIVE_BANK] == reference.bank[0] &&
          status[STATUS_CORRECTION] == reference.correction_active()) begin
        return;
      end
      wait_aclk(4);
    end
    fail($sformatf("swap not seen in STATUS (%h, expected bank %0d, correction %0d)", status, reference.bank,
                   reference.correction_active()));
  endtask

  task automatic wait_datapath_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if (!status[STATUS_DATAPATH_RESET]) return;
      wait_aclk(2);
    end
    fail("STATUS.DATAPATH_RESET stays set after rst_n");
  endtask

  // Shadow load, enable and a swap at the next sync
  task automatic activate(int first, int last, int limit);
    load_tables(first, last, limit);
    write_okay(ADDRESS_CONTROL, 32'h1);
    write_okay(ADDRESS_COMMAND, 32'h1);
    send_sync(0);
    wait_swap_done();
  endtask

  // Offset-zero writes of a vector file, then its segment with the later writes
  task automatic run_vectors();
    for (int k = 1; k <= action_count && action_offset(k) == 0; k++) begin
      write_okay(actions[k][47:32], actions[k][31:0]);
      action_next = k + 1;
    end
    vector_requested = 1;
    while (!vector_active) @(negedge clk_f);
    actions_done = 0;
    fork
      begin
        while (action_next <= action_count) begin
          wait_sample(segment_start + longint'(action_offset(action_next)));
          action_busy = 1;
          write_okay(actions[action_next][47:32], actions[action_next][31:0]);
          action_busy = 0;
          action_next++;
        end
        actions_done = 1;
      end
    join_none
  endtask

  task automatic wait_segment_end();
    wait_sample(segment_start + vector_count + LATENCY + 4);
    while (!actions_done) @(negedge clk_f);
  endtask

  task automatic require(bit condition, string what);
    if (!condition) fail(what);
  endtask

  function automatic void print_latency();
    if (latency_count == 0) fail("no sync reached sync_out");
    if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    if (latency_min != LATENCY) fail($sformatf("measured latency %0d, specified %0d", latency_min, LATENCY));
    $display("FIGURE latency_cycles %0d", latency_min);
  endfunction

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic test_workload();
    realtime span;
    power_up();
    source = SOURCE_MULTITONE;
    source_amplitude = 9000;
    set_tones();
    send_sync(-1);

    load_vectors("workload");
    run_vectors();
    measure_from = segment_start + LATENCY;
    measure_to = segment_start + vector_count - 1 + LATENCY;

    // Adaptation traffic: the next table into the shadow bank during the window
    wait_sample(segment_start + first_vector_sync + 8);
    wait_swap_done();
    require(reference.bank == 1 && reference.correction_active(), "workload swap did not act");
    axi_jitter = 1;
    load_tables(0, 255, 7000);
    axi_jitter = 0;
    wait_segment_end();

    // Second swap, both banks known, under traffic
    write_okay(ADDRESS_COMMAND, 32'h1);
    send_sync(0);
    wait_swap_done();
    require(reference.bank == 0, "second swap did not act");
    wait_cycles(1500);

    if (measure_count < 1000) fail("throughput window too short");
    span = measure_last - measure_first;
    $display("FIGURE workload_start_ns %0.1f", measure_first);
    $display("FIGURE workload_end_ns %0.1f", measure_last);
    $display("FIGURE throughput_msps %0.2f", real'(measure_count - 1) / span * 1000.0);
  endtask

  // ==========================================================================
  // phases
  // ==========================================================================

  task automatic test_phases();
    logic [31:0] status;
    int order [8];
    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 2400;
    send_sync(-1);
    wait_cycles(LATENCY + BLANK_LENGTH);
    read_status(status);
    require(!status[STATUS_REPHASED], "first sync after rst_n set REPHASED");
    activate(0, 63, 20000);

    order = '{1, 2, 3, 0, 3, 1, 0, 2};
    for (int k = 0; k < 8; k++) begin
      bit want;
      wait_cycles(64 + int'($urandom_range(40)));
      send_sync(order[k]);
      want = order[k] != 0;
      wait_cycles(LATENCY + BLANK_LENGTH + 8);
      read_status(status);
      if (status[STATUS_REPHASED] != want) begin
        fail($sformatf("sync in phase %0d: REPHASED %0d", order[k], status[STATUS_REPHASED]));
      end
      require(status[STATUS_CORRECTION] && status[STATUS_ACTIVE_BANK] == 1, "a re-phase changed the bank state");
      if (want) begin
        write_okay(ADDRESS_STATUS, 32'h0);
        read_status(status);
        require(status[STATUS_REPHASED], "REPHASED cleared by writing 0");
        write_okay(ADDRESS_STATUS, 32'h1 << STATUS_REPHASED);
        read_status(status);
        require(!status[STATUS_REPHASED], "REPHASED not cleared by writing 1");
      end
    end
    require(rephase_count == 6, "not every phase was taken");
    wait_cycles(400);
  endtask

  // ==========================================================================
  // bypass
  // ==========================================================================

  task automatic test_bypass();
    int timing [4];
    timing = '{16, 21, 26, 31};
    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 32768;
    for (int k = 0; k < 4; k++) begin
      // A sync in the last cycle that the reset synchronizer holds off
      if (k > 0) begin
        pulse_datapath_reset(RESET_F_CYCLES);
        dropped_sync_at = release_cycle + LAST_HELD_SAMPLE;
      end
      sync_at_sample(release_cycle + timing[k]);
      latency_last = -1;
      wait_cycles(LATENCY + 2);
      $display("first sync %0d cycles after rst_n: latency %0d", timing[k], latency_last);
      require(latency_last == LATENCY, "latency changed with the reset-to-sync timing");
      wait_datapath_ready();
      write_okay(ADDRESS_CONTROL, 32'h1);
      require(!reference.correction_active(), "reference has an active correction after rst_n");
      wait_cycles(160);
      send_sync(0);
      wait_cycles(320);
      send_sync(2);
      wait_cycles(LATENCY + BLANK_LENGTH + 160);
      if (k == 1) begin
        // An active correction before the next rst_n
        source_amplitude = 2400;
        activate(0, 31, 12000);
        wait_cycles(400);
        source_amplitude = 32768;
      end
    end
    require(held_syncs == 3, "syncs inside the synchronizer delay not driven");
  endtask

  // ==========================================================================
  // reset: rst_n alone
  // ==========================================================================

  task automatic test_reset();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] status;
    bit completed;
    bit early;

    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 2400;
    send_sync(-1);
    activate(0, 63, 16000);
    load_tables(0, 63, 16000);
    wait_cycles(200);

    // A transfer in flight when rst_n falls, at the minimum length
    fork
      axi_write(ADDRESS_CONTROL, 32'h0, 4'hF, response, completed);
      begin
        wait_aclk(1);
        #(0.3);
        require(write_outstanding, "CONTROL write finished before rst_n could meet it");
        assert_datapath_reset();
        #(period_ns * real'(RESET_F_CYCLES));
        release_datapath_reset();
      end
    join
    require(completed && response == SLVERR, "transfer in flight when rst_n fell not answered with SLVERR");
    read_check(ADDRESS_CONTROL, 32'h1, "CONTROL kept after a rejected write");
    wait_datapath_ready();
    read_status(status);
    require(status[7:0] == 8'h00, $sformatf("STATUS %h after rst_n", status));
    send_sync(-1);
    wait_cycles(LATENCY + BLANK_LENGTH + 200);

    // Register access while rst_n is applied
    @(negedge clk_f);
    #(period_ns / 4.0);
    assert_datapath_reset();
    wait_aclk(4);
    read_check(ADDRESS_ID, ID_VALUE, "ID during rst_n");
    read_check(ADDRESS_LATENCY, 32'(LATENCY), "LATENCY during rst_n");
    read_status(status);
    require(status[STATUS_DATAPATH_RESET], "DATAPATH_RESET clear during rst_n");
    write_expect(ADDRESS_CONTROL, 32'h0, SLVERR, "CONTROL during rst_n");
    read_check(ADDRESS_CONTROL, 32'h1, "CONTROL after a write during rst_n");
    write_expect(ADDRESS_NCO_FREQ, 32'h1234_5678, SLVERR, "NCO_FREQ during rst_n");
    read_check(ADDRESS_NCO_FREQ, 32'h0, "NCO_FREQ after a write during rst_n");
    write_expect(ADDRESS_COMMAND, 32'h1, SLVERR, "COMMAND during rst_n");
    write_expect(table_address(0, 1, 0), 32'h1111_2222, SLVERR, "table lower half during rst_n");
    write_expect(table_address(0, 1, 1), 32'h3333_4444, SLVERR, "table upper half during rst_n");
    release_datapath_reset();
    wait_datapath_ready();
    read_status(status);
    require(!status[STATUS_SWAP_PENDING], "a swap written during rst_n is pending");

    // Register access in the first aclk cycle after rst_n ends
    pulse_datapath_reset(RESET_F_CYCLES);
    read_expect(ADDRESS_STATUS, OKAY, data, "STATUS in the first cycle after rst_n");

    // A transfer to the datapath in the first cycle: SLVERR without effect or OKAY
    pulse_datapath_reset(RESET_F_CYCLES);
    axi_write(ADDRESS_COMMAND, 32'h1, 4'hF, response, completed);
    require(completed && (response == OKAY || response == SLVERR), "COMMAND in the first cycle after rst_n");
    early = response == OKAY;
    if (early) $display("swap in the first cycle after rst_n answered OKAY");
    else $display("swap in the first cycle after rst_n answered SLVERR");

    // From the 8th aclk cycle on every transfer completes normally
    repeat (8) @(posedge aclk);
    write_expect(ADDRESS_CONTROL, 32'h1, OKAY, "CONTROL in the 8th cycle after rst_n");
    wait_datapath_ready();
    send_sync(0);
    wait_swap_done();
    require(reference.correction_active() == early, "swap outcome differs from its response");
    wait_cycles(LATENCY + BLANK_LENGTH + 200);

    // Active again with both banks known, at a sync under traffic
    if (!early) begin
      write_okay(ADDRESS_COMMAND, 32'h1);
      send_sync(0);
      wait_swap_done();
    end
    require(reference.correction_active(), "correction not active at the end");
    wait_cycles(600);
  endtask

  // ==========================================================================
  // reset_axi: aresetn alone
  // ==========================================================================

  task automatic test_reset_axi();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] status;
    bit completed;
    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 2400;
    send_sync(-1);
    write_okay(ADDRESS_NCO_FREQ, 32'h0271_3A9C);
    activate(0, 63, 16000);
    wait_cycles(100);

    // Mid-write of an upper half, at the minimum length
    write_expect(table_address(0, 5, 0), 32'h0102_0304, OKAY, "lower half before aresetn");
    fork
      axi_write(table_address(0, 5, 1), 32'h0506_0708, 4'hF, response, completed);
      begin
        wait_aclk(1);
        #(0.25);
        require(write_outstanding, "upper half finished before aresetn could meet it");
        assert_axi_reset();
        #((ACLK_HIGH_NS + ACLK_LOW_NS) * real'(RESET_A_CYCLES));
        release_axi_reset();
      end
    join
    require(!completed, "write answered across aresetn");

    // Access in the first cycle after aresetn ends
    read_status(status);
    require(!status[STATUS_STAGED], "staging kept over aresetn");
    require(status[STATUS_ACTIVE_BANK] && status[STATUS_CORRECTION], "datapath state lost over aresetn");
    read_check(ADDRESS_CONTROL, 32'h0, "CONTROL after aresetn");
    read_check(ADDRESS_NCO_FREQ, 32'h0, "NCO_FREQ after aresetn");
    write_expect(table_address(0, 5, 1), 32'h0506_0708, SLVERR, "upper half after aresetn");
    write_word(0, 5, random_word(16000));

    // The datapath keeps its copies: the correction stays on at the next sync
    send_sync(0);
    wait_cycles(LATENCY + 400);
    read_status(status);
    require(status[STATUS_CORRECTION], "correction lost at a sync after aresetn");

    // Mid-read
    fork
      axi_read_raw(ADDRESS_STATUS, data, response, completed);
      begin
        @(posedge s_axi_arvalid);
        #(0.6);
        assert_axi_reset();
        #((ACLK_HIGH_NS + ACLK_LOW_NS) * real'(RESET_A_CYCLES));
        release_axi_reset();
      end
    join
    require(!completed, "read answered across aresetn");
    read_check(ADDRESS_ID, ID_VALUE, "ID in the first cycle after aresetn");

    // Idle, then a swap to a newly loaded bank
    pulse_axi_reset(RESET_A_CYCLES);
    load_tables(0, 63, 16000);
    write_okay(ADDRESS_CONTROL, 32'h1);
    write_okay(ADDRESS_NCO_FREQ, 32'h0271_3A9C);
    write_okay(ADDRESS_COMMAND, 32'h1);
    send_sync(0);
    wait_swap_done();
    wait_cycles(600);
  endtask

  // ==========================================================================
  // reset_both
  // ==========================================================================

  task automatic both_resets(int delay_f, int delay_a);
    fork
      begin
        #(period_ns * real'(delay_f) + 0.11);
        assert_datapath_reset();
        #(period_ns * real'(RESET_F_CYCLES));
        release_datapath_reset();
      end
      begin
        #((ACLK_HIGH_NS + ACLK_LOW_NS) * real'(delay_a) + 0.37);
        assert_axi_reset();
        #((ACLK_HIGH_NS + ACLK_LOW_NS) * real'(RESET_A_CYCLES));
        release_axi_reset();
      end
    join
  endtask

  task automatic check_cleared();
    logic [31:0] status;
    wait_datapath_ready();
    read_status(status);
    require(status[7:0] == 8'h00, $sformatf("STATUS %h after both resets", status));
    read_check(ADDRESS_CONTROL, 32'h0, "CONTROL after both resets");
    read_check(ADDRESS_NCO_FREQ, 32'h0, "NCO_FREQ after both resets");
    read_check(ADDRESS_ID, ID_VALUE, "ID after both resets");
  endtask

  task automatic busy_state();
    logic [31:0] status;
    send_sync(-1);
    write_okay(ADDRESS_COMMAND, 32'h2);
    send_sync(0);
    wait_cycles(100);
    send_sync(3);
    write_expect(table_address(1, 7, 0), 32'hCAFE_F00D, OKAY, "staged lower half");
    write_okay(ADDRESS_CONTROL, 32'h1);
    write_okay(ADDRESS_COMMAND, 32'h1);
    read_status(status);
    require(status[STATUS_SWAP_PENDING] && status[STATUS_STAGED] && status[STATUS_CAPTURE_PENDING],
            $sformatf("busy state not reached (STATUS %h)", status));
  endtask

  task automatic test_reset_both();
    int delay_f;
    int delay_a;

    // No reset before the first one: whatever state the flops start in
    source = SOURCE_RANDOM;
    source_amplitude = 32768;
    wait_cycles(40);
    both_resets(0, 3);
    check_cleared();
    source_amplitude = 2400;
    send_sync(-1);
    activate(0, 31, 12000);
    wait_cycles(300);

    // From a busy state, in every order
    for (int k = 0; k < 3; k++) begin
      busy_state();
      delay_f = (k == 1) ? 12 : int'($urandom_range(3));
      delay_a = (k == 2) ? 9 : int'($urandom_range(3));
      both_resets(delay_f, delay_a);
      check_cleared();
      send_sync(-1);
      wait_cycles(LATENCY + BLANK_LENGTH + 100);
    end

    // Back to work with the bank written before
    write_okay(ADDRESS_CONTROL, 32'h1);
    write_okay(ADDRESS_COMMAND, 32'h1);
    send_sync(0);
    wait_swap_done();
    require(reference.correction_active(), "correction not active after the resets");
    wait_cycles(500);
  endtask

  // ==========================================================================
  // reset_sweep
  // ==========================================================================

  // Table entries of the rst_n sweep, and the tone amplitude that reads them
  localparam int SWEEP_ENTRIES  = 48;
  localparam int SWEEP_TONE_TOP = 6400;

  // Cycles of aclk from the start of an upper-half write to its response
  task automatic handshake_length(output int length);
    logic [1:0] response;
    bit completed;
    realtime start;
    write_expect(table_address(0, 0, 0), 32'h0, OKAY, "sweep lower half");
    start = $realtime;
    axi_write(table_address(0, 0, 1), 32'h0, 4'hF, response, completed);
    length = int'(($realtime - start) / (ACLK_HIGH_NS + ACLK_LOW_NS)) + 1;
    require(completed && response == OKAY, "sweep upper half");
  endtask

  task automatic test_reset_sweep();
    logic [1:0] response;
    logic [31:0] status;
    logic [63:0] word;
    bit completed;
    bit presented;
    bit answered;
    int length;
    int steps;
    int entry;
    int okay_count;
    int error_count;
    int taken_count;

    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 2400;
    taken_count = 0;
    send_sync(-1);
    handshake_length(length);
    steps = 2 * (length + 3);
    $display("table write handshake %0d aclk cycles, sweep of %0d clk_f steps", length, steps);
    require(steps <= SWEEP_ENTRIES, "rst_n sweep longer than its table entries");

    // Known shadow words around the swept ones
    load_tables(0, SWEEP_ENTRIES + 15, 12000);

    // rst_n in each clk_f cycle of the handshake
    okay_count = 0;
    error_count = 0;
    for (int k = 0; k < steps; k++) begin
      word = random_word(16000);
      write_expect(table_address(1, k, 0), word[31:0], OKAY, "sweep lower half");
      fork
        axi_write(table_address(1, k, 1), word[63:32], 4'hF, response, completed);
        begin
          @(negedge aclk);
          #(period_ns * real'(k) + period_ns / 4.0);
          away_from_clock_edges();
          answered = !write_outstanding || (write_answered_at > 0 && write_answered_at <= $realtime);
          presented = s_axi_bvalid === 1'b1;
          if (verbose) $display("step %0d: rst_n falls at %0t, answered %0d, presented %0d", k, $realtime, answered,
                                presented);
          assert_datapath_reset();
          #(period_ns * real'(RESET_F_CYCLES));
          release_datapath_reset();
        end
      join
      require(completed, "write lost over rst_n");
      // The aclk side sees rst_n only through its synchronizer, so a write that
      // the datapath side took before the reset is answered OKAY, and the
      // reference then holds its word in the shadow bank.
      if (response != SLVERR && response != OKAY) fail($sformatf("step %0d: write answered %b", k, response));
      if (!answered && !presented && response == OKAY) taken_count++;
      if (response == OKAY) okay_count++;
      else error_count++;
      wait_aclk(8);

      // A rejected word may or may not be in the RAM
      if (response == SLVERR) write_word(1, k, word);
    end
    $display("rst_n sweep: %0d OKAY (%0d taken before the reset), %0d SLVERR", okay_count, taken_count, error_count);
    require(error_count > 0 && taken_count > 0, "rst_n sweep did not span the handshake");

    // Swap to the swept bank, and a tone rising in amplitude reads every
    // swept entry, so that dout shows each word that was answered OKAY.
    wait_datapath_ready();
    send_sync(-1);
    write_okay(ADDRESS_CONTROL, 32'h1);
    write_okay(ADDRESS_COMMAND, 32'h1);
    send_sync(0);
    wait_swap_done();
    reference.clear_usage();
    source = SOURCE_TONE;
    tone_step[0] = 2.0 * 3.14159265358979 / 97.0;
    for (int amplitude = 0; amplitude <= SWEEP_TONE_TOP; amplitude += 2) begin
      source_amplitude = amplitude;
      wait_cycles(1);
    end
    source = SOURCE_RANDOM;
    source_amplitude = 2400;
    wait_cycles(LATENCY + 8);
    for (int k = 0; k < steps; k++) begin
      check_used(1, 1, k);
    end

    // aresetn in each clk_f cycle of a shadow write, with the correction on
    okay_count = 0;
    error_count = 0;
    for (int k = 0; k < steps; k++) begin
      entry = k % 64;
      write_expect(table_address(0, entry, 0), 32'(k), OKAY, "sweep lower half");
      fork
        axi_write(table_address(0, entry, 1), 32'(k), 4'hF, response, completed);
        begin
          @(negedge aclk);
          #(period_ns * real'(k) + period_ns / 4.0);
          assert_axi_reset();
          #((ACLK_HIGH_NS + ACLK_LOW_NS) * real'(RESET_A_CYCLES));
          release_axi_reset();
        end
      join
      if (completed) begin
        require(response == OKAY, "upper half answered before aresetn with SLVERR");
        okay_count++;
      end else begin
        error_count++;
      end
      read_status(status);
      require(!status[STATUS_STAGED], "staging kept over aresetn");
      require(status[STATUS_CORRECTION] && status[STATUS_ACTIVE_BANK], "datapath state lost over aresetn");
    end
    $display("aresetn sweep: %0d answered, %0d abandoned", okay_count, error_count);
    require(error_count > 0 && okay_count > 0, "aresetn sweep did not span the handshake");

    // Every shadow word again, then swap to them under traffic
    write_okay(ADDRESS_CONTROL, 32'h1);
    write_okay(ADDRESS_NCO_FREQ, 32'h0123_4567);
    load_tables(0, 63, 16000);
    write_okay(ADDRESS_COMMAND, 32'h1);
    send_sync(0);
    wait_swap_done();
    wait_cycles(600);
  endtask

  // ==========================================================================
  // tables
  // ==========================================================================

  task automatic check_used(int engine, int which_bank, int index);
    if (!reference.entry_used[engine][which_bank][index]) begin
      fail($sformatf("stimulus never read entry %0d of engine %0d bank %0d", index, engine, which_bank));
    end
  endtask

  task automatic test_tables();
    logic [31:0] status;
    logic [63:0] word;
    logic [63:0] kept;
    int swap_renewed;

    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 1500;
    send_sync(-1);

    // Full shadow load, lower then upper
    axi_jitter = 1;
    load_tables(0, 255, 12000);
    axi_jitter = 0;

    // Upper first: rejected; the lower half alone writes nothing
    kept = reference.table_word[0][1][3];
    word = random_word(12000);
    write_expect(table_address(0, 3, 1), word[63:32], SLVERR, "upper half before its lower half");
    write_expect(table_address(0, 3, 0), word[31:0], OKAY, "lower half after its upper half");
    read_status(status);
    require(status[STATUS_STAGED], "STAGED clear after a lower half");

    // A later lower half replaces the staged one
    word = random_word(12000);
    write_expect(table_address(0, 4, 0), 32'h0BAD_0BAD, OKAY, "first lower half of entry 4");
    write_expect(table_address(0, 4, 0), word[31:0], OKAY, "second lower half of entry 4");
    write_expect(table_address(0, 3, 1), 32'h7777_7777, SLVERR, "upper half of a replaced entry");
    write_expect(table_address(0, 4, 1), word[63:32], OKAY, "upper half of entry 4");
    read_status(status);
    require(!status[STATUS_STAGED], "STAGED set after a whole word");
    require(reference.table_word[0][1][3] == kept, "bench lost entry 3");

    // A lone upper half
    write_expect(table_address(1, 9, 1), 32'h5555_5555, SLVERR, "lone upper half");

    // Upper half of another engine, then the matching one
    word = random_word(12000);
    write_expect(table_address(0, 10, 0), word[31:0], OKAY, "lower half of engine 0");
    write_expect(table_address(1, 10, 1), word[63:32], SLVERR, "upper half of the other engine");
    write_expect(table_address(0, 10, 1), word[63:32], OKAY, "upper half after a mismatch");

    // Staging holds entry 255, a swap is pending
    word = random_word(12000);
    write_expect(table_address(0, 255, 0), word[31:0], OKAY, "lower half of entry 255");
    write_okay(ADDRESS_CONTROL, 32'h1);
    write_okay(ADDRESS_COMMAND, 32'h1);
    write_okay(ADDRESS_COMMAND, 32'h1);
    read_status(status);
    require(status[STATUS_SWAP_PENDING] && status[STATUS_STAGED], "swap not pending");
    write_expect(table_address(0, 0, 0), 32'h1357_9BDF, SLVERR, "lower half while a swap is pending");
    write_expect(table_address(1, 12, 1), 32'h2468_ACE0, SLVERR, "upper half while a swap is pending");
    read_status(status);
    require(status[STATUS_STAGED], "staging changed by a rejected write");

    // The sync completes the swap; entry 0 has no staged lower half
    send_sync(0);
    wait_swap_done();
    require(reference.bank == 1, "two swap commands did not give one swap");
    write_expect(table_address(0, 0, 1), 32'h2468_ACE0, SLVERR, "upper half of entry 0 after the swap");
    write_expect(table_address(0, 255, 1), word[63:32], OKAY, "upper half of the staged entry 255");

    // Correction from bank 1, then a full load of bank 0 under traffic
    reference.clear_usage();
    wait_cycles(1200);
    check_used(0, 1, 3);
    check_used(0, 1, 4);
    check_used(0, 1, 10);
    for (int index = 0; index < 255; index++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        write_word(engine, index, random_word(12000));
      end
    end
    write_word(1, 255, random_word(12000));

    // Swap at a sync under traffic: lagging gains of the old bank used once more
    write_okay(ADDRESS_COMMAND, 32'h1);
    send_sync(0);
    wait_swap_done();
    wait_cycles(600);

    // Full-scale tone reads entry 255, written with a lower half staged before the swap
    reference.clear_usage();
    source = SOURCE_TONE;
    source_amplitude = 32767;
    tone_step[0] = 2.0 * 3.14159265358979 / 97.0;
    wait_cycles(800);
    check_used(0, 0, 255);
    source = SOURCE_RANDOM;
    wait_cycles(200);

    // A second swap command stepped across the sync that takes the first one.
    // A command that meets the pending swap starts none. STATUS tells which
    // case applied, and the next sync must agree with it.
    source_amplitude = 12000;
    swap_renewed = 0;
    for (int step = 0; step < SWAP_SWEEP_STEPS; step++) begin
      longint swap_sync;
      logic [1:0] response;
      bit completed;

      write_okay(ADDRESS_COMMAND, 32'h1);
      swap_sync = next_sample + 64;
      swap_sync += (4 - ((swap_sync - last_sync) % 4)) % 4;
      fork
        sync_at_sample(swap_sync);
        begin
          wait_sample(swap_sync - SWAP_SWEEP_LEAD + 2 * step);
          axi_write_raw(ADDRESS_COMMAND, 32'h1, 4'hF, response, completed);
          require(completed && response == OKAY, "second swap command not answered OKAY");
        end
      join
      wait_cycles(100);
      read_status(status);
      require(status[STATUS_ACTIVE_BANK] == reference.bank[0], "first swap command did not act");
      if (status[STATUS_SWAP_PENDING]) begin
        reference.write_swap();
        swap_renewed++;
      end
      if (verbose) $display("second swap command at step %0d: pending %0d", step, status[STATUS_SWAP_PENDING]);
      send_sync(0);
      wait_swap_done();
      wait_cycles(40);
    end
    $display("second swap command: %0d of %0d steps started a swap", swap_renewed, SWAP_SWEEP_STEPS);
    require(swap_renewed > 0 && swap_renewed < SWAP_SWEEP_STEPS, "swap command sweep missed the pending window");
  endtask

  // ==========================================================================
  // capture
  // ==========================================================================

  task automatic test_capture();
    logic [31:0] status;
    logic [31:0] data;
    longint capture_sync;
    int second_sync;

    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 1500;
    send_sync(-1);
    load_vectors("capture");
    run_vectors();

    // The capture sync is the first sync of the segment after the arm
    second_sync = -1;
    for (int n = first_vector_sync + 1; n < vector_count; n++) begin
      if (stimulus[n][32] && second_sync < 0) second_sync = n;
    end
    require(second_sync > 0 && second_sync + 512 < vector_count - MODEL_TAIL, "capture vectors too short");
    capture_sync = segment_start + second_sync;

    // While it runs
    wait_sample(capture_sync + 8);
    read_status(status);
    require(status[STATUS_CAPTURE_PENDING] && !status[STATUS_CAPTURE_DONE], "capture not running");
    read_expect(ADDRESS_CAPTURE_IN, SLVERR, data, "input record during the capture");
    read_expect(ADDRESS_CAPTURE_OUT + 16'h10, SLVERR, data, "output record during the capture");
    write_okay(ADDRESS_COMMAND, 32'h2);
    wait_segment_end();

    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if (status[STATUS_CAPTURE_DONE]) break;
      wait_aclk(4);
    end
    require(status[STATUS_CAPTURE_DONE] && !status[STATUS_CAPTURE_PENDING], "capture did not complete");

    // The second arm had no effect
    send_sync(0);
    wait_cycles(40);
    read_status(status);
    require(!status[STATUS_CAPTURE_PENDING] && status[STATUS_CAPTURE_DONE], "arm during a capture took effect");

    // Entry k of both records is sample n_s + k
    axi_jitter = 1;
    for (int k = 0; k < 512; k++) begin
      read_expect(ADDRESS_CAPTURE_IN + 16'(4 * k), OKAY, data, "input record");
      if (data !== stimulus[second_sync + k][31:0]) begin
        fail($sformatf("input record %0d: %h, expected %h", k, data, stimulus[second_sync + k][31:0]));
      end
      read_expect(ADDRESS_CAPTURE_OUT + 16'(4 * k), OKAY, data, "output record");
      if (data !== expected[second_sync + k]) begin
        fail($sformatf("output record %0d: %h, expected %h", k, data, expected[second_sync + k]));
      end
    end
    axi_jitter = 0;
  endtask

  // ==========================================================================
  // saturation
  // ==========================================================================

  function automatic logic [15:0] extreme();
    case ($urandom_range(3))
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'h8001;
      default: return 16'(signed_random(32768));
    endcase
  endfunction

  task automatic test_saturation();
    logic [63:0] word;
    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 1000;
    send_sync(-1);
    write_okay(ADDRESS_NCO_FREQ, 32'h0B00_0000);
    for (int index = 0; index < 256; index++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        word = {extreme(), extreme(), extreme(), extreme()};
        write_word(engine, index, word);
      end
    end
    write_okay(ADDRESS_CONTROL, 32'h1);
    write_okay(ADDRESS_COMMAND, 32'h1);
    send_sync(0);
    wait_swap_done();
    source = SOURCE_FULL_SCALE;
    pattern_left = 0;
    wait_cycles(3000);
    send_sync(0);
    wait_cycles(1500);
    $display("saturated output samples: %0d of %0d", samples_saturated, samples_checked);
    require(samples_saturated > 1000, "too few saturated outputs");
  endtask

  // ==========================================================================
  // offset
  // ==========================================================================

  task automatic test_offset();
    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 1500;
    send_sync(-1);
    load_vectors("offset");
    run_vectors();
    wait_segment_end();
    require(!reference.correction_active(), "correction still active after ENABLE was cleared");
    wait_cycles(200);
  endtask

  // ==========================================================================
  // Root multiplexers in scan mode, scan_en low
  // ==========================================================================

  longint scan_cycle;

  initial scan_cycle = 0;

  always @(posedge scan_clk) begin
    scan_cycle = scan_cycle + 1;
  end

  task automatic wait_scan_cycles(int count);
    repeat (count) @(negedge scan_clk);
  endtask

  // Every root takes scan_clk and the root ICGs stay open, so each domain
  // advances once per scan_clk cycle: a sync reaches sync_out after L of them.
  task automatic check_scan_clocks();
    logic [31:0] status;
    longint taken;
    int measured;

    functional_clocks_stopped = 1;
    scan_mode = 1'b1;
    scan_clock_running = 1;
    assert_datapath_reset();
    assert_axi_reset();
    wait_scan_cycles(RESET_F_CYCLES);
    release_axi_reset();
    wait_scan_cycles(2);
    release_datapath_reset();

    // aclk root
    read_check(ADDRESS_ID, ID_VALUE, "ID on scan_clk");
    write_okay(ADDRESS_NCO_FREQ, 32'h0135_79BD);
    read_check(ADDRESS_NCO_FREQ, 32'h0135_79BD, "NCO_FREQ on scan_clk");

    // clk_f root and the clk_h side of the transfer handshake
    wait_datapath_ready();
    write_okay(ADDRESS_CONTROL, 32'h1);
    read_check(ADDRESS_CONTROL, 32'h1, "CONTROL on scan_clk");
    write_okay(ADDRESS_COMMAND, 32'h1);

    // Sync chain on clk_f registers
    @(negedge scan_clk);
    sync_in = 1'b1;
    taken = scan_cycle + 1;
    @(negedge scan_clk);
    sync_in = 1'b0;
    while (sync_out !== 1'b1 && scan_cycle < taken + LATENCY + 8) begin
      require(sync_out === 1'b0, "sync_out unknown on scan_clk");
      @(negedge scan_clk);
    end
    require(sync_out === 1'b1, "sync_in did not reach sync_out on scan_clk");
    measured = int'(scan_cycle - taken) + 1;
    $display("scan_clk: sync_in to sync_out in %0d scan_clk cycles", measured);
    require(measured == LATENCY, $sformatf("sync_out after %0d scan_clk cycles, specified %0d", measured, LATENCY));
    @(negedge scan_clk);
    require(sync_out === 1'b0, "sync_out longer than one scan_clk cycle");

    // clk_q: the swap acts at the sync
    status = '0;
    for (int poll = 0; poll < 20 && !status[STATUS_ACTIVE_BANK]; poll++) begin
      read_status(status);
    end
    require(status[STATUS_ACTIVE_BANK], "swap did not act on scan_clk");

    // Functional mode again, from both resets
    assert_datapath_reset();
    assert_axi_reset();
    wait_scan_cycles(RESET_F_CYCLES);
    scan_clock_running = 0;
    wait (scan_clk === 1'b0);
    scan_mode = 1'b0;
    functional_clocks_stopped = 0;
  endtask

  // ==========================================================================
  // registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    logic [15:0] unmapped [8];
    logic [3:0] strobes [4];

    check_scan_clocks();
    power_up();
    source = SOURCE_RANDOM;
    source_amplitude = 20000;

    // Identity and reset values
    read_check(ADDRESS_ID, ID_VALUE, "ID");
    read_check(ADDRESS_ID + 16'h3, ID_VALUE, "ID with address bits [1:0] set");
    read_check(ADDRESS_LATENCY, 32'(LATENCY), "LATENCY");
    read_check(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG");
    read_check(ADDRESS_CONTROL, 32'h0, "CONTROL reset value");
    read_check(ADDRESS_NCO_FREQ, 32'h0, "NCO_FREQ reset value");
    wait_datapath_ready();
    read_check(ADDRESS_STATUS, 32'h0, "STATUS reset value");

    // Read and write
    write_okay(ADDRESS_CONTROL, 32'h1);
    read_check(ADDRESS_CONTROL, 32'h1, "CONTROL");
    data = $urandom;
    write_okay(ADDRESS_NCO_FREQ + 16'h2, data);
    read_check(ADDRESS_NCO_FREQ, data, "NCO_FREQ");

    // Write strobes other than 4'hF
    strobes = '{4'h1, 4'h7, 4'hE, 4'h0};
    for (int k = 0; k < 4; k++) begin
      axi_write(ADDRESS_NCO_FREQ, ~data, strobes[k], response, completed);
      require(completed && response == SLVERR, $sformatf("write strobe %h not answered with SLVERR", strobes[k]));
    end
    read_check(ADDRESS_NCO_FREQ, data, "NCO_FREQ after partial strobes");

    // Unmapped addresses
    unmapped = '{16'h001C, 16'h0020, 16'h0FFC, 16'h2800, 16'h3FFC, 16'h5000, 16'h8000, 16'hFFFC};
    for (int k = 0; k < 8; k++) begin
      logic [31:0] ignored;
      read_expect(unmapped[k], SLVERR, ignored, "read of an unmapped address");
      write_expect(unmapped[k], 32'h0, SLVERR, "write to an unmapped address");
    end
    read_check(ADDRESS_CONTROL, 32'h1, "CONTROL after unmapped writes");
    read_check(ADDRESS_NCO_FREQ, data, "NCO_FREQ after unmapped writes");

    // Read-only registers and the table window of an engine not built
    write_expect(ADDRESS_ID, 32'h0, SLVERR, "write to ID");
    write_expect(ADDRESS_LATENCY, 32'h0, SLVERR, "write to LATENCY");
    write_expect(ADDRESS_CONFIG, 32'h0, SLVERR, "write to CONFIG");
    read_check(ADDRESS_ID, ID_VALUE, "ID after a write");
    read_check(ADDRESS_LATENCY, 32'(LATENCY), "LATENCY after a write");
    read_check(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    write_expect(table_address(ENGINES, 0, 0), 32'h0, SLVERR, "table of an engine not built");
    write_expect(table_address(ENGINES, 255, 1), 32'h0, SLVERR, "table of an engine not built");
    read_status(status);
    require(!status[STATUS_STAGED], "a lower half of an engine not built was staged");

    // Write-only locations read as 0 with SLVERR
    read_expect(ADDRESS_COMMAND, SLVERR, status, "read of COMMAND");
    require(status == 32'h0, "COMMAND read not 0");
    read_expect(ADDRESS_TABLE, SLVERR, status, "read of TABLE");
    require(status == 32'h0, "TABLE read not 0");
    read_expect(ADDRESS_TABLE + 16'h17FC, SLVERR, status, "read of the last TABLE word");
    require(status == 32'h0, "TABLE read not 0");

    // REPHASED is W1C, the other bits ignore writes
    send_sync(-1);
    wait_cycles(LATENCY + BLANK_LENGTH);
    send_sync(1);
    wait_cycles(LATENCY + BLANK_LENGTH);
    read_status(status);
    require(status[STATUS_REPHASED], "REPHASED clear after a re-phase");
    write_okay(ADDRESS_STATUS, 32'hFFFF_FFF7);
    read_status(status);
    require(status[7:0] == 8'h08, $sformatf("STATUS %h after writing ones to its other bits", status));
    write_okay(ADDRESS_STATUS, 32'h0000_0008);
    read_status(status);
    require(status[7:0] == 8'h00, $sformatf("STATUS %h after clearing REPHASED", status));

    // REPHASED is kept through rst_n and cleared by aresetn
    send_sync(2);
    wait_cycles(LATENCY + BLANK_LENGTH);
    pulse_datapath_reset(RESET_F_CYCLES);
    wait_datapath_ready();
    read_status(status);
    require(status[STATUS_REPHASED], "REPHASED cleared by rst_n");
    read_check(ADDRESS_CONTROL, 32'h1, "CONTROL after rst_n alone");
    pulse_axi_reset(RESET_A_CYCLES);
    read_status(status);
    require(!status[STATUS_REPHASED], "REPHASED kept through aresetn");
    write_okay(ADDRESS_CONTROL, 32'h1);
    send_sync(-1);
    wait_cycles(LATENCY + BLANK_LENGTH);

    // Read and write in the same cycle: the write first
    fork
      axi_write(ADDRESS_CONTROL, 32'h0, 4'hF, response, completed);
      axi_read_raw(ADDRESS_CONTROL, status, read_response, read_completed);
    join
    require(completed && response == OKAY && read_completed && read_response == OKAY, "write with read");
    require(status == 32'h0, "read presented with a write did not see the write");

    // Last value acts; the latency register matches the measurement
    write_okay(ADDRESS_NCO_FREQ, 32'h0400_0000);
    write_okay(ADDRESS_NCO_FREQ, 32'h0600_0000);
    read_check(ADDRESS_NCO_FREQ, 32'h0600_0000, "NCO_FREQ written twice");
    send_sync(0);
    wait_cycles(LATENCY + 40);
    read_expect(ADDRESS_CAPTURE_IN, OKAY, status, "capture record without a capture");
  endtask

  // ==========================================================================
  // Run table (+test=NAME)
  // ==========================================================================
  //
  //   workload     full random tables in both engines, NCO offset, swap, enable,
  //                multicarrier traffic against the model's vectors, a second
  //                swap against the sample-level reference; throughput, latency
  //   phases       syncs in each of the four divider phases with the correction
  //                active: blanking, REPHASED and its clearing, sync_out
  //   bypass       four rst_n-to-sync timings without a swap: dout is din
  //                delayed, latency unchanged; also after an active correction;
  //                a sync in the last cycle held off by the reset synchronizer
  //                leaves no trace
  //   reset        rst_n alone at 32 clk_f cycles in mid-traffic with a transfer
  //                in flight, register access during it, accesses in the first
  //                aclk cycle after it and from the 8th cycle on
  //   reset_axi    aresetn alone at 16 aclk cycles mid-write and mid-read, the
  //                datapath streaming on, access in the first cycle after it
  //   reset_both   both resets from an unreset start and from a busy state, in
  //                either order and overlapping
  //   reset_sweep  rst_n, then aresetn, asserted in each clk_f cycle across the
  //                handshake of a table write; every word answered OKAY over
  //                rst_n is read back through dout after a swap
  //   tables       staging rules, swap with writes pending, repeated swap
  //                command, the retried lower half across a swap, full loads,
  //                a second swap command stepped across the sync of the first
  //   capture      capture records read back against the model, reads and a
  //                second arm while the capture runs
  //   saturation   full-scale input patterns with extreme gains
  //   offset       carrier offset changed between syncs and written twice,
  //                then the correction disabled, against the model's vectors
  //   registers    first, in scan mode with scan_en low, every root on scan_clk:
  //                register and datapath transfers, a sync to sync_out in L
  //                scan_clk cycles, a swap; then ID, LATENCY, CONFIG, reset
  //                values, unmapped addresses, write strobes, write-only
  //                reads, W1C, read and write together
  //
  // Review findings and where they are checked
  //
  //   R3   reset, reset_both, reset_sweep (every output judged from the first
  //        clk_f edge after rst_n falls, pipeline flushed at 32 cycles)
  //   R4   bypass (no table load, ENABLE written without a swap), reset
  //   R5   phases (sync in each phase, sync_out never blanked), bypass (four
  //        reset-to-sync timings with one latency); the sync_out check runs in
  //        every cycle of every run
  //   R6   offset (frequency change between syncs against the model), workload
  //   R7   reset_axi, reset_sweep; the AXI monitor checks that every ready and
  //        valid output is low 10 ps after aresetn falls, in every run
  //   R9   tables
  //   R11  capture
  //   R12  workload, tables (four basis terms per sample against the model)
  //   R13  tables (retried lower half across a swap)
  //   R14  reset_sweep (words taken just before rst_n, seen after a swap)
  //   R1, R2, R8 concern layout and clocks and have no bench run.
  //
  // Mutants settled outside the usual runs
  //
  //   INT2 sum, bit 1 cleared ahead of the rounding constant: equal to the RTL
  //   by proof (make formal, INT2 rounding).
  //   tag_stage[2] loaded while reset is applied: equal to the RTL at the
  //   minimum reset length by proof (make formal, tag reset).
  //   scan_clk lost at the clk_f root multiplexer: registers, scan_clk part.

  initial begin
    int seed;
    realtime limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    trace_from = 0;
    trace_count = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_count=%d", trace_count));
    trace_only = $test$plusargs("trace_only");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit = 150000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));

    // Start after every other initial block has set its values
    #(0.001);
    fork
      begin
        #(limit);
        fail("watchdog");
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "phases":      test_phases();
      "bypass":      test_bypass();
      "reset":       test_reset();
      "reset_axi":   test_reset_axi();
      "reset_both":  test_reset_both();
      "reset_sweep": test_reset_sweep();
      "tables":      test_tables();
      "capture":     test_capture();
      "saturation":  test_saturation();
      "offset":      test_offset();
      "registers":   test_registers();
      default:       fail({"unknown test ", test_name});
    endcase

    wait_cycles(LATENCY + 8);
    if (mismatches > 0) fail($sformatf("%0d output mismatches", mismatches));
    if (samples_checked == 0) fail("no output sample checked");
    if (!failed) print_latency();
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("checked %0d output samples (%0d against the model) and %0d blanked cycles in %0.1f ns",
               samples_checked, samples_modelled, samples_zero, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
