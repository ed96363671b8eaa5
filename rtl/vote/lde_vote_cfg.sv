// Partition configuration registers, staged and active
module lde_vote_cfg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sel,
  input  logic             we,
  input  logic [3:0]       addr,
  input  logic [31:0]      wdata,
  input  logic             load,
  input  logic [31:0]      oor_count,
  output logic [31:0]      rdata,
  output logic [7:0][31:0] angle,
  output logic [15:0]      rho_offset,
  output logic [7:0]       rho_scale,
  output logic [15:0]      cand_min
);

  logic [7:0][31:0] staged_angle;
  logic [15:0]      staged_offset;
  logic [7:0]       staged_scale;
  logic [15:0]      staged_min;
  logic [10:0]      write;

  always_comb begin
    for (int index = 0; index < 11; index++) begin
      write[index] = sel && we && (addr == 4'(index));
    end
  end

  // Staged registers
  for (genvar index = 0; index < 8; index++) begin : g_angle
    logic        angle_clk;
    logic [31:0] value;

    lde_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[index]),
      .scan_en   (scan_en),
      .gated_clk (angle_clk)
    );

    always_ff @(posedge angle_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= wdata;
      end
    end

    assign staged_angle[index] = value;
  end

  logic offset_clk;
  logic scale_clk;
  logic min_clk;

  lde_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (write[8]),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  lde_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (write[9]),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  lde_clock_gate u_min_gate (
    .clk       (clk),
    .enable    (write[10]),
    .scan_en   (scan_en),
    .gated_clk (min_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_offset <= '0;
    end else begin
      staged_offset <= wdata[15:0];
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_scale <= '0;
    end else begin
      staged_scale <= wdata[7:0];
    end
  end

  always_ff @(posedge min_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_min <= 16'd1;
    end else begin
      staged_min <= wdata[15:0];
    end
  end

  // Active set
  logic active_clk;

  lde_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle      <= '0;
      rho_offset <= '0;
      rho_scale  <= '0;
      cand_min   <= 16'd1;
    end else begin
      angle      <= staged_angle;
      rho_offset <= staged_offset;
      rho_scale  <= staged_scale;
      cand_min   <= staged_min;
    end
  end

  // Read data
  logic        read_clk;
  logic [31:0] read_word;
  logic [31:0] angle_word;

  assign angle_word = staged_angle[addr[2:0]];

  always_comb begin
    case (addr)
      4'd8:    read_word = {16'h0000, staged_offset};
      4'd9:    read_word = {24'h000000, staged_scale};
      4'd10:   read_word = {16'h0000, staged_min};
      4'd11:   read_word = oor_count;
      4'd12,
      4'd13,
      4'd14,
      4'd15:   read_word = '0;
      default: read_word = angle_word;
    endcase
  end

  lde_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (sel && !we),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= read_word;
    end
  end

endmodule
