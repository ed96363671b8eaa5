// Readout of the four banks with non-maximum suppression.
// After start, 512 read cycles fetch each rho bin in two halves (even local
// angles, then odd) while the banks clear every word behind the read, and
// the angle-0 and angle-7 columns are exchanged with the neighbours. Each
// column, widened by the two neighbour bins, enters a two-column window in
// which every bin is compared with its 3x3 neighbours, strictly with those
// read before it and at-least with those read after it. Candidates go
// through an 8-entry FIFO that takes up to four per cycle.
module lde_readout (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  output logic              read_valid,
  output logic [8:0]        read_addr,
  input  logic [3:0][15:0]  count,
  input  logic [15:0]       west_in,
  input  logic [15:0]       east_in,
  output logic              west_out_valid,
  output logic [15:0]       west_out_count,
  output logic              east_out_valid,
  output logic [15:0]       east_out_count,
  input  logic [15:0]       cand_min,
  output logic              cand_valid,
  output logic [26:0]       cand_record,
  output logic              finished
);

  // Read schedule
  logic       reading;
  logic [8:0] cycle;
  logic       cycle_clk;

  lde_clock_gate u_cycle_gate (
    .clk       (clk),
    .enable    (start || reading),
    .scan_en   (scan_en),
    .gated_clk (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      cycle   <= '0;
    end else if (start) begin
      reading <= 1'b1;
      cycle   <= '0;
    end else begin
      reading <= (cycle != 9'd511);
      cycle   <= cycle + 9'd1;
    end
  end

  assign read_valid = reading;
  assign read_addr  = {cycle[0], cycle[8:1]};

  // Read data alignment
  // Bank request, macro and read register stages lie between the schedule
  // and the counts.
  logic [2:0] data_valid;
  logic [2:0] data_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
      data_odd   <= '0;
    end else begin
      data_valid <= {data_valid[1:0], reading};
      data_odd   <= {data_odd[1:0], cycle[0]};
    end
  end

  logic even_load;
  logic odd_load;

  assign even_load = data_valid[2] && !data_odd[2];
  assign odd_load  = data_valid[2] && data_odd[2];

  // Column assembly
  logic [3:0][15:0] even_half;
  logic [7:0][15:0] own_column;
  logic             even_clk;
  logic             odd_clk;

  lde_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_load),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_half <= '0;
    end else begin
      even_half <= count;
    end
  end

  lde_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_load),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_column     <= '0;
      west_out_count <= '0;
      east_out_count <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        own_column[2 * bank]     <= even_half[bank];
        own_column[2 * bank + 1] <= count[bank];
      end
      west_out_count <= even_half[0];
      east_out_count <= count[3];
    end
  end

  // Exchange and window steps
  // Neighbour columns come back registered one cycle after ours leave, so a
  // window step follows the odd half by two cycles. One step of zeros after
  // bin 255 lets the last column be judged.
  logic       exchange_valid;
  logic       column_ready;
  logic [7:0] column_count;
  logic       column_last;
  logic       tail_wait;
  logic       tail_step;
  logic       step;
  logic       judge;
  logic       judge_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange_valid <= 1'b0;
      column_ready   <= 1'b0;
      tail_wait      <= 1'b0;
      tail_step      <= 1'b0;
      judge          <= 1'b0;
      judge_last     <= 1'b0;
    end else begin
      exchange_valid <= odd_load;
      column_ready   <= exchange_valid;
      tail_wait      <= column_ready && column_last;
      tail_step      <= tail_wait;
      judge          <= step;
      judge_last     <= tail_step;
    end
  end

  assign west_out_valid = exchange_valid;
  assign east_out_valid = exchange_valid;
  assign step           = column_ready || tail_step;
  assign column_last    = (column_count == 8'd255);

  // Window of two columns, index 0 the west neighbour, 9 the east one
  logic [9:0][15:0] column_old;
  logic [9:0][15:0] column_new;
  logic [7:0]       rho_old;
  logic [7:0]       rho_new;
  logic             step_clk;

  lde_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step || start),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_old   <= '0;
      column_new   <= '0;
      column_count <= '0;
      rho_old      <= '0;
      rho_new      <= '0;
    end else if (start) begin
      column_count <= '0;
    end else begin
      column_old <= column_new;
      rho_old    <= rho_new;
      if (tail_step) begin
        column_new <= '0;
      end else begin
        column_new   <= {east_in, own_column, west_in};
        rho_new      <= column_count;
        column_count <= column_count + 8'd1;
      end
    end
  end

  // Comparisons
  // Every pair of neighbours is compared once. Results that the next step
  // needs about the new column are kept, so the old column is judged from
  // registered comparisons with its predecessor and live ones with its
  // successor.
  logic [8:1][2:0] old_ge_new;
  logic            west_ge_new;
  logic            east_ge_new;
  logic [8:0]      new_rises;
  logic [8:1][2:0] new_gt_old;
  logic [8:1][2:0] old_gt_older;
  logic [8:0]      old_rises;
  logic [8:1]      candidate;
  logic            judge_clk;

  assign west_ge_new = column_old[0] >= column_new[1];
  assign east_ge_new = column_old[9] >= column_new[8];

  for (genvar index = 0; index < 9; index++) begin : g_rise
    assign new_rises[index] = column_new[index + 1] > column_new[index];
  end

  for (genvar index = 1; index <= 8; index++) begin : g_bin
    for (genvar delta = 0; delta < 3; delta++) begin : g_pair
      assign old_ge_new[index][delta] = column_old[index] >= column_new[index + delta - 1];

      if (index == 1 && delta == 0) begin : g_west
        assign new_gt_old[index][delta] = !west_ge_new;
      end else if (index == 8 && delta == 2) begin : g_east
        assign new_gt_old[index][delta] = !east_ge_new;
      end else begin : g_own
        assign new_gt_old[index][delta] = !old_ge_new[index + delta - 1][2 - delta];
      end
    end

    assign candidate[index] = judge
                           && (column_old[index] != '0)
                           && (column_old[index] >= cand_min)
                           && (old_gt_older[index] == 3'b111)
                           && old_rises[index - 1]
                           && !old_rises[index]
                           && (old_ge_new[index] == 3'b111);
  end

  lde_clock_gate u_judge_gate (
    .clk       (clk),
    .enable    (judge),
    .scan_en   (scan_en),
    .gated_clk (judge_clk)
  );

  always_ff @(posedge judge_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_gt_older <= '0;
      old_rises    <= '0;
    end else begin
      old_gt_older <= new_gt_old;
      old_rises    <= new_rises;
    end
  end

  // Candidate FIFO
  // The mask is registered to split the compare from the FIFO write. The old
  // column and its rho hold for one more cycle, so only the mask is stored.
  // Two candidates are never neighbours, so a column holds at most four and
  // the k-th of them sits at index 2k+1 or above.
  logic [8:1] chosen;
  logic       push_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen    <= '0;
      push_last <= 1'b0;
    end else begin
      chosen    <= candidate;
      push_last <= judge_last;
    end
  end

  logic [7:0][26:0] fifo_entry;
  logic [2:0]       fifo_read;
  logic [2:0]       fifo_write;
  logic [3:0]       fifo_level;
  logic [3:0]       push_count;
  logic             pop;
  logic [3:0][26:0] ranked;
  logic [3:0]       ranked_valid;
  logic [7:0]       entry_write;
  logic [7:0][26:0] entry_data;

  logic [8:1][2:0] rank;

  assign rank[1] = '0;

  for (genvar index = 2; index <= 8; index++) begin : g_rank
    assign rank[index] = rank[index - 1] + 3'(chosen[index - 1]);
  end

  assign push_count = 4'(rank[8]) + 4'(chosen[8]);

  for (genvar order = 0; order < 4; order++) begin : g_order
    logic [8:2 * order][26:0] found;
    logic [8:2 * order]       hit;

    assign found[2 * order] = '0;
    assign hit[2 * order]   = 1'b0;

    for (genvar index = 2 * order + 1; index <= 8; index++) begin : g_source
      logic match;

      assign match        = chosen[index] && (rank[index] == 3'(order));
      assign found[index] = found[index - 1] | (match ? {column_old[index], 3'(index - 1), rho_old} : 27'd0);
      assign hit[index]   = hit[index - 1] || match;
    end

    assign ranked[order]       = found[8];
    assign ranked_valid[order] = hit[8];
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_slot
    logic [2:0] distance;

    assign distance           = 3'(entry) - fifo_write;
    assign entry_write[entry] = !distance[2] && ranked_valid[distance[1:0]];
    assign entry_data[entry]  = ranked[distance[1:0]];
  end

  assert property (@(posedge clk) disable iff (!rst_n) (chosen[8:2] & chosen[7:1]) == '0);

  assign pop = (fifo_level != '0);

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic [26:0] value;

    lde_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= entry_data[entry];
      end
    end

    assign fifo_entry[entry] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_level <= '0;
    end else begin
      fifo_read  <= fifo_read + 3'(pop);
      fifo_write <= fifo_write + push_count[2:0];
      fifo_level <= fifo_level + push_count - 4'(pop);
    end
  end

  // Candidates are never neighbours, so the FIFO never holds more than four
  assert property (@(posedge clk) disable iff (!rst_n) (5'(fifo_level) + 5'(push_count) - 5'(pop)) <= 5'd4);

  assign cand_valid  = pop;
  assign cand_record = fifo_entry[fifo_read];

  // End of readout
  logic draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      finished <= 1'b0;
    end else begin
      draining <= push_last || (draining && (fifo_level != '0));
      finished <= draining && (fifo_level == '0);
    end
  end

endmodule
