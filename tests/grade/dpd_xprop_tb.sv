// ----------------------------------------------------------------------------
// dpd_xprop_tb.sv : four-state check after reset at any clk_f period
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module dpd_xprop_tb;

  // Clocks
  logic clk_f = 1'b0;
  logic aclk = 1'b0;
  logic scan_clk = 1'b0;
  real  half_ns;

  // The clk_f half period comes from +half_ns, so that one build serves
  // every grade.
  initial begin
    if (!$value$plusargs("half_ns=%f", half_ns)) begin
      $display("BENCH ERROR: no +half_ns");
      $finish;
    end
    $display("clk_f half period %0.3f ns", half_ns);
    forever #(half_ns) clk_f = ~clk_f;
  end

  initial begin
    #0.3;
    forever begin
      aclk = 1'b1;
      #0.904;
      aclk = 1'b0;
      #0.905;
    end
  end

  // Stimulus
  logic        rst_n;
  logic        aresetn;
  logic [31:0] din;
  logic        sync_in;

  // Responses
  logic [31:0] dout;
  logic        sync_out;
  logic [7:0]  scan_out;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;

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
    .s_axi_awaddr  (16'h0000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (16'h0000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1)
  );

  // Control outputs, checked every clk_f cycle after the reset window
  logic [4:0] handshakes;
  assign handshakes = {awready, wready, bvalid, arready, rvalid};

  integer errors = 0;
  logic   checking = 1'b0;

  always @(posedge clk_f) begin
    if (checking) begin
      if ($isunknown(handshakes)) begin
        errors = errors + 1;
        $display("XPROP FAIL %0t: AXI handshake outputs %b", $time, handshakes);
      end
      if ($isunknown(sync_out)) begin
        errors = errors + 1;
        $display("XPROP FAIL %0t: sync_out is unknown", $time);
      end
      if ($isunknown(dout)) begin
        errors = errors + 1;
        $display("XPROP FAIL %0t: dout is unknown while blanked", $time);
      end
    end
  end

  // Resets at their minimum length from an unknown start, then no sync. From
  // eight cycles into the reset every control output must be known, and dout
  // stays blanked at zero.
  initial begin
    rst_n = 1'bx;
    aresetn = 1'bx;
    din = 32'hxxxxxxxx;
    sync_in = 1'bx;
    #5;
    // +skip_reset is the bad input that shows the check failing
    rst_n = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    aresetn = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    din = 32'h0;
    sync_in = 1'b0;
    repeat (8) @(posedge clk_f);
    checking = 1'b1;
    repeat (24) @(posedge clk_f);
    #0.1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (400) @(posedge clk_f);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
