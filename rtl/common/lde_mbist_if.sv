// MBIST interface beside one two-port macro
module lde_mbist_if #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_we,
  input  logic             bist_port,
  input  logic [8:0]       bist_addr,
  input  logic [1:0]       bist_pattern,
  output logic             sram_bist_en,
  output logic             a_men,
  output logic             a_wen,
  output logic             a_ren,
  output logic [8:0]       a_addr,
  output logic [WIDTH-1:0] a_din,
  output logic             b_men,
  output logic             b_wen,
  output logic             b_ren,
  output logic [8:0]       b_addr,
  output logic [WIDTH-1:0] b_din,
  input  logic [WIDTH-1:0] a_dout,
  input  logic [WIDTH-1:0] b_dout,
  output logic             fail
);

  localparam logic [WIDTH-1:0] Checker = {(WIDTH / 2){2'b01}};

  function automatic logic [WIDTH-1:0] background(input logic [1:0] pattern, input logic odd);
    logic [WIDTH-1:0] word;
    word = (pattern[1] && odd) ? ~Checker : Checker;
    if (!pattern[1]) begin
      word = '0;
    end
    return pattern[0] ? ~word : word;
  endfunction

  logic [WIDTH-1:0] data;
  logic             read_issue;
  logic             read_macro;
  logic             read_data;
  logic             port_issue;
  logic             port_macro;
  logic             port_data;
  logic [2:0]       expect_issue;
  logic [2:0]       expect_macro;
  logic [2:0]       expect_data;
  logic [WIDTH-1:0] a_dout_q;
  logic [WIDTH-1:0] b_dout_q;
  logic [WIDTH-1:0] dout_sel;
  logic             mismatch;

  // Command at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men  <= 1'b0;
      a_wen  <= 1'b0;
      a_ren  <= 1'b0;
      b_men  <= 1'b0;
      b_wen  <= 1'b0;
      b_ren  <= 1'b0;
      a_addr <= '0;
      b_addr <= '0;
    end else begin
      a_men  <= bist_en && bist_men && !bist_port;
      a_wen  <= bist_en && bist_men && !bist_port && bist_we;
      a_ren  <= bist_en && bist_men && !bist_port && !bist_we;
      b_men  <= bist_en && bist_men && bist_port;
      b_wen  <= bist_en && bist_men && bist_port && bist_we;
      b_ren  <= bist_en && bist_men && bist_port && !bist_we;
      a_addr <= bist_addr;
      b_addr <= bist_addr;
    end
  end

  // BIST_EN has no clear, because a core reset in the middle of a run drops
  // the enables above right after an edge that applied a command. BIST_EN
  // then falls one edge later from the cleared bist_en, so the macro still
  // sees every enable low at the edges on both sides of the change.
  always_ff @(posedge clk) begin
    sram_bist_en <= bist_en;
  end

  // Write data feeds only the macro, so it has no reset
  logic data_clk;

  lde_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (bist_en && bist_men),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= background(bist_pattern, bist_addr[0]);
  end

  assign a_din = data;
  assign b_din = data;

  // Read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue   <= 1'b0;
      read_macro   <= 1'b0;
      read_data    <= 1'b0;
      port_issue   <= 1'b0;
      port_macro   <= 1'b0;
      port_data    <= 1'b0;
      expect_issue <= '0;
      expect_macro <= '0;
      expect_data  <= '0;
    end else begin
      read_issue   <= bist_en && bist_men && !bist_we;
      read_macro   <= read_issue;
      read_data    <= read_macro;
      port_issue   <= bist_port;
      port_macro   <= port_issue;
      port_data    <= port_macro;
      expect_issue <= {bist_pattern, bist_addr[0]};
      expect_macro <= expect_issue;
      expect_data  <= expect_macro;
    end
  end

  // Read data registers at the macro pins, loaded only for a BIST read
  logic dout_clk;

  lde_clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (read_macro),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_q <= '0;
      b_dout_q <= '0;
    end else begin
      a_dout_q <= a_dout;
      b_dout_q <= b_dout;
    end
  end

  // Compare and sticky fail
  assign dout_sel = port_data ? b_dout_q : a_dout_q;
  assign mismatch = read_data && (dout_sel != background(expect_data[2:1], expect_data[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_en && !sram_bist_en) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
