// Vote generation: threshold, output position and the vote queue to u_vote_0.
// The convolution cannot stall once a pixel is in its lanes, so it takes a
// pixel only against a credit, one per queue entry, which comes back when the
// pixel gives no vote or its vote leaves the queue.

module lde_vote_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        kill,

  input  logic        frame_start,
  input  logic [10:0] last_column,
  input  logic [7:0]  threshold,

  input  logic        pixel_taken,
  output logic        credit,
  input  logic        result_valid,
  input  logic [7:0]  result_prob,
  input  logic        token_push,

  output logic        vin_valid,
  input  logic        vin_ready,
  output logic [9:0]  vin_x,
  output logic [8:0]  vin_y,
  output logic        vin_eof
);

  localparam int DEPTH = 8;

  // output position, in raster order of the results
  logic [9:0] x;
  logic [8:0] y;
  logic       vote;

  logic       position_clk;

  assign vote = result_valid && result_prob > threshold;

  lde_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (frame_start || result_valid),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
    end else if (frame_start) begin
      x <= '0;
      y <= '0;
    end else begin
      if ({1'b0, x} == last_column) begin
        x <= '0;
        y <= y + 9'd1;
      end else begin
        x <= x + 10'd1;
      end
    end
  end

  // queue
  logic [19:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        push;
  logic [19:0] push_data;
  logic        pop;
  logic        skid_ready;

  assign push      = (vote || token_push) && !kill;
  assign push_data = token_push ? 20'h80000 : {1'b0, y, x};
  assign pop       = count != 4'd0 && skid_ready;
  assign count_next = count + 4'(push) - 4'(pop);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    lde_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 3'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [19:0] value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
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
      write_pointer <= write_pointer + 3'(push);
      read_pointer  <= read_pointer + 3'(pop);
      count         <= count_next;
    end
  end

  // credits
  logic [3:0] credits;
  logic       give_back;

  assign give_back = result_valid && !vote;
  assign credit    = credits != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(DEPTH);
    end else if (kill) begin
      credits <= 4'(DEPTH) - count_next;
    end else begin
      credits <= credits - 4'(pixel_taken || token_push) + 4'(give_back) + 4'(pop);
    end
  end

  lde_skid #(
    .WIDTH (20)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (count != 4'd0),
    .in_ready  (skid_ready),
    .in_data   (entry[read_pointer]),
    .out_valid (vin_valid),
    .out_ready (vin_ready),
    .out_data  ({vin_eof, vin_y, vin_x})
  );

  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 4'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) 5'(credits) + 5'(count) <= 5'(DEPTH));

endmodule
