// Merge of the west candidate stream with the partition's own list.
// West records wait in a 16-entry buffer that takes the whole stream up to
// its last record. Once the own list is complete, each output takes the
// larger of the west head and the own head, so output i needs only west
// records 0 to i. The sixteenth output carries last.
module lde_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cin_valid,
  output logic        cin_ready,
  input  logic [31:0] cin_data,
  input  logic        cin_last,
  input  logic [1:0]  part_index,
  input  logic        own_ready,
  input  logic [26:0] own_head,
  output logic        own_shift,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last
);

  logic [15:0][31:0] buffer;
  logic [3:0]        write_index;
  logic [3:0]        read_index;
  logic [4:0]        level;
  logic              west_done;
  logic              own_done;
  logic [4:0]        sent;
  logic              take;
  logic              step;
  logic              frame_end;
  logic [31:0]       west_head;
  logic              own_real;
  logic [31:0]       own_record;
  logic              west_wins;

  assign take      = cin_valid && cin_ready;
  assign west_head = buffer[read_index];
  // Padding records stay all zero, without the partition's angle bits
  assign own_real   = (own_head[26:11] != '0);
  assign own_record = {own_head[26:11], 3'b000, own_real ? part_index : 2'b00, own_head[10:0]};
  assign west_wins  = west_head > own_record;
  assign step      = own_done && (level != '0) && (sent != 5'd16) && out_ready;
  assign frame_end = west_done && (sent == 5'd16);
  assign own_shift = step && !west_wins;

  assign out_valid = step;
  assign out_data  = west_wins ? west_head : own_record;
  assign out_last  = (sent == 5'd15);

  // West buffer
  for (genvar index = 0; index < 16; index++) begin : g_buffer
    logic        entry_clk;
    logic [31:0] value;

    lde_clock_gate u_gate (
      .clk       (clk),
      .enable    (take && (write_index == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cin_data;
      end
    end

    assign buffer[index] = value;
  end

  // Sixteen records per stream, the last with cin_last
  assert property (@(posedge clk) disable iff (!rst_n) !(take && (write_index == 4'd15) && !cin_last));

  // Stream state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      level       <= '0;
      west_done   <= 1'b0;
      own_done    <= 1'b0;
      sent        <= '0;
      cin_ready   <= 1'b0;
    end else if (frame_end) begin
      write_index <= '0;
      read_index  <= '0;
      level       <= '0;
      west_done   <= 1'b0;
      own_done    <= 1'b0;
      sent        <= '0;
      cin_ready   <= 1'b1;
    end else begin
      write_index <= write_index + 4'(take);
      read_index  <= read_index + 4'(step && west_wins);
      level       <= level + 5'(take) - 5'(step && west_wins);
      west_done   <= west_done || (take && cin_last);
      own_done    <= own_done || own_ready;
      sent        <= sent + 5'(step);
      cin_ready   <= !(west_done || (take && cin_last));
    end
  end

endmodule
