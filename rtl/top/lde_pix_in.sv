// Pixel input: west skid buffer, frame position and marker checks

module lde_pix_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [15:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,

  input  logic        wait_open,
  input  logic        stream_open,
  input  logic [9:0]  last_beat,
  input  logic [8:0]  last_row,

  output logic        sof_accept,
  output logic        marker_error,
  output logic        frame_end,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [15:0] beat_data,
  output logic [8:0]  beat_column,
  output logic [8:0]  beat_row,
  output logic        beat_line_end
);

  // port
  logic        port_open;
  logic        port_take;
  logic        skid_ready;
  logic        head_valid;
  logic        head_ready;
  logic [17:0] head;
  logic        head_sof;
  logic        head_eol;
  logic [8:0]  port_lines;
  logic        port_done;

  assign port_open = wait_open || (stream_open && !port_done);
  assign pix_ready = skid_ready && port_open;
  assign port_take = pix_valid && pix_ready;

  // The skid buffer holds up to two beats, so the frame's last beat reaches the
  // port before it reaches the checks. We count line ends at the port as well
  // and close it behind the last one, so that the next frame's first beat is
  // not taken while the frame ends or an MBIST run is pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_lines <= '0;
      port_done  <= 1'b0;
    end else if (port_take && pix_sof) begin
      port_lines <= 9'(pix_eol);
      port_done  <= 1'b0;
    end else if (port_take && pix_eol) begin
      port_lines <= port_lines + 9'd1;
      port_done  <= port_lines == last_row;
    end
  end

  lde_skid #(
    .WIDTH (18)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pix_valid && port_open),
    .in_ready  (skid_ready),
    .in_data   ({pix_eol, pix_sof, pix_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  assign head_sof  = head[16];
  assign head_eol  = head[17];
  assign beat_data = head[15:0];

  // position in the frame
  logic [8:0] column;
  logic [8:0] row;
  logic       line_end;
  logic       row_last;
  logic       forward;
  logic       position_clk;

  assign line_end = {1'b0, column} == last_beat;
  assign row_last = row == last_row;

  // In Wait the head is either discarded or, with pix_sof, is the first beat
  // of a frame. A pix_sof inside a frame stays at the head for the next one.
  always_comb begin
    sof_accept    = 1'b0;
    marker_error  = 1'b0;
    frame_end     = 1'b0;
    beat_valid    = 1'b0;
    head_ready    = 1'b0;
    beat_column   = column;
    beat_row      = row;
    beat_line_end = line_end;
    if (wait_open && head_valid) begin
      beat_column   = '0;
      beat_row      = '0;
      beat_line_end = 1'b0;
      if (!head_sof) begin
        head_ready = 1'b1;
      end else if (head_eol) begin
        head_ready   = 1'b1;
        sof_accept   = 1'b1;
        marker_error = 1'b1;
      end else begin
        beat_valid = 1'b1;
        head_ready = beat_ready;
        sof_accept = beat_ready;
      end
    end else if (stream_open && head_valid) begin
      if (head_sof) begin
        marker_error = 1'b1;
      end else if (head_eol != line_end) begin
        head_ready   = 1'b1;
        marker_error = 1'b1;
      end else begin
        beat_valid = 1'b1;
        head_ready = beat_ready;
        frame_end  = beat_ready && line_end && row_last;
      end
    end
  end

  assign forward = beat_valid && beat_ready;

  lde_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (forward),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row    <= '0;
    end else begin
      if (beat_line_end) begin
        column <= '0;
        row    <= beat_row + 9'd1;
      end else begin
        column <= beat_column + 9'd1;
        row    <= beat_row;
      end
    end
  end

endmodule
