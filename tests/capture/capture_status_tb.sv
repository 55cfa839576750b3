// ----------------------------------------------------------------------------
// capture_status_tb.sv : STATUS through two captures, read at the ports of dpd
// ----------------------------------------------------------------------------
// "DPD actuator dpd: interface", section 4, Capture: CAPTURE_PENDING is set
// from the arm until the output record is complete, and CAPTURE_DONE then;
// section 2, Register map, bounds how late a STATUS bit may show a datapath
// event. The bench arms two captures, the second once the first is done, and
// reads STATUS back to back from each arm until the capture has completed:
//
//   1. every read whose response comes after the arm's write response and
//      before the capture's last output sample leaves dout shows
//      CAPTURE_PENDING at 1;
//   2. of those, every read issued 80 clk_f plus 4 aclk cycles or more after
//      the capture's sync sample entered din shows CAPTURE_DONE at 0;
//   3. no read after the arm shows both bits at 0;
//   4. every read issued 80 clk_f plus 4 aclk cycles or more after the last
//      output sample left dout shows CAPTURE_DONE at 1 and CAPTURE_PENDING
//      at 0.
//
// Sample n enters din at clk_f edge n. y[n] stands on dout after edge
// n + L - 1 and leaves it at edge n + L; the bench measures L at sync_out.
// It prints CAPTURE STATUS PASS, or a CAPTURE STATUS FAIL line per miss.
`timescale 1ns / 1ps

module capture_status_tb;

  localparam int          LATENCY         = 82;
  localparam int          RECORD_LENGTH   = 512;
  localparam int          STATUS_BOUND_F  = 80;   // clk_f cycles of the bound
  localparam int          STATUS_BOUND_A  = 4;    // aclk cycles of the bound
  localparam logic [15:0] ADDRESS_COMMAND = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0010;
  localparam logic [15:0] ADDRESS_LAT     = 16'h0014;
  localparam int          PENDING         = 1;
  localparam int          DONE            = 2;

  // Clocks: clk_f at 1105.92 MHz, aclk at half of it with a sliding phase
  logic clk_f = 1'b0;
  logic aclk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.452 clk_f = ~clk_f;

  initial begin
    #0.3137;
    forever begin
      #0.904 aclk = 1'b1;
      #0.905 aclk = 1'b0;
    end
  end

  // Ports
  logic        rst_n;
  logic        aresetn;
  logic [31:0] din;
  logic        sync_in;
  logic [31:0] dout;
  logic        sync_out;
  logic [7:0]  scan_out;

  logic [15:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [15:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  dpd dut (
    .clk_f         (clk_f),
    .aclk          (aclk),
    .scan_clk      (scan_clk),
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
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready)
  );

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  integer cycle = 0;          // clk_f edges so far
  integer aclk_edges = 0;     // aclk edges so far
  integer sync_at = -1;       // edge at which the next sync sample enters din
  integer last_sync = -1;     // edge of the last sync sample
  integer sync_seen = -1;     // edge at which the last sync_out leaves
  integer errors = 0;
  integer seed = 20261226;

  always @(posedge clk_f) cycle = cycle + 1;
  always @(posedge aclk) aclk_edges = aclk_edges + 1;

  // din and sync_in for edge cycle + 1, changed at the falling edge; sync_out
  // read here leaves at the next edge
  always @(negedge clk_f) begin
    din = {16'($random(seed) % 1500), 16'($random(seed) % 1500)};
    sync_in = (cycle + 1 == sync_at);
    if (sync_in) last_sync = cycle + 1;
    if (sync_out === 1'b1) sync_seen = cycle + 1;
  end

  function automatic void miss(string what);
    errors = errors + 1;
    $display("CAPTURE STATUS FAIL %0t (clk_f edge %0d): %s", $realtime, cycle, what);
  endfunction

  // ==========================================================================
  // AXI master: inputs change at the falling aclk edge
  // ==========================================================================

  // Valid and ready are read 0.2 ns after the falling edge, and a transfer
  // takes place at the rising edge that follows when both are high
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    int waited;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    response = 2'bxx;
    @(negedge aclk);
    awaddr = address;
    wdata = data;
    bready = 1'b1;
    forever begin
      awvalid = !aw_done;
      wvalid = !w_done;
      #0.2;
      aw_now = awvalid && awready === 1'b1;
      w_now = wvalid && wready === 1'b1;
      b_now = bvalid === 1'b1;
      if (b_now) response = bresp;
      @(negedge aclk);
      aw_done = aw_done || aw_now;
      w_done = w_done || w_now;
      if (b_now) break;
      waited++;
      if (waited > 2000) begin
        miss("no write response");
        break;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
  endtask

  // A read: its data, and the clk_f and aclk edges passed when it was issued
  // and when its response was seen (the transfers come at the next edges)
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output integer issued_f,
                          output integer issued_a, output integer answered_f);
    bit ar_done;
    bit ar_now;
    bit r_now;
    int waited;
    ar_done = 0;
    waited = 0;
    data = 'x;
    @(negedge aclk);
    issued_f = cycle;
    issued_a = aclk_edges;
    answered_f = -1;
    araddr = address;
    rready = 1'b1;
    forever begin
      arvalid = !ar_done;
      #0.2;
      ar_now = arvalid && arready === 1'b1;
      r_now = rvalid === 1'b1;
      if (r_now) begin
        data = rdata;
        answered_f = cycle;
        if (rresp !== 2'b00) miss($sformatf("read of %h answered %b", address, rresp));
      end
      @(negedge aclk);
      ar_done = ar_done || ar_now;
      if (r_now) break;
      waited++;
      if (waited > 2000) begin
        miss("no read response");
        answered_f = cycle;
        break;
      end
    end
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // ==========================================================================
  // One capture
  // ==========================================================================

  // The sync is placed on the grid of the first sync, so that the capture
  // changes no phase
  task automatic capture(input int number, input int sync_spacing);
    logic [1:0]  response;
    logic [31:0] status;
    integer issued_f;
    integer issued_a;
    integer answered_f;
    integer sync_edge;
    integer sync_bound_f;
    integer sync_bound_a;
    integer last_edge;
    integer last_bound_f;
    integer last_bound_a;
    integer reads_running;
    integer reads_after;
    bit     complete;

    axi_write(ADDRESS_COMMAND, 32'h2, response);
    if (response !== 2'b00) miss($sformatf("capture %0d: COMMAND.CAPTURE answered %b", number, response));

    // The sync 16 to 23 edges on, on the grid
    sync_edge = cycle + 16;
    sync_edge = sync_edge + (sync_spacing - (sync_edge - last_sync) % sync_spacing) % sync_spacing;
    sync_at = sync_edge;
    sync_bound_f = sync_edge + STATUS_BOUND_F;
    last_edge = sync_edge + RECORD_LENGTH - 1 + LATENCY;
    last_bound_f = last_edge + STATUS_BOUND_F;
    sync_bound_a = -1;
    last_bound_a = -1;

    reads_running = 0;
    reads_after = 0;
    complete = 0;
    while (!complete) begin
      // 4 aclk edges after each bound's clk_f edge, counted once it is passed
      if (sync_bound_a < 0 && cycle >= sync_bound_f) sync_bound_a = aclk_edges + STATUS_BOUND_A;
      if (last_bound_a < 0 && cycle >= last_bound_f) last_bound_a = aclk_edges + STATUS_BOUND_A;
      axi_read(ADDRESS_STATUS, status, issued_f, issued_a, answered_f);
      if (!status[PENDING] && !status[DONE]) begin
        miss($sformatf("capture %0d: STATUS %h shows neither CAPTURE_PENDING nor CAPTURE_DONE", number, status));
      end
      if (answered_f < last_edge) begin
        reads_running++;
        if (!status[PENDING]) begin
          miss($sformatf("capture %0d: CAPTURE_PENDING clear %0d edges before the last output sample leaves dout",
                         number, last_edge - answered_f));
        end
        if (sync_bound_a >= 0 && issued_a >= sync_bound_a && status[DONE]) begin
          miss($sformatf("capture %0d: CAPTURE_DONE set %0d edges before the last output sample leaves dout",
                         number, last_edge - answered_f));
        end
      end
      if (last_bound_a >= 0 && issued_a >= last_bound_a) begin
        reads_after++;
        if (!status[DONE] || status[PENDING]) begin
          miss($sformatf("capture %0d: STATUS %h %0d edges after the last output sample left dout",
                         number, status, issued_f - last_edge));
        end
        complete = reads_after >= 4;
      end
    end

    if (sync_seen != sync_edge + LATENCY) begin
      miss($sformatf("capture %0d: sync_out of the sync at edge %0d left at edge %0d", number, sync_edge, sync_seen));
    end
    if (reads_running < 40) begin
      miss($sformatf("capture %0d: only %0d STATUS reads while it ran", number, reads_running));
    end
    $display("capture %0d: sync at edge %0d, last output sample leaves at edge %0d, %0d STATUS reads while it ran",
             number, sync_edge, last_edge, reads_running);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    integer issued_f;
    integer issued_a;
    integer answered_f;

    rst_n = 1'b0;
    aresetn = 1'b0;
    sync_in = 1'b0;
    din = 32'h0;
    awaddr = 16'h0;
    awvalid = 1'b0;
    wdata = 32'h0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = 16'h0;
    arvalid = 1'b0;
    rready = 1'b0;

    // Both resets longer than their minimum, released away from the edges
    repeat (40) @(posedge clk_f);
    #0.2;
    rst_n = 1'b1;
    aresetn = 1'b1;

    // The first sync sets the grid; the next comes after the first output
    // blank of 118 cycles
    sync_at = cycle + 24;
    wait (cycle > sync_at + 128);
    if (sync_seen != sync_at + LATENCY) begin
      miss($sformatf("sync_out of the first sync at edge %0d left at edge %0d", sync_at, sync_seen));
    end
    axi_read(ADDRESS_LAT, data, issued_f, issued_a, answered_f);
    if (data !== 32'(LATENCY)) miss($sformatf("LATENCY reads %0d", data));

    capture(1, 8);
    capture(2, 8);

    if (errors == 0) begin
      $display("CAPTURE STATUS PASS");
    end else begin
      $display("CAPTURE STATUS FAIL: %0d misses", errors);
    end
    $finish;
  end

endmodule
