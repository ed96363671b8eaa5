`timescale 1ns/1ps
// MBIST over AXI4-Lite on lde_top, with the macro models chosen by the build
module mbist_fault_tb;

  localparam real         ClkPeriod   = 8.47;
  localparam logic [11:0] AddrId      = 12'h000;
  localparam logic [11:0] AddrStatus  = 12'h008;
  localparam logic [11:0] AddrMbistCtrl   = 12'h030;
  localparam logic [11:0] AddrMbistStatus = 12'h034;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        trst_n = 1'b0;

  logic        pix_ready;
  logic        line_valid;
  logic [31:0] line_data;
  logic        line_last;

  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic        axil_irq;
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
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_irq     (axil_irq),
    .tap_tms      (1'b1),
    .tap_tdi      (1'b0),
    .tap_tdo      (tap_tdo),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // clocks
  // aclk follows every second clk edge 0.3 ns late, as the chip's divider does
  always #(ClkPeriod / 2.0) clk = ~clk;

  always @(posedge clk) begin
    #0.3 aclk = ~aclk;
  end

  initial begin
    #7.0;
    forever #25.0 tck = ~tck;
  end

  // cycle count and watchdog
  int unsigned cycle = 0;
  bit          failed = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #(ClkPeriod * 40000);
    $display("watchdog: no result after 40000 clk cycles");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    $display("ERROR %s", message);
    failed = 1'b1;
  endtask

  // AXI4-Lite master, inputs driven 1 ns after the aclk edge
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    @(posedge aclk);
    #1;
    axil_awaddr  = address;
    axil_awvalid = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_wvalid  = 1'b1;
    axil_bready  = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (axil_awvalid && axil_awready) address_done = 1'b1;
      if (axil_wvalid && axil_wready) data_done = 1'b1;
      #1;
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
    end
    do @(posedge aclk); while (!axil_bvalid);
    if (axil_bresp != 2'b00) fail($sformatf("write to %03h answered %0d", address, axil_bresp));
    #1;
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge aclk);
    #1;
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    axil_rready  = 1'b1;
    do @(posedge aclk); while (!axil_arready);
    #1;
    axil_arvalid = 1'b0;
    do @(posedge aclk); while (!axil_rvalid);
    data = axil_rdata;
    if (axil_rresp != 2'b00) fail($sformatf("read of %03h answered %0d", address, axil_rresp));
    #1;
    axil_rready = 1'b0;
  endtask

  task automatic wait_pix_ready(input int limit, input string after);
    int start;
    start = cycle;
    while (pix_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("pix_ready not high %0d cycles after %s", limit, after));
        return;
      end
    end
  endtask

  // test
  logic [16:0] expected;
  logic [31:0] word;
  int          polls;
  int          start_cycle;

  initial begin
    if (!$value$plusargs("expect=%h", expected)) expected = '0;

    // resets at their minimum lengths
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge aclk);
    #1 aresetn = 1'b1;
    trst_n = 1'b1;

    wait_pix_ready(600, "reset");
    axil_read(AddrId, word);
    if (word !== 32'h4C44_0001) fail($sformatf("ID reads %08h", word));

    // MBIST request, then poll at once
    start_cycle = cycle;
    axil_write(AddrMbistCtrl, 32'h1);
    polls = 0;
    do begin
      axil_read(AddrMbistStatus, word);
      polls++;
      if (word[24] !== 1'b1) begin
        if (word[16:0] !== '0) fail($sformatf("fail bits %05h before done", word[16:0]));
        if (word[26:25] == 2'b00) fail("neither pending nor running before done");
      end
    end while (word[24] !== 1'b1 && !failed && cycle - start_cycle < 20000);

    if (word[24] !== 1'b1) fail($sformatf("done not set after %0d cycles", cycle - start_cycle));
    if (word[26:25] !== 2'b00) fail($sformatf("pending or running still set with done: %08h", word));
    $display("MBIST done after %0d cycles and %0d polls, fail %05h, expected %05h",
             cycle - start_cycle, polls, word[16:0], expected);
    if (word[16:0] !== expected) fail($sformatf("fail bits %05h, expected %05h", word[16:0], expected));

    axil_read(AddrStatus, word);
    if (word[2] !== 1'b1) fail("STATUS.BIST_DONE not set");

    // the sweep after the run must end
    wait_pix_ready(600, "done");

    if (failed) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
