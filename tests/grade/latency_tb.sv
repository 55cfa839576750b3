// ----------------------------------------------------------------------------
// latency_tb.sv : din to dout latency across reset-to-sync timings
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module latency_tb;

  localparam int      TIMINGS      = 3;
  localparam int      RESET_CYCLES = 32;
  localparam int      AXI_CYCLES   = 16;
  localparam int      SAMPLES      = 256;
  localparam int      BLANK_BOUND  = 160;
  localparam int      SETTLE       = 200;
  localparam realtime ACLK_HIGH_NS = 0.904;
  localparam realtime ACLK_LOW_NS  = 0.905;
  localparam realtime ACLK_START   = 0.3137;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_f    = 1'b0;
  logic        aclk     = 1'b0;
  logic        rst_n    = 1'b1;
  logic        aresetn  = 1'b1;
  logic [31:0] din      = '0;
  logic        sync_in  = 1'b0;
  logic [31:0] dout;
  logic        sync_out;
  logic [7:0]  scan_out;

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  dpd u_dpd (
    .clk_f         (clk_f),
    .aclk          (aclk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .din           (din),
    .sync_in       (sync_in),
    .dout          (dout),
    .sync_out      (sync_out),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'h0000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'h0000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real half_ns;

  initial begin
    if (!$value$plusargs("half_ns=%f", half_ns)) begin
      $display("BENCH ERROR: no +half_ns");
      $finish;
    end
    forever begin
      #(half_ns);
      clk_f = !clk_f;
    end
  end

  initial begin
    #(ACLK_START);
    forever begin
      aclk = 1'b1;
      #(ACLK_HIGH_NS);
      aclk = 1'b0;
      #(ACLK_LOW_NS);
    end
  end

  // ==========================================================================
  // Samples and outputs
  // ==========================================================================

  // Inputs are driven and outputs sampled at the falling edge of clk_f,
  // where sample is the number of the next rising edge. That edge takes
  // x[sample] from din, and dout shows the output of cycle sample.
  int   sample  = 0;
  int   sync_at = -1;
  int   timing  = -1;
  event sampled;

  int sync_out_at [TIMINGS];
  int first_output[TIMINGS];
  int measured    [TIMINGS];
  int latency_min [TIMINGS];
  int latency_max [TIMINGS];
  int wrong       [TIMINGS];
  int gaps        [TIMINGS];

  // Sample n carries n in I and n ^ 0x5A5A in Q. No sample is 0, so the
  // first word that is not 0 ends the blank.
  function automatic logic [31:0] pattern(int n);
    return {16'(n), 16'(n) ^ 16'h5A5A};
  endfunction

  int latency;

  always @(negedge clk_f) begin
    sample = sample + 1;

    if (timing >= 0) begin
      if (sync_out === 1'b1 && sync_out_at[timing] < 0) begin
        sync_out_at[timing] = sample;
      end
      if (dout !== 32'h0 && first_output[timing] < 0) begin
        first_output[timing] = sample;
      end
      if (first_output[timing] >= 0 && measured[timing] < SAMPLES) begin
        measured[timing]++;
        if (dout === 32'h0) begin
          gaps[timing]++;
        end else if (dout !== pattern(int'(dout[31:16]))) begin
          wrong[timing]++;
        end else begin
          latency = sample - int'(dout[31:16]);
          if (latency < latency_min[timing]) begin
            latency_min[timing] = latency;
          end
          if (latency > latency_max[timing]) begin
            latency_max[timing] = latency;
          end
        end
      end
    end

    din     = pattern(sample);
    sync_in = (sample == sync_at);
    -> sampled;
  end

  // ==========================================================================
  // Divider phase
  // ==========================================================================

  // The longest clk_q cycle around the sync shows how far the sync moved the
  // divider, which tells the phase that the sync met.
  int clk_q_last    = -1;
  int clk_q_longest [TIMINGS];

  always @(posedge u_dpd.clk_q) begin
    if (timing >= 0 && sync_at >= 0 && sample > sync_at - 8 && sample < sync_at + 24) begin
      if (clk_q_last >= 0 && sample - clk_q_last > clk_q_longest[timing]) begin
        clk_q_longest[timing] = sample - clk_q_last;
      end
    end
    clk_q_last = sample;
  end

  // ==========================================================================
  // Timings
  // ==========================================================================

  int offset [TIMINGS];
  int release_at;

  initial begin
    for (int k = 0; k < TIMINGS; k++) begin
      if (!$value$plusargs($sformatf("offset%0d=%%d", k), offset[k])) begin
        $display("BENCH ERROR: no +offset%0d", k);
        $finish;
      end
      sync_out_at[k]   = -1;
      first_output[k]  = -1;
      measured[k]      = 0;
      latency_min[k]   = 1 << 30;
      latency_max[k]   = -1;
      wrong[k]         = 0;
      gaps[k]          = 0;
      clk_q_longest[k] = 0;
    end

    // Both resets at their minimum length from the power-up state, then
    // rst_n alone in mid-traffic. aresetn is counted in falling aclk edges,
    // one more than its length, because it starts between two of them.
    repeat (8) @(sampled);
    aresetn = 1'b0;
    fork
      begin
        repeat (AXI_CYCLES + 1) @(negedge aclk);
        aresetn = 1'b1;
      end
    join_none

    // rst_n changes after the falling edge's samples, so it rises between
    // edges release_at and release_at + 1
    for (int k = 0; k < TIMINGS; k++) begin
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(sampled);
      rst_n      = 1'b1;
      release_at = sample - 1;
      sync_at    = release_at + offset[k];
      timing     = k;

      while (sample < sync_at + BLANK_BOUND + SAMPLES + 8) begin
        @(sampled);
      end
      $write("BENCH timing %0d offset %0d clk_q %0d sync_out %0d first %0d", k, offset[k], clk_q_longest[k],
             (sync_out_at[k] < 0) ? -1 : sync_out_at[k] - sync_at,
             (first_output[k] < 0) ? -1 : first_output[k] - sync_at);
      $display(" measured %0d min %0d max %0d wrong %0d gaps %0d",
               measured[k], latency_min[k], latency_max[k], wrong[k], gaps[k]);
      timing  = -1;
      sync_at = -1;
      repeat (SETTLE) @(sampled);
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
