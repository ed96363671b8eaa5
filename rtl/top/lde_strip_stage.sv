// Register stage of the north strip beside one partition

module lde_strip_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_sel_in,
  input  logic        cfg_we_in,
  input  logic [3:0]  cfg_addr_in,
  input  logic [31:0] cfg_wdata_in,
  input  logic        cfg_load_in,
  input  logic        rd_start_in,
  input  logic        bist_en_in,
  input  logic        bist_men_in,
  input  logic        bist_we_in,
  input  logic        bist_port_in,
  input  logic [8:0]  bist_addr_in,
  input  logic [1:0]  bist_pattern_in,

  output logic        cfg_sel,
  output logic        cfg_we,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        cfg_load,
  output logic        rd_start,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_we,
  output logic        bist_port,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_pattern,

  input  logic [31:0] cfg_rdata_in,
  input  logic        vote_idle_in,
  input  logic [3:0]  bist_fail_in,
  output logic [31:0] cfg_rdata,
  output logic        vote_idle,
  output logic [3:0]  bist_fail
);

  // east to the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel      <= 1'b0;
      cfg_we       <= 1'b0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
      cfg_load     <= 1'b0;
      rd_start     <= 1'b0;
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_we      <= 1'b0;
      bist_port    <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= '0;
    end else begin
      cfg_sel      <= cfg_sel_in;
      cfg_we       <= cfg_we_in;
      cfg_addr     <= cfg_addr_in;
      cfg_wdata    <= cfg_wdata_in;
      cfg_load     <= cfg_load_in;
      rd_start     <= rd_start_in;
      bist_en      <= bist_en_in;
      bist_men     <= bist_men_in;
      bist_we      <= bist_we_in;
      bist_port    <= bist_port_in;
      bist_addr    <= bist_addr_in;
      bist_pattern <= bist_pattern_in;
    end
  end

  // partition back to the west zone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      vote_idle <= 1'b0;
      bist_fail <= '0;
    end else begin
      cfg_rdata <= cfg_rdata_in;
      vote_idle <= vote_idle_in;
      bist_fail <= bist_fail_in;
    end
  end

endmodule
