// One vote bank: a two-port 512x16 macro and its read-modify-write loop.
// A vote reads its count through port A at edge r, the read data is
// registered at the macro pins at r+1 and the incremented count is written
// through port B at r+2. A write at r to the same word is forwarded into the
// increment, so the bank can take a vote every cycle. The write at r+1 always
// comes from the bank's other angle and has no forward path, which an
// assertion here checks.
// The readout, the clear sweep and MBIST use the same pins.
module lde_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vote_valid,
  input  logic [8:0]  vote_addr,
  input  logic        read_valid,
  input  logic [8:0]  read_addr,
  input  logic        sweep_write,
  input  logic [8:0]  sweep_addr,
  output logic [15:0] count,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic        bist_port,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic        bist_fail
);

  logic        port_a_read;
  logic [8:0]  port_a_addr;
  logic        request_valid;
  logic        request_vote;
  logic        collide;

  logic        update_valid;
  logic [8:0]  update_addr;

  logic        port_b_write;
  logic [8:0]  port_b_addr;
  logic        port_b_zero;
  logic [15:0] port_b_data;
  logic        take_older;

  logic        newer_valid;
  logic [8:0]  newer_addr;
  logic [15:0] newer_data;
  logic [15:0] older_data;

  logic [15:0] read_data;
  logic [15:0] macro_a_data;
  logic [15:0] current;
  logic [16:0] incremented;

  // Port A request
  // A read that meets the port B write of the vote now in the update stage
  // is dropped here, a cycle ahead, because that write is forwarded anyway.
  assign collide = vote_valid && update_valid && (vote_addr == update_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_vote  <= 1'b0;
      port_a_read   <= 1'b0;
      port_a_addr   <= '0;
    end else begin
      request_valid <= (vote_valid || read_valid) && !bist_en;
      request_vote  <= vote_valid;
      port_a_read   <= (vote_valid || read_valid) && !bist_en && !collide;
      port_a_addr   <= vote_valid ? vote_addr : read_addr;
    end
  end

  // Read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_addr  <= '0;
    end else begin
      update_valid <= request_valid && request_vote;
      update_addr  <= port_a_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_a_data;
    end
  end

  assign count = read_data;

  // Port B request and forward selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_write <= 1'b0;
      port_b_addr  <= '0;
      port_b_zero  <= 1'b0;
      take_older   <= 1'b0;
    end else begin
      if (sweep_write) begin
        port_b_write <= !bist_en;
        port_b_addr  <= sweep_addr;
        port_b_zero  <= 1'b1;
      end else if (request_valid && !request_vote) begin
        port_b_write <= !bist_en;
        port_b_addr  <= port_a_addr;
        port_b_zero  <= 1'b1;
      end else begin
        port_b_write <= update_valid && !bist_en;
        port_b_addr  <= update_addr;
        port_b_zero  <= 1'b0;
      end
      take_older <= update_valid && newer_valid && (update_addr == newer_addr);
    end
  end

  // Forward registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_valid <= 1'b0;
      newer_addr  <= '0;
      newer_data  <= '0;
      older_data  <= '0;
    end else begin
      newer_valid <= port_b_write;
      newer_addr  <= port_b_addr;
      newer_data  <= port_b_data;
      older_data  <= newer_data;
    end
  end

  // Increment loop, one cycle from read_data to the port B pins
  always_comb begin
    if (take_older) begin
      current = older_data;
    end else begin
      current = read_data;
    end
  end

  // The vote one cycle ahead uses the other angle of this bank
  assert property (@(posedge clk) disable iff (!rst_n) !(update_valid && port_b_write && !port_b_zero && (update_addr == port_b_addr)));

  assign incremented = {1'b0, current} + 17'd1;
  assign port_b_data = port_b_zero ? 16'h0000 : (incremented[15:0] | {16{incremented[16]}});

  // MBIST pins
  logic        sram_bist_en;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [8:0]  bist_a_addr;
  logic [15:0] bist_a_din;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [8:0]  bist_b_addr;
  logic [15:0] bist_b_din;
  logic [15:0] macro_b_data;

  lde_mbist_if #(
    .WIDTH (16)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .sram_bist_en (sram_bist_en),
    .a_men        (bist_a_men),
    .a_wen        (bist_a_wen),
    .a_ren        (bist_a_ren),
    .a_addr       (bist_a_addr),
    .a_din        (bist_a_din),
    .b_men        (bist_b_men),
    .b_wen        (bist_b_wen),
    .b_ren        (bist_b_ren),
    .b_addr       (bist_b_addr),
    .b_din        (bist_b_din),
    .a_dout       (macro_a_data),
    .b_dout       (macro_b_data),
    .fail         (bist_fail)
  );

  lde_sram_512x16 u_sram (
    .clk         (clk),
    .a_read      (port_a_read),
    .a_addr      (port_a_addr),
    .a_data      (macro_a_data),
    .b_write     (port_b_write),
    .b_addr      (port_b_addr),
    .b_data      (port_b_data),
    .bist_en     (sram_bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din),
    .b_dout      (macro_b_data)
  );

endmodule
