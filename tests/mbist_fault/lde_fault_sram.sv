// Two-port SRAM with BIST ports and one optional injected fault
module lde_fault_sram #(
  parameter int WIDTH = 16
) (
  input  logic             a_clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [8:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic [WIDTH-1:0] a_bm,
  output logic [WIDTH-1:0] a_dout,
  input  logic             a_bist_clk,
  input  logic             a_bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [8:0]       a_bist_addr,
  input  logic [WIDTH-1:0] a_bist_din,
  input  logic [WIDTH-1:0] a_bist_bm,
  input  logic             b_clk,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [8:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  input  logic [WIDTH-1:0] b_bm,
  output logic [WIDTH-1:0] b_dout,
  input  logic             b_bist_clk,
  input  logic             b_bist_en,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [8:0]       b_bist_addr,
  input  logic [WIDTH-1:0] b_bist_din,
  input  logic [WIDTH-1:0] b_bist_bm
);

  logic [WIDTH-1:0] memory [512];

  // fault selection
  // The model finds its own instance path and takes the fault only when the
  // path ends in +fault_at, so one build serves every case and no bench
  // reaches into the design.
  string path;
  string target;
  string kind;
  int    fault_addr;
  int    fault_bit;
  int    aggressor_addr;
  bit    armed;

  initial begin
    armed = 1'b0;
    path  = $sformatf("%m");
    if ($value$plusargs("fault_at=%s", target) && $value$plusargs("fault_kind=%s", kind)) begin
      target = {target, ".u_core"};
      if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = 0;
        if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
        if (!$value$plusargs("fault_aggressor=%d", aggressor_addr)) aggressor_addr = 0;
        armed = 1'b1;
        $display("FAULT %s at %s address %0d bit %0d aggressor %0d", kind, path, fault_addr, fault_bit, aggressor_addr);
      end
    end
  end

  // port multiplexers
  logic             a_clock;
  logic             a_enable;
  logic             a_write;
  logic             a_read;
  logic [8:0]       a_address;
  logic [WIDTH-1:0] a_data;
  logic [WIDTH-1:0] a_mask;
  logic             b_clock;
  logic             b_enable;
  logic             b_write;
  logic             b_read;
  logic [8:0]       b_address;
  logic [WIDTH-1:0] b_data;
  logic [WIDTH-1:0] b_mask;

  assign a_clock   = a_bist_en ? a_bist_clk  : a_clk;
  assign a_enable  = a_bist_en ? a_bist_men  : a_men;
  assign a_write   = a_bist_en ? a_bist_wen  : a_wen;
  assign a_read    = a_bist_en ? a_bist_ren  : a_ren;
  assign a_address = a_bist_en ? a_bist_addr : a_addr;
  assign a_data    = a_bist_en ? a_bist_din  : a_din;
  assign a_mask    = a_bist_en ? a_bist_bm   : a_bm;
  assign b_clock   = b_bist_en ? b_bist_clk  : b_clk;
  assign b_enable  = b_bist_en ? b_bist_men  : b_men;
  assign b_write   = b_bist_en ? b_bist_wen  : b_wen;
  assign b_read    = b_bist_en ? b_bist_ren  : b_ren;
  assign b_address = b_bist_en ? b_bist_addr : b_addr;
  assign b_data    = b_bist_en ? b_bist_din  : b_din;
  assign b_mask    = b_bist_en ? b_bist_bm   : b_bm;

  // faulty cell behaviour
  function automatic logic [WIDTH-1:0] stored(input logic [8:0] address, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (armed && address == fault_addr[8:0] && kind == "stuck0") result[fault_bit] = 1'b0;
    if (armed && address == fault_addr[8:0] && kind == "stuck1") result[fault_bit] = 1'b1;
    return result;
  endfunction

  // An isolated one (a one between two zeros) reads back as zero on port B.
  function automatic logic [WIDTH-1:0] sensed_b(input logic [8:0] address, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (armed && address == fault_addr[8:0] && kind == "isolated_b"
        && word[fault_bit] === 1'b1 && word[fault_bit-1] === 1'b0 && word[fault_bit+1] === 1'b0) begin
      result[fault_bit] = 1'b0;
    end
    return result;
  endfunction

  // Idempotent coupling: a rising write on the aggressor bit sets the same
  // bit of the victim word.
  task automatic couple(input logic [8:0] address, input logic [WIDTH-1:0] old_word, input logic [WIDTH-1:0] new_word);
    if (armed && kind == "coupling" && address == aggressor_addr[8:0]
        && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) begin
      memory[fault_addr[8:0]][fault_bit] <= 1'b1;
    end
  endtask

  // port A
  always @(posedge a_clock) begin
    logic [WIDTH-1:0] word;
    if (a_enable && a_write) begin
      word = stored(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
      memory[a_address] <= word;
      couple(a_address, memory[a_address], word);
      if (a_read) a_dout <= word;
    end else if (a_enable && a_read) begin
      a_dout <= memory[a_address];
    end
  end

  // port B
  always @(posedge b_clock) begin
    logic [WIDTH-1:0] word;
    if (b_enable && b_write) begin
      word = stored(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
      memory[b_address] <= word;
      couple(b_address, memory[b_address], word);
      if (b_read) b_dout <= word;
    end else if (b_enable && b_read) begin
      b_dout <= sensed_b(b_address, memory[b_address]);
    end
  end

endmodule
