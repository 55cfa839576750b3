// ----------------------------------------------------------------------------
// scan_flush_tb.sv : scan chain flush of the dpd netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS   = 8;
  localparam int MAX_BITS = 8192;
  localparam int MIN_RUN  = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic              clk_f    = 1'b0;
  logic              aclk     = 1'b0;
  logic              scan_clk = 1'b0;
  logic              rst_n    = 1'b0;
  logic              aresetn  = 1'b0;
  logic              scan_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       din      = '0;
  logic              sync_in  = 1'b0;
  logic [31:0]       dout;
  logic              sync_out;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  dpd u_dpd (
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
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Both resets stay asserted for the whole run. The two synchronizer flops
  // per domain are the only flops off the chains, and this keeps them and
  // the synchronous resets they drive at a known value.
  int                  length    [CHAINS];
  int                  given;
  int                  cycles;
  logic [31:0]         generator [CHAINS];
  logic [MAX_BITS-1:0] sent      [CHAINS];
  logic [MAX_BITS-1:0] seen      [CHAINS];

  initial begin
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    // Each chain gets its own xorshift seed, so a chain that picks up flops
    // of another chain cannot match its own pattern.
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given)) begin
        $display("BENCH ERROR: no +length%0d", c);
        $finish;
      end
      length[c]    = given;
      generator[c] = 32'h9E37_79B9 ^ (32'h0101_0101 * (c + 1));
      sent[c]      = '0;
      seen[c]      = 'x;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_BITS) begin
      $display("BENCH ERROR: +cycles missing or above %0d", MAX_BITS);
      $finish;
    end

    // settle the root muxes before the first edge
    #20;

    // Sample scan_out and drive the next bit half a period before each rising
    // edge. Sample k then holds the response to the edges before bit k.
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k]   = scan_out[c];
        generator[c] = generator[c] ^ (generator[c] << 13);
        generator[c] = generator[c] ^ (generator[c] >> 17);
        generator[c] = generator[c] ^ (generator[c] << 5);
        sent[c][k]   = generator[c][0];
        scan_in[c]   = generator[c][0];
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Bit k comes back as sample k + length, inverted when the length is odd
  // because every scan flop passes SI to QN inverted.
  function automatic int mismatches(int chain, int delay, logic invert);
    int count;
    count = 0;
    for (int k = delay; k < cycles; k++) begin
      if (seen[chain][k] !== (sent[chain][k - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Copy the bit out first. Icarus reports the whole word as unknown when
  // $isunknown is given a bit of a memory word.
  function automatic int unknowns(int chain, int delay);
    int   count;
    logic bit_seen;
    count = 0;
    for (int k = delay; k < cycles; k++) begin
      bit_seen = seen[chain][k];
      if ($isunknown(bit_seen)) begin
        count++;
      end
    end
    return count;
  endfunction

  // A broken chain is searched for the delay and polarity at which it does
  // return its pattern, over every delay that leaves MIN_RUN samples.
  task automatic search(input int chain, output int found_delay, output int found_invert);
    logic [MAX_BITS-1:0] window;
    logic [MAX_BITS-1:0] shifted;
    found_delay  = -1;
    found_invert = 0;
    for (int delay = 1; delay <= cycles - MIN_RUN; delay++) begin
      window  = {MAX_BITS{1'b1}} >> (MAX_BITS - (cycles - delay));
      shifted = seen[chain] >> delay;
      if (((shifted ^ sent[chain]) & window) === '0) begin
        found_delay = delay;
        return;
      end
      if (((shifted ^ ~sent[chain]) & window) === '0) begin
        found_delay  = delay;
        found_invert = 1;
        return;
      end
    end
  endtask

  task automatic report();
    int errors;
    int unknown;
    int found_delay;
    int found_invert;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1 || cycles - length[c] < 2 * length[c]) begin
        $display("BENCH ERROR: chain %0d length %0d leaves under two lengths in %0d cycles",
                 c, length[c], cycles);
        continue;
      end
      errors  = mismatches(c, length[c], length[c][0]);
      unknown = unknowns(c, length[c]);
      if (errors == 0) begin
        found_delay  = length[c];
        found_invert = length[c][0];
      end else begin
        search(c, found_delay, found_invert);
      end
      $display("BENCH chain %0d length %0d compared %0d errors %0d unknown %0d found %0d invert %0d",
               c, length[c], cycles - length[c], errors, unknown, found_delay, found_invert);
    end
    $display("BENCH DONE");
  endtask

endmodule
