// East end: votes and records out of u_vote_3, the record FIFO and line_*

module lde_line_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        vout_valid,
  input  logic        vout_eof,
  input  logic        cout_valid,
  output logic        cout_ready,
  input  logic [31:0] cout_data,
  input  logic        cout_last,

  input  logic        drop,
  output logic        vote_seen,
  output logic        token_seen,
  output logic        readout_done,
  output logic        frame_done,
  output logic        fifo_empty,

  output logic        line_valid,
  input  logic        line_ready,
  output logic [31:0] line_data,
  output logic        line_last
);

  localparam int DEPTH = 16;

  // vote stream end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_seen  <= 1'b0;
      token_seen <= 1'b0;
    end else begin
      vote_seen  <= vout_valid && !vout_eof;
      token_seen <= vout_valid && vout_eof;
    end
  end

  // records from u_vote_3, reserved bits 15:13 left out
  logic        record_valid;
  logic        record_ready;
  logic [29:0] record;
  logic        drop_q;

  lde_skid #(
    .WIDTH (30)
  ) u_record_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cout_valid),
    .in_ready  (cout_ready),
    .in_data   ({cout_last, cout_data[31:16], cout_data[12:0]}),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  (record)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop;
    end
  end

  // FIFO of one frame
  logic [29:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        push;
  logic        pop;
  logic        taken;
  logic        out_ready;
  logic        out_valid;
  logic [29:0] out_record;

  assign record_ready = drop_q || count != 5'(DEPTH);
  assign taken        = record_valid && record_ready;
  assign push         = taken && !drop_q;
  assign pop          = count != 5'd0 && out_ready;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    lde_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 4'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [29:0] value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= record;
      end
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer  <= read_pointer + 4'(pop);
      count         <= count + 5'(push) - 5'(pop);
    end
  end

  lde_skid #(
    .WIDTH (30)
  ) u_line_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (count != 5'd0),
    .in_ready  (out_ready),
    .in_data   (entry[read_pointer]),
    .out_valid (out_valid),
    .out_ready (line_ready),
    .out_data  (out_record)
  );

  assign line_valid = out_valid;
  assign line_last  = out_record[29];
  assign line_data  = {out_record[28:13], 3'b000, out_record[12:0]};

  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 5'(DEPTH)));

  // events for the frame controller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_done <= 1'b0;
      frame_done   <= 1'b0;
      fifo_empty   <= 1'b1;
    end else begin
      readout_done <= taken && record[29];
      frame_done   <= out_valid && line_ready && line_last;
      fifo_empty   <= count == 5'd0 && !record_valid && !out_valid && !push;
    end
  end

endmodule
