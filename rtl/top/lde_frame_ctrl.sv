// Frame controller: sweep, frame, flush, drain and readout.
// A frame starts with the accepted pix_sof, ends with one padding row through
// the window and the end-of-frame token behind the last vote, and closes with a
// readout once the token has left u_vote_3. A marker error skips the padding row
// and runs the readout with its records dropped, which clears the banks.

// The partitions sweep for 512 cycles after their pin register sees the reset
// or the fall of bist_en. We wait 520, which covers those registers and the
// strip stage and still gives pix_ready 522 cycles after rst_n rises.
module lde_frame_ctrl #(
  parameter int SWEEP_CYCLES = 520
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sof_accept,
  input  logic        marker_error,
  input  logic        frame_end,
  output logic        wait_open,
  output logic        stream_open,
  output logic        flush_start,
  input  logic        flush_busy,
  input  logic        line_idle,
  input  logic        conv_busy,
  input  logic        credit,
  output logic        kill,
  output logic        token_push,

  input  logic        mbist_busy,
  input  logic        mbist_done,
  output logic        engine_idle,

  input  logic        vote_seen,
  input  logic        token_seen,
  input  logic        readout_done,
  input  logic        fifo_empty,
  input  logic [3:0]  vote_idle,

  output logic        rd_start,
  output logic        drop,
  output logic        cin_valid,
  input  logic        cin_ready,
  output logic        cin_last,

  output logic        busy,
  output logic        sweep,
  output logic        frame_error,
  output logic [31:0] vote_count,
  output logic [31:0] frame_count
);

  typedef enum logic [2:0] {
    SWEEP,
    WAIT,
    STREAM,
    FLUSH,
    DRAIN,
    READOUT
  } state_t;

  state_t state;

  // events from the east end and the partitions, registered on arrival
  logic       vote_seen_q;
  logic       token_seen_q;
  logic       readout_done_q;
  logic       fifo_empty_q;
  logic [3:0] vote_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_seen_q    <= 1'b0;
      token_seen_q   <= 1'b0;
      readout_done_q <= 1'b0;
      fifo_empty_q   <= 1'b0;
      vote_idle_q    <= '0;
    end else begin
      vote_seen_q    <= vote_seen;
      token_seen_q   <= token_seen;
      readout_done_q <= readout_done;
      fifo_empty_q   <= fifo_empty;
      vote_idle_q    <= vote_idle;
    end
  end

  // frame state
  logic [9:0] sweep_count;
  logic       aborted;
  logic       token_sent;
  logic       token_arrived;
  logic       drain_done;

  // The Wait branch below takes an MBIST run's done pulse ahead of a frame
  // start, so Wait stays closed in the pulse's cycle too. Otherwise the port
  // takes a pix_sof there that the state machine then ignores.
  assign wait_open   = state == WAIT && !mbist_busy && !mbist_done;
  assign stream_open = state == STREAM;
  assign flush_start = state == STREAM && frame_end;
  assign kill        = state == STREAM && marker_error;
  assign token_push  = state == DRAIN && !token_sent && line_idle && !conv_busy && credit;
  assign engine_idle = state == WAIT;
  assign drain_done  = state == DRAIN && token_arrived && (&vote_idle_q) && fifo_empty_q;
  assign busy        = state == STREAM || state == FLUSH || state == DRAIN || state == READOUT;
  assign sweep       = state == SWEEP;
  assign frame_error = marker_error && (state == STREAM || (state == WAIT && sof_accept));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SWEEP;
      sweep_count <= '0;
      aborted     <= 1'b0;
    end else begin
      case (state)
        SWEEP: begin
          sweep_count <= sweep_count + 10'd1;
          if (sweep_count == 10'(SWEEP_CYCLES - 1)) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (mbist_done) begin
            state       <= SWEEP;
            sweep_count <= '0;
          end else if (sof_accept && marker_error) begin
            state   <= DRAIN;
            aborted <= 1'b1;
          end else if (sof_accept) begin
            state   <= STREAM;
            aborted <= 1'b0;
          end
        end
        STREAM: begin
          if (marker_error) begin
            state   <= DRAIN;
            aborted <= 1'b1;
          end else if (frame_end) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!flush_busy) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= READOUT;
          end
        end
        default: begin
          if (readout_done_q) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_sent    <= 1'b0;
      token_arrived <= 1'b0;
    end else if (sof_accept) begin
      token_sent    <= 1'b0;
      token_arrived <= 1'b0;
    end else begin
      token_sent    <= token_sent || token_push;
      token_arrived <= token_arrived || token_seen_q;
    end
  end

  // readout start and the zero candidate stream into u_vote_0
  logic [4:0] zero_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_start  <= 1'b0;
      drop      <= 1'b0;
      zero_left <= '0;
      cin_valid <= 1'b0;
      cin_last  <= 1'b0;
    end else begin
      rd_start <= drain_done;
      if (drain_done) begin
        drop      <= aborted;
        zero_left <= 5'd16;
        cin_valid <= 1'b1;
        cin_last  <= 1'b0;
      end else if (cin_valid && cin_ready) begin
        zero_left <= zero_left - 5'd1;
        cin_valid <= zero_left != 5'd1;
        cin_last  <= zero_left == 5'd2;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !readout_done_q || state == READOUT);
  assert property (@(posedge clk) disable iff (!rst_n) !sof_accept || wait_open);
  assert property (@(posedge clk) disable iff (!rst_n) !$past(sof_accept) || state == STREAM || state == DRAIN);

  // counters
  logic [31:0] frame_votes;
  logic        frame_votes_clk;
  logic        vote_count_clk;
  logic        frame_count_clk;
  logic        frame_complete;

  assign frame_complete = state == READOUT && readout_done_q && !aborted;

  lde_clock_gate u_frame_votes_gate (
    .clk       (clk),
    .enable    (sof_accept || (vote_seen_q && frame_votes != 32'hFFFF_FFFF)),
    .scan_en   (scan_en),
    .gated_clk (frame_votes_clk)
  );

  always_ff @(posedge frame_votes_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_votes <= '0;
    end else if (sof_accept) begin
      frame_votes <= '0;
    end else begin
      frame_votes <= frame_votes + 32'd1;
    end
  end

  lde_clock_gate u_vote_count_gate (
    .clk       (clk),
    .enable    (drain_done),
    .scan_en   (scan_en),
    .gated_clk (vote_count_clk)
  );

  always_ff @(posedge vote_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_count <= '0;
    end else begin
      vote_count <= frame_votes;
    end
  end

  lde_clock_gate u_frame_count_gate (
    .clk       (clk),
    .enable    (frame_complete),
    .scan_en   (scan_en),
    .gated_clk (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

endmodule
