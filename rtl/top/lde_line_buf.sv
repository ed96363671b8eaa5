// Line buffer and 3x3 window.
// Word x/2 of the SRAM holds rows y-1 (low half) and y-2 (high half) at columns
// x and x+1. A beat reads its word through port A, and two edges later the
// word moves up a row through port B. Each beat becomes a block of three rows
// by two columns, and with the previous block it gives the windows centred on
// columns x-1 and x, plus column width-1 after the last beat of a line.

module lde_line_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        kill,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [15:0] beat_data,
  input  logic [8:0]  beat_column,
  input  logic [8:0]  beat_row,
  input  logic        beat_line_end,

  input  logic        flush_start,
  input  logic [9:0]  last_beat,
  output logic        flush_busy,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [71:0] job_luma,
  output logic        idle,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic        bist_port,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic        bist_fail
);

  // flush row source
  logic [8:0] flush_column;
  logic       flush_line_end;
  logic       source_valid;
  logic [15:0] source_data;
  logic [8:0] source_column;
  logic       source_line_end;
  logic       source_flush;
  logic       source_pad_near;
  logic       source_pad_far;
  logic       source_emit;
  logic       accept;

  assign flush_line_end = {1'b0, flush_column} == last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_busy   <= 1'b0;
      flush_column <= '0;
    end else if (kill) begin
      flush_busy   <= 1'b0;
      flush_column <= '0;
    end else if (flush_start) begin
      flush_busy   <= 1'b1;
      flush_column <= '0;
    end else if (flush_busy && accept) begin
      flush_busy   <= !flush_line_end;
      flush_column <= flush_column + 9'd1;
    end
  end

  assign source_valid    = flush_busy || beat_valid;
  assign source_data     = flush_busy ? 16'h0000 : beat_data;
  assign source_column   = flush_busy ? flush_column : beat_column;
  assign source_line_end = flush_busy ? flush_line_end : beat_line_end;
  assign source_flush    = flush_busy;
  assign source_pad_near = !flush_busy && beat_row == 9'd0;
  assign source_pad_far  = !flush_busy && beat_row <= 9'd1;
  assign source_emit     = flush_busy || beat_row != 9'd0;

  // fetch: read issued, then read data at the pins
  typedef enum logic [1:0] {
    FETCH_EMPTY,
    FETCH_READ,
    FETCH_READY
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         consume;
  logic         fetch_clk;
  logic [15:0]  fetch_data;
  logic [8:0]   fetch_column;
  logic         fetch_line_end;
  logic         fetch_flush;
  logic         fetch_pad_near;
  logic         fetch_pad_far;
  logic         fetch_emit;
  logic         fetch_first;
  logic         write_pending;

  assign accept     = source_valid && (fetch_state == FETCH_EMPTY || (fetch_state == FETCH_READY && consume));
  assign beat_ready = !flush_busy && (fetch_state == FETCH_EMPTY || (fetch_state == FETCH_READY && consume));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state   <= FETCH_EMPTY;
      write_pending <= 1'b0;
    end else if (kill) begin
      fetch_state   <= FETCH_EMPTY;
      write_pending <= 1'b0;
    end else begin
      write_pending <= fetch_state == FETCH_READ && !fetch_flush;
      case (fetch_state)
        FETCH_EMPTY: if (accept) fetch_state <= FETCH_READ;
        FETCH_READ:  fetch_state <= FETCH_READY;
        default: begin
          if (consume && accept) begin
            fetch_state <= FETCH_READ;
          end else if (consume) begin
            fetch_state <= FETCH_EMPTY;
          end
        end
      endcase
    end
  end

  lde_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data     <= '0;
      fetch_column   <= '0;
      fetch_line_end <= 1'b0;
      fetch_flush    <= 1'b0;
      fetch_pad_near <= 1'b0;
      fetch_pad_far  <= 1'b0;
      fetch_emit     <= 1'b0;
      fetch_first    <= 1'b0;
    end else begin
      fetch_data     <= source_data;
      fetch_column   <= source_column;
      fetch_line_end <= source_line_end;
      fetch_flush    <= source_flush;
      fetch_pad_near <= source_pad_near;
      fetch_pad_far  <= source_pad_far;
      fetch_emit     <= source_emit;
      fetch_first    <= source_column == 9'd0;
    end
  end

  // line buffer SRAM
  logic        sram_bist_en;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [8:0]  bist_a_addr;
  logic [31:0] bist_a_din;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [8:0]  bist_b_addr;
  logic [31:0] bist_b_din;
  logic [31:0] a_data;
  logic [31:0] b_dout;
  logic        read_clk;
  logic [31:0] read_data;

  lde_sram_512x32 u_sram (
    .clk         (clk),
    .a_read      (accept && !bist_en),
    .a_addr      (source_column),
    .a_data      (a_data),
    .b_write     (write_pending && !bist_en),
    .b_addr      (fetch_column),
    .b_data      ({read_data[15:0], fetch_data}),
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
    .b_dout      (b_dout)
  );

  lde_mbist_if #(
    .WIDTH (32)
  ) u_mbist_if (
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
    .a_dout       (a_data),
    .b_dout       (b_dout),
    .fail         (bist_fail)
  );

  // Only this register may sit on the read data, which arrives 6.6 to 6.9 ns
  // after the edge at the slow corner.
  lde_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (fetch_state == FETCH_READ),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= a_data;
    end
  end

  // block of three rows by two columns, each column {row y, row y-1, row y-2}
  logic [23:0] block_left;
  logic [23:0] block_right;
  logic [15:0] near_row;
  logic [15:0] far_row;

  assign near_row    = fetch_pad_near ? 16'h0000 : read_data[15:0];
  assign far_row     = fetch_pad_far ? 16'h0000 : read_data[31:16];
  assign block_left  = {fetch_data[7:0], near_row[7:0], far_row[7:0]};
  assign block_right = {fetch_data[15:8], near_row[15:8], far_row[15:8]};

  // window sequencer: jobs for columns x-1, x and, at a line end, width-1
  logic        window_clk;
  logic [23:0] previous_left;
  logic [23:0] previous_right;
  logic [23:0] current_left;
  logic [23:0] current_right;
  logic [2:0]  pending;
  logic [2:0]  pending_next;
  logic [23:0] column_a;
  logic [23:0] column_b;
  logic [23:0] column_c;

  assign consume = fetch_state == FETCH_READY && pending == 3'b000;

  lde_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (consume),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_left  <= '0;
      previous_right <= '0;
      current_left   <= '0;
      current_right  <= '0;
    end else begin
      previous_left  <= fetch_first ? 24'h000000 : current_left;
      previous_right <= fetch_first ? 24'h000000 : current_right;
      current_left   <= block_left;
      current_right  <= block_right;
    end
  end

  always_comb begin
    pending_next = pending;
    if (job_valid && job_ready) begin
      if (pending[0]) begin
        pending_next[0] = 1'b0;
      end else if (pending[1]) begin
        pending_next[1] = 1'b0;
      end else begin
        pending_next[2] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (kill) begin
      pending <= '0;
    end else if (consume) begin
      pending <= {fetch_line_end, 1'b1, !fetch_first} & {3{fetch_emit}};
    end else begin
      pending <= pending_next;
    end
  end

  always_comb begin
    if (pending[0]) begin
      column_a = previous_left;
      column_b = previous_right;
      column_c = current_left;
    end else if (pending[1]) begin
      column_a = previous_right;
      column_b = current_left;
      column_c = current_right;
    end else begin
      column_a = current_left;
      column_b = current_right;
      column_c = 24'h000000;
    end
  end

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      job_luma[8*(3*row)   +: 8] = column_a[8*row +: 8];
      job_luma[8*(3*row+1) +: 8] = column_b[8*row +: 8];
      job_luma[8*(3*row+2) +: 8] = column_c[8*row +: 8];
    end
  end

  assign job_valid = |pending;
  assign idle      = fetch_state == FETCH_EMPTY && pending == 3'b000 && !flush_busy;

endmodule
