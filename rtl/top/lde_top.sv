// Craton-LDE top level

module lde_top #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        tck,
  input  logic        trst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [15:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,

  output logic        line_valid,
  input  logic        line_ready,
  output logic [31:0] line_data,
  output logic        line_last,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        axil_irq,

  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic axi_rst_n;

  lde_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  lde_reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_in_n  (aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // AXI4-Lite slave and registers
  logic         request_toggle;
  logic         request_write;
  logic [11:2]  request_addr;
  logic [31:0]  request_wdata;
  logic [3:0]   request_wstrb;
  logic         ack_toggle;
  logic [31:0]  core_read_data;
  logic         core_irq;

  lde_axil u_axil (
    .aclk           (aclk),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_irq       (axil_irq),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .ack_toggle     (ack_toggle),
    .core_read_data (core_read_data),
    .core_irq       (core_irq)
  );

  logic         sof_accept;
  logic [3:0]   cfg_sel_source;
  logic         cfg_we_source;
  logic [3:0]   cfg_addr_source;
  logic [31:0]  cfg_wdata_source;
  logic         cfg_load_source;
  logic [127:0] cfg_rdata_strip;
  logic         frame_done;
  logic         frame_error;
  logic         busy;
  logic         sweep;
  logic [31:0]  vote_count;
  logic [31:0]  frame_count;
  logic         mbist_pending;
  logic         mbist_running;
  logic         mbist_done;
  logic [16:0]  mbist_fail;
  logic         mbist_done_pulse;
  logic         mbist_request_axi;
  logic [10:0]  last_column;
  logic [9:0]   last_beat;
  logic [8:0]   last_row;
  logic [7:0]   threshold;
  logic [4:0]   shift1;
  logic [4:0]   shift2;
  logic [287:0] w1;
  logic [31:0]  w2;
  logic [95:0]  bias1;
  logic [23:0]  bias2;

  lde_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .ack_toggle     (ack_toggle),
    .read_data      (core_read_data),
    .sof_accept     (sof_accept),
    .cfg_sel        (cfg_sel_source),
    .cfg_we         (cfg_we_source),
    .cfg_addr       (cfg_addr_source),
    .cfg_wdata      (cfg_wdata_source),
    .cfg_load       (cfg_load_source),
    .cfg_rdata      (cfg_rdata_strip),
    .frame_done     (frame_done),
    .frame_error    (frame_error),
    .bist_done      (mbist_done_pulse),
    .busy           (busy),
    .sweep          (sweep),
    .vote_count     (vote_count),
    .frame_count    (frame_count),
    .mbist_pending  (mbist_pending),
    .mbist_running  (mbist_running),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_request  (mbist_request_axi),
    .irq            (core_irq),
    .last_column    (last_column),
    .last_beat      (last_beat),
    .last_row       (last_row),
    .threshold      (threshold),
    .shift1         (shift1),
    .shift2         (shift2),
    .w1             (w1),
    .w2             (w2),
    .bias1          (bias1),
    .bias2          (bias2)
  );

  // TAP and its crossing
  logic        tap_request;
  logic        tap_ack;
  logic [19:0] status_hold;
  logic        status_toggle;
  logic        status_copied;
  logic        mbist_request_tap;

  lde_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .tap_request   (tap_request),
    .tap_ack       (tap_ack),
    .status_hold   (status_hold),
    .status_toggle (status_toggle),
    .status_copied (status_copied)
  );

  lde_tap_bridge u_tap_bridge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tap_request   (tap_request),
    .tap_ack       (tap_ack),
    .mbist_request (mbist_request_tap),
    .running       (mbist_pending || mbist_running),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .status_hold   (status_hold),
    .status_toggle (status_toggle),
    .status_copied (status_copied)
  );

  // memory BIST
  logic        engine_idle;
  logic        bist_en_source;
  logic        bist_men_source;
  logic        bist_we_source;
  logic        bist_port_source;
  logic [8:0]  bist_addr_source;
  logic [1:0]  bist_pattern_source;
  logic        line_bist_fail;
  logic [15:0] bank_bist_fail;

  lde_mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .request_axi  (mbist_request_axi),
    .request_tap  (mbist_request_tap),
    .engine_idle  (engine_idle),
    .fail_in      ({bank_bist_fail, line_bist_fail}),
    .bist_en      (bist_en_source),
    .bist_men     (bist_men_source),
    .bist_we      (bist_we_source),
    .bist_port    (bist_port_source),
    .bist_addr    (bist_addr_source),
    .bist_pattern (bist_pattern_source),
    .pending      (mbist_pending),
    .running      (mbist_running),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .done_pulse   (mbist_done_pulse)
  );

  // pixel path
  logic        wait_open;
  logic        stream_open;
  logic        marker_error;
  logic        frame_end;
  logic        beat_valid;
  logic        beat_ready;
  logic [15:0] beat_data;
  logic [8:0]  beat_column;
  logic [8:0]  beat_row;
  logic        beat_line_end;

  lde_pix_in u_pix_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .wait_open     (wait_open),
    .stream_open   (stream_open),
    .last_beat     (last_beat),
    .last_row      (last_row),
    .sof_accept    (sof_accept),
    .marker_error  (marker_error),
    .frame_end     (frame_end),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_column   (beat_column),
    .beat_row      (beat_row),
    .beat_line_end (beat_line_end)
  );

  logic        kill;
  logic        flush_start;
  logic        flush_busy;
  logic        job_valid;
  logic        job_ready;
  logic [71:0] job_luma;
  logic        line_idle;

  lde_line_buf u_line_buf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .kill          (kill),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_column   (beat_column),
    .beat_row      (beat_row),
    .beat_line_end (beat_line_end),
    .flush_start   (flush_start),
    .last_beat     (last_beat),
    .flush_busy    (flush_busy),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_luma      (job_luma),
    .idle          (line_idle),
    .bist_en       (bist_en_source),
    .bist_men      (bist_men_source),
    .bist_we       (bist_we_source),
    .bist_port     (bist_port_source),
    .bist_addr     (bist_addr_source),
    .bist_pattern  (bist_pattern_source),
    .bist_fail     (line_bist_fail)
  );

  logic       credit;
  logic       result_valid;
  logic [7:0] result_prob;
  logic       conv_busy;

  lde_conv #(
    .LANES (LANES)
  ) u_conv (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .kill         (kill),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_luma     (job_luma),
    .credit       (credit),
    .w1           (w1),
    .w2           (w2),
    .bias1        (bias1),
    .bias2        (bias2),
    .shift1       (shift1),
    .shift2       (shift2),
    .result_valid (result_valid),
    .result_prob  (result_prob),
    .busy         (conv_busy)
  );

  logic       token_push;
  logic [3:0] vin_valid;
  logic [3:0] vin_ready;
  logic [9:0] vin_x [4];
  logic [8:0] vin_y [4];
  logic [3:0] vin_eof;

  lde_vote_gen u_vote_gen (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .kill         (kill),
    .frame_start  (sof_accept),
    .last_column  (last_column),
    .threshold    (threshold),
    .pixel_taken  (job_valid && job_ready),
    .credit       (credit),
    .result_valid (result_valid),
    .result_prob  (result_prob),
    .token_push   (token_push),
    .vin_valid    (vin_valid[0]),
    .vin_ready    (vin_ready[0]),
    .vin_x        (vin_x[0]),
    .vin_y        (vin_y[0]),
    .vin_eof      (vin_eof[0])
  );

  // frame control
  logic       vote_seen;
  logic       token_seen;
  logic       readout_done;
  logic       fifo_empty;
  logic [3:0] vote_idle;
  logic       rd_start_source;
  logic       drop;
  logic [3:0] cin_valid;
  logic [3:0] cin_ready;
  logic [31:0] cin_data [4];
  logic [3:0] cin_last;

  lde_frame_ctrl u_frame_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sof_accept   (sof_accept),
    .marker_error (marker_error),
    .frame_end    (frame_end),
    .wait_open    (wait_open),
    .stream_open  (stream_open),
    .flush_start  (flush_start),
    .flush_busy   (flush_busy),
    .line_idle    (line_idle),
    .conv_busy    (conv_busy),
    .credit       (credit),
    .kill         (kill),
    .token_push   (token_push),
    .mbist_busy   (mbist_pending || mbist_running),
    .mbist_done   (mbist_done_pulse),
    .engine_idle  (engine_idle),
    .vote_seen    (vote_seen),
    .token_seen   (token_seen),
    .readout_done (readout_done),
    .fifo_empty   (fifo_empty),
    .vote_idle    (vote_idle),
    .rd_start     (rd_start_source),
    .drop         (drop),
    .cin_valid    (cin_valid[0]),
    .cin_ready    (cin_ready[0]),
    .cin_last     (cin_last[0]),
    .busy         (busy),
    .sweep        (sweep),
    .frame_error  (frame_error),
    .vote_count   (vote_count),
    .frame_count  (frame_count)
  );

  assign cin_data[0] = '0;

  // voting partitions, west to east, each with its strip stage
  logic [3:0]  wcol_in_valid;
  logic [15:0] wcol_in_count [4];
  logic [3:0]  wcol_out_valid;
  logic [15:0] wcol_out_count [4];
  logic [3:0]  ecol_in_valid;
  logic [15:0] ecol_in_count [4];
  logic [3:0]  ecol_out_valid;
  logic [15:0] ecol_out_count [4];
  logic [3:0]  vout_valid;
  logic [3:0]  vout_ready;
  logic [9:0]  vout_x [4];
  logic [8:0]  vout_y [4];
  logic [3:0]  vout_eof;
  logic [3:0]  cout_valid;
  logic [3:0]  cout_ready;
  logic [31:0] cout_data [4];
  logic [3:0]  cout_last;

  assign wcol_in_valid[0] = 1'b0;
  assign wcol_in_count[0] = '0;
  assign ecol_in_valid[3] = 1'b0;
  assign ecol_in_count[3] = '0;

  // Launch stage of the north strip, in the west zone
  // The strip runs 6 mm east, so the west zone hands it only registered
  // signals, and the wire to the farthest stage has a whole cycle.
  logic [3:0]  cfg_sel_launch;
  logic        cfg_we_launch;
  logic [3:0]  cfg_addr_launch;
  logic [31:0] cfg_wdata_launch;
  logic        cfg_load_launch;
  logic        rd_start_launch;
  logic        bist_en_launch;
  logic        bist_men_launch;
  logic        bist_we_launch;
  logic        bist_port_launch;
  logic [8:0]  bist_addr_launch;
  logic [1:0]  bist_pattern_launch;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_sel_launch      <= '0;
      cfg_we_launch       <= 1'b0;
      cfg_addr_launch     <= '0;
      cfg_wdata_launch    <= '0;
      cfg_load_launch     <= 1'b0;
      rd_start_launch     <= 1'b0;
      bist_en_launch      <= 1'b0;
      bist_men_launch     <= 1'b0;
      bist_we_launch      <= 1'b0;
      bist_port_launch    <= 1'b0;
      bist_addr_launch    <= '0;
      bist_pattern_launch <= '0;
    end else begin
      cfg_sel_launch      <= cfg_sel_source;
      cfg_we_launch       <= cfg_we_source;
      cfg_addr_launch     <= cfg_addr_source;
      cfg_wdata_launch    <= cfg_wdata_source;
      cfg_load_launch     <= cfg_load_source;
      rd_start_launch     <= rd_start_source;
      bist_en_launch      <= bist_en_source;
      bist_men_launch     <= bist_men_source;
      bist_we_launch      <= bist_we_source;
      bist_port_launch    <= bist_port_source;
      bist_addr_launch    <= bist_addr_source;
      bist_pattern_launch <= bist_pattern_source;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic        cfg_sel;
    logic        cfg_we;
    logic [3:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_load;
    logic [31:0] cfg_rdata;
    logic        rd_start;
    logic        part_vote_idle;
    logic        bist_en;
    logic        bist_men;
    logic        bist_we;
    logic        bist_port;
    logic [8:0]  bist_addr;
    logic [1:0]  bist_pattern;
    logic [3:0]  bist_fail;

    lde_strip_stage u_stage (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .cfg_sel_in      (cfg_sel_launch[part]),
      .cfg_we_in       (cfg_we_launch),
      .cfg_addr_in     (cfg_addr_launch),
      .cfg_wdata_in    (cfg_wdata_launch),
      .cfg_load_in     (cfg_load_launch),
      .rd_start_in     (rd_start_launch),
      .bist_en_in      (bist_en_launch),
      .bist_men_in     (bist_men_launch),
      .bist_we_in      (bist_we_launch),
      .bist_port_in    (bist_port_launch),
      .bist_addr_in    (bist_addr_launch),
      .bist_pattern_in (bist_pattern_launch),
      .cfg_sel         (cfg_sel),
      .cfg_we          (cfg_we),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .cfg_load        (cfg_load),
      .rd_start        (rd_start),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_we         (bist_we),
      .bist_port       (bist_port),
      .bist_addr       (bist_addr),
      .bist_pattern    (bist_pattern),
      .cfg_rdata_in    (cfg_rdata),
      .vote_idle_in    (part_vote_idle),
      .bist_fail_in    (bist_fail),
      .cfg_rdata       (cfg_rdata_strip[32*part +: 32]),
      .vote_idle       (vote_idle[part]),
      .bist_fail       (bank_bist_fail[4*part +: 4])
    );

    lde_vote u_vote (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .vin_valid      (vin_valid[part]),
      .vin_ready      (vin_ready[part]),
      .vin_x          (vin_x[part]),
      .vin_y          (vin_y[part]),
      .vin_eof        (vin_eof[part]),
      .vout_valid     (vout_valid[part]),
      .vout_ready     (vout_ready[part]),
      .vout_x         (vout_x[part]),
      .vout_y         (vout_y[part]),
      .vout_eof       (vout_eof[part]),
      .cin_valid      (cin_valid[part]),
      .cin_ready      (cin_ready[part]),
      .cin_data       (cin_data[part]),
      .cin_last       (cin_last[part]),
      .cout_valid     (cout_valid[part]),
      .cout_ready     (cout_ready[part]),
      .cout_data      (cout_data[part]),
      .cout_last      (cout_last[part]),
      .wcol_in_valid  (wcol_in_valid[part]),
      .wcol_in_count  (wcol_in_count[part]),
      .wcol_out_valid (wcol_out_valid[part]),
      .wcol_out_count (wcol_out_count[part]),
      .ecol_in_valid  (ecol_in_valid[part]),
      .ecol_in_count  (ecol_in_count[part]),
      .ecol_out_valid (ecol_out_valid[part]),
      .ecol_out_count (ecol_out_count[part]),
      .part_index     (2'(part)),
      .cfg_sel        (cfg_sel),
      .cfg_we         (cfg_we),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata),
      .cfg_load       (cfg_load),
      .cfg_rdata      (cfg_rdata),
      .rd_start       (rd_start),
      .vote_idle      (part_vote_idle),
      .bist_en        (bist_en),
      .bist_men       (bist_men),
      .bist_we        (bist_we),
      .bist_port      (bist_port),
      .bist_addr      (bist_addr),
      .bist_pattern   (bist_pattern),
      .bist_fail      (bist_fail),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[2*part +: 2]),
      .scan_out       ()
    );

    if (part < 3) begin : g_east
      assign vin_valid[part+1]     = vout_valid[part];
      assign vout_ready[part]      = vin_ready[part+1];
      assign vin_x[part+1]         = vout_x[part];
      assign vin_y[part+1]         = vout_y[part];
      assign vin_eof[part+1]       = vout_eof[part];
      assign cin_valid[part+1]     = cout_valid[part];
      assign cout_ready[part]      = cin_ready[part+1];
      assign cin_data[part+1]      = cout_data[part];
      assign cin_last[part+1]      = cout_last[part];
      assign wcol_in_valid[part+1] = ecol_out_valid[part];
      assign wcol_in_count[part+1] = ecol_out_count[part];
      assign ecol_in_valid[part]   = wcol_out_valid[part+1];
      assign ecol_in_count[part]   = wcol_out_count[part+1];
    end
  end

  // east end
  assign vout_ready[3] = 1'b1;

  lde_line_out u_line_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .vout_valid   (vout_valid[3]),
    .vout_eof     (vout_eof[3]),
    .cout_valid   (cout_valid[3]),
    .cout_ready   (cout_ready[3]),
    .cout_data    (cout_data[3]),
    .cout_last    (cout_last[3]),
    .drop         (drop),
    .vote_seen    (vote_seen),
    .token_seen   (token_seen),
    .readout_done (readout_done),
    .frame_done   (frame_done),
    .fifo_empty   (fifo_empty),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_last    (line_last)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'h00;

endmodule
