`timescale 1ns/1ps
// Four-state check of the control outputs of lde_top after the minimum resets
module xprop_tb;

  localparam real ClkPeriod = 8.47;
  localparam real TckPeriod = 50.0;
  localparam int  Cycles    = 800;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        trst_n = 1'b1;

  logic        pix_ready;
  logic        line_valid;
  logic [31:0] line_data;
  logic        line_last;

  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic        axil_awready;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic        axil_irq;
  logic        tap_tms = 1'b1;
  logic        tap_tdo;
  logic [7:0]  scan_out;

  lde_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .tck          (tck),
    .trst_n       (trst_n),
    .pix_valid    (1'b0),
    .pix_ready    (pix_ready),
    .pix_data     (16'h0000),
    .pix_sof      (1'b0),
    .pix_eol      (1'b0),
    .line_valid   (line_valid),
    .line_ready   (1'b1),
    .line_data    (line_data),
    .line_last    (line_last),
    .axil_awaddr  (12'h000),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'h0000_0000),
    .axil_wstrb   (4'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_irq     (axil_irq),
    .tap_tms      (tap_tms),
    .tap_tdi      (1'b0),
    .tap_tdo      (tap_tdo),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // clocks
  always #(ClkPeriod / 2.0) clk = ~clk;

  always @(posedge clk) begin
    #0.3 aclk = ~aclk;
  end

  // tck is stopped while trst_n is low
  initial begin
    @(posedge trst_n);
    #13.0;
    forever #(TckPeriod / 2.0) tck = ~tck;
  end

  // watchdog
  initial begin
    #(ClkPeriod * (Cycles + 400));
    $display("watchdog: stopped after %0d clk cycles", Cycles + 400);
    $display("BENCH FAIL");
    $finish;
  end

  // control outputs
  logic [15:0] control;
  string       names [16];
  int          unknown_count = 0;
  bit          checking = 1'b0;

  assign control = {pix_ready, line_valid, line_last, axil_awready, axil_wready, axil_arready,
                    axil_bvalid, axil_rvalid, axil_bresp, axil_rresp, axil_irq, tap_tdo,
                    scan_out[0] | scan_out[1] | scan_out[2] | scan_out[3],
                    scan_out[4] | scan_out[5] | scan_out[6] | scan_out[7]};

  initial begin
    names = '{"pix_ready", "line_valid", "line_last", "axil_awready", "axil_wready", "axil_arready",
              "axil_bvalid", "axil_rvalid", "axil_bresp[1]", "axil_bresp[0]", "axil_rresp[1]",
              "axil_rresp[0]", "axil_irq", "tap_tdo", "scan_out[3:0]", "scan_out[7:4]"};
  end

  task automatic check_outputs(input string edge_name);
    for (int index = 0; index < 16; index++) begin
      if (control[15 - index] !== 1'b0 && control[15 - index] !== 1'b1 && unknown_count < 20) begin
        $display("ERROR %s is %b at %0.2f ns (%s)", names[index], control[15 - index], $realtime, edge_name);
        unknown_count++;
      end
    end
  endtask

  always @(negedge clk) if (checking) check_outputs("clk");
  always @(negedge tck) if (checking) check_outputs("tck");

  // tap_tdo changes on falling tck, so it is sampled on the rising edge
  task automatic tap_step(input logic tms, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  logic [31:0] word;
  logic        bit_out;
  int          waited;

  initial begin
    // resets together, each at its minimum length
    // They start high and fall at 1 ns, because a reset that is low from time
    // zero gives no negedge event and leaves the TAP flops unknown in RTL.
    #1;
    rst_n   = 1'b0;
    aresetn = 1'b0;
    trst_n  = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge aclk);
        #1 aresetn = 1'b1;
      end
      begin
        #50.0 trst_n = 1'b1;
      end
    join
    checking = 1'b1;

    // idle through the clear sweep
    waited = 0;
    while (pix_ready !== 1'b1 && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (pix_ready !== 1'b1) begin
      $display("ERROR pix_ready not high 600 cycles after reset");
      unknown_count++;
    end
    $display("pix_ready high %0d cycles after the resets", waited);

    // one AXI read of ID
    @(posedge aclk);
    #1;
    axil_araddr  = 12'h000;
    axil_arvalid = 1'b1;
    axil_rready  = 1'b1;
    do @(posedge aclk); while (axil_arready !== 1'b1);
    #1;
    axil_arvalid = 1'b0;
    do @(posedge aclk); while (axil_rvalid !== 1'b1);
    if (axil_rdata !== 32'h4C44_0001) begin
      $display("ERROR ID reads %h", axil_rdata);
      unknown_count++;
    end
    #1;
    axil_rready = 1'b0;

    // IDCODE through the TAP: Run-Test/Idle, Select-DR, Capture-DR, Shift-DR
    tap_step(1'b0, bit_out);
    tap_step(1'b1, bit_out);
    tap_step(1'b0, bit_out);
    tap_step(1'b0, bit_out);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, bit_out);
      word[index] = bit_out;
    end
    tap_step(1'b1, bit_out);
    tap_step(1'b0, bit_out);
    if (word !== 32'h1000_1001) begin
      $display("ERROR IDCODE reads %h", word);
      unknown_count++;
    end

    // idle to the end of the window
    while (waited < Cycles) begin
      @(posedge clk);
      waited++;
    end

    $display("%0d unknown or wrong values", unknown_count);
    if (unknown_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
