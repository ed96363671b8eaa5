// Voting partition: eight angle bins by 256 rho bins in four banks.
// Votes pass east through skid buffers and are copied into a local queue,
// from which the rho units issue one vote every two cycles to the banks. On
// rd_start the banks are read out and cleared in lockstep with the other
// partitions, local maxima are sorted into a 16-entry list and merged with
// the candidate stream from the west. The banks are swept to zero after
// reset and after MBIST.
module lde_vote (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_valid,
  output logic        vin_ready,
  input  logic [9:0]  vin_x,
  input  logic [8:0]  vin_y,
  input  logic        vin_eof,
  output logic        vout_valid,
  input  logic        vout_ready,
  output logic [9:0]  vout_x,
  output logic [8:0]  vout_y,
  output logic        vout_eof,

  input  logic        cin_valid,
  output logic        cin_ready,
  input  logic [31:0] cin_data,
  input  logic        cin_last,
  output logic        cout_valid,
  input  logic        cout_ready,
  output logic [31:0] cout_data,
  output logic        cout_last,

  input  logic        wcol_in_valid,
  input  logic [15:0] wcol_in_count,
  output logic        wcol_out_valid,
  output logic [15:0] wcol_out_count,
  input  logic        ecol_in_valid,
  input  logic [15:0] ecol_in_count,
  output logic        ecol_out_valid,
  output logic [15:0] ecol_out_count,

  input  logic [1:0]  part_index,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_load,
  output logic [31:0] cfg_rdata,
  input  logic        rd_start,
  output logic        vote_idle,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic        bist_port,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic [3:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Reset pin register
  // The reset arrives timed from the top's synchronizer, so it is sampled
  // like any input and has no clear of its own. Scan uses the pin directly.
  logic reset_pin;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_pin;

  // Control pin registers
  logic        cfg_sel_q;
  logic        cfg_we_q;
  logic [3:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        cfg_load_q;
  logic        rd_start_q;
  logic [1:0]  part_index_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_we_q;
  logic        bist_port_q;
  logic [8:0]  bist_addr_q;
  logic [1:0]  bist_pattern_q;
  logic        wcol_in_valid_q;
  logic [15:0] wcol_in_count_q;
  logic        ecol_in_valid_q;
  logic [15:0] ecol_in_count_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_sel_q       <= 1'b0;
      cfg_we_q        <= 1'b0;
      cfg_addr_q      <= '0;
      cfg_wdata_q     <= '0;
      cfg_load_q      <= 1'b0;
      rd_start_q      <= 1'b0;
      part_index_q    <= '0;
      bist_en_q       <= 1'b0;
      bist_men_q      <= 1'b0;
      bist_we_q       <= 1'b0;
      bist_port_q     <= 1'b0;
      bist_addr_q     <= '0;
      bist_pattern_q  <= '0;
      wcol_in_valid_q <= 1'b0;
      wcol_in_count_q <= '0;
      ecol_in_valid_q <= 1'b0;
      ecol_in_count_q <= '0;
    end else begin
      cfg_sel_q       <= cfg_sel;
      cfg_we_q        <= cfg_we;
      cfg_addr_q      <= cfg_addr;
      cfg_wdata_q     <= cfg_wdata;
      cfg_load_q      <= cfg_load;
      rd_start_q      <= rd_start;
      part_index_q    <= part_index;
      bist_en_q       <= bist_en;
      bist_men_q      <= bist_men;
      bist_we_q       <= bist_we;
      bist_port_q     <= bist_port;
      bist_addr_q     <= bist_addr;
      bist_pattern_q  <= bist_pattern;
      wcol_in_valid_q <= wcol_in_valid;
      wcol_in_count_q <= wcol_in_count;
      ecol_in_valid_q <= ecol_in_valid;
      ecol_in_count_q <= ecol_in_count;
    end
  end

  // Clear sweep
  logic       sweep_active;
  logic [8:0] sweep_addr;
  logic       bist_en_last;
  logic       sweep_start;
  logic       sweep_next;
  logic       vote_open;
  logic       sweep_clk;

  assign sweep_start = bist_en_last && !bist_en_q;
  assign sweep_next  = sweep_start || (sweep_active && (sweep_addr != 9'd511));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_en_last <= 1'b0;
      sweep_active <= 1'b1;
      vote_open    <= 1'b0;
    end else begin
      bist_en_last <= bist_en_q;
      sweep_active <= sweep_next;
      vote_open    <= !sweep_next && !bist_en_q;
    end
  end

  lde_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (sweep_active || sweep_start),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_addr <= '0;
    end else if (sweep_start) begin
      sweep_addr <= '0;
    end else begin
      sweep_addr <= sweep_addr + 9'd1;
    end
  end

  // Vote stream
  logic        west_in_ready;
  logic        west_valid;
  logic        west_ready;
  logic [19:0] west_data;
  logic        east_in_ready;
  logic        queue_in_ready;
  logic        split;
  logic        queue_valid;
  logic        queue_ready;
  logic [19:0] queue_data;
  logic        vin_take;

  assign vin_ready = west_in_ready && vote_open;
  assign vin_take  = vin_valid && vin_ready;

  lde_skid #(
    .WIDTH (20)
  ) u_vin_skid (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (vin_valid && vote_open),
    .in_ready  (west_in_ready),
    .in_data   ({vin_eof, vin_y, vin_x}),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  (west_data)
  );

  // A beat moves only when both the east buffer and the queue can take it
  assign split       = west_valid && east_in_ready && queue_in_ready;
  assign west_ready = east_in_ready && queue_in_ready;

  lde_skid #(
    .WIDTH (20)
  ) u_vout_skid (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (split),
    .in_ready  (east_in_ready),
    .in_data   (west_data),
    .out_valid (vout_valid),
    .out_ready (vout_ready),
    .out_data  ({vout_eof, vout_y, vout_x})
  );

  lde_skid #(
    .WIDTH (20)
  ) u_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (split),
    .in_ready  (queue_in_ready),
    .in_data   (west_data),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_data  (queue_data)
  );

  // Configuration
  logic [7:0][31:0] angle;
  logic [15:0]      rho_offset;
  logic [7:0]       rho_scale;
  logic [15:0]      cand_min;
  logic [31:0]      oor_count;

  lde_vote_cfg u_cfg (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .sel        (cfg_sel_q),
    .we         (cfg_we_q),
    .addr       (cfg_addr_q),
    .wdata      (cfg_wdata_q),
    .load       (cfg_load_q),
    .oor_count  (oor_count),
    .rdata      (cfg_rdata),
    .angle      (angle),
    .rho_offset (rho_offset),
    .rho_scale  (rho_scale),
    .cand_min   (cand_min)
  );

  // Rho
  logic [3:0]      vote_valid;
  logic [3:0][8:0] vote_addr;
  logic            vote_eof;

  lde_rho u_rho (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (queue_valid),
    .in_ready   (queue_ready),
    .in_x       (queue_data[9:0]),
    .in_y       (queue_data[18:10]),
    .in_eof     (queue_data[19]),
    .angle      (angle),
    .rho_offset (rho_offset),
    .rho_scale  (rho_scale),
    .rd_start   (rd_start_q),
    .out_valid  (vote_valid),
    .out_addr   (vote_addr),
    .out_eof    (vote_eof),
    .oor_count  (oor_count)
  );

  // Token through the bank request, read and write stages
  logic [2:0] eof_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      eof_stage <= '0;
      vote_idle <= 1'b0;
    end else begin
      eof_stage <= {eof_stage[1:0], vote_eof};
      vote_idle <= (vote_idle || eof_stage[2]) && !rd_start_q && !vin_take;
    end
  end

  // Banks
  logic             read_valid;
  logic [8:0]       read_addr;
  logic [3:0][15:0] count;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    lde_bank u_bank (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .vote_valid   (vote_valid[bank]),
      .vote_addr    (vote_addr[bank]),
      .read_valid   (read_valid),
      .read_addr    (read_addr),
      .sweep_write  (sweep_active),
      .sweep_addr   (sweep_addr),
      .count        (count[bank]),
      .bist_en      (bist_en_q),
      .bist_men     (bist_men_q),
      .bist_we      (bist_we_q),
      .bist_port    (bist_port_q),
      .bist_addr    (bist_addr_q),
      .bist_pattern (bist_pattern_q),
      .bist_fail    (bist_fail[bank])
    );
  end

  // Readout
  logic        cand_valid;
  logic [26:0] cand_record;
  logic        list_ready;

  lde_readout u_readout (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (rd_start_q),
    .read_valid     (read_valid),
    .read_addr      (read_addr),
    .count          (count),
    .west_in        (wcol_in_valid_q ? wcol_in_count_q : 16'h0000),
    .east_in        (ecol_in_valid_q ? ecol_in_count_q : 16'h0000),
    .west_out_valid (wcol_out_valid),
    .west_out_count (wcol_out_count),
    .east_out_valid (ecol_out_valid),
    .east_out_count (ecol_out_count),
    .cand_min       (cand_min),
    .cand_valid     (cand_valid),
    .cand_record    (cand_record),
    .finished       (list_ready)
  );

  // Sorted list
  logic [26:0] own_head;
  logic        own_shift;

  lde_topk u_topk (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .clear         (rd_start_q),
    .insert_valid  (cand_valid),
    .insert_record (cand_record),
    .shift         (own_shift),
    .head          (own_head)
  );

  // Candidate stream
  logic        west_cand_valid;
  logic        west_cand_ready;
  logic [32:0] west_cand_data;
  logic        merge_valid;
  logic        merge_ready;
  logic [31:0] merge_data;
  logic        merge_last;

  lde_skid #(
    .WIDTH (33)
  ) u_cin_skid (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (cin_valid),
    .in_ready  (cin_ready),
    .in_data   ({cin_last, cin_data}),
    .out_valid (west_cand_valid),
    .out_ready (west_cand_ready),
    .out_data  (west_cand_data)
  );

  lde_merge u_merge (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .cin_valid  (west_cand_valid),
    .cin_ready  (west_cand_ready),
    .cin_data   (west_cand_data[31:0]),
    .cin_last   (west_cand_data[32]),
    .part_index (part_index_q),
    .own_ready  (list_ready),
    .own_head   (own_head),
    .own_shift  (own_shift),
    .out_valid  (merge_valid),
    .out_ready  (merge_ready),
    .out_data   (merge_data),
    .out_last   (merge_last)
  );

  lde_skid #(
    .WIDTH (33)
  ) u_cout_skid (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   ({merge_last, merge_data}),
    .out_valid (cout_valid),
    .out_ready (cout_ready),
    .out_data  ({cout_last, cout_data})
  );

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
