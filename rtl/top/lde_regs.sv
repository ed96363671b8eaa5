// Register block in the core domain.
// We act once on every change of the request flag from the AXI slave and
// answer by making the acknowledge flag equal to it. Frame registers have a
// staged and an active copy, and the active set loads at the accepted pix_sof
// after CTRL.COMMIT. Angle, rho and candidate registers live in the partitions
// and are reached over the configuration bus, with a read first when a write
// has partial strobes.

module lde_regs #(
  parameter int READ_WAIT = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [11:2]  request_addr,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_wstrb,
  output logic         ack_toggle,
  output logic [31:0]  read_data,

  input  logic         sof_accept,
  output logic [3:0]   cfg_sel,
  output logic         cfg_we,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  output logic         cfg_load,
  input  logic [127:0] cfg_rdata,

  input  logic         frame_done,
  input  logic         frame_error,
  input  logic         bist_done,
  input  logic         busy,
  input  logic         sweep,
  input  logic [31:0]  vote_count,
  input  logic [31:0]  frame_count,
  input  logic         mbist_pending,
  input  logic         mbist_running,
  input  logic         mbist_done,
  input  logic [16:0]  mbist_fail,
  output logic         mbist_request,
  output logic         irq,

  output logic [10:0]  last_column,
  output logic [9:0]   last_beat,
  output logic [8:0]   last_row,
  output logic [7:0]   threshold,
  output logic [4:0]   shift1,
  output logic [4:0]   shift2,
  output logic [287:0] w1,
  output logic [31:0]  w2,
  output logic [95:0]  bias1,
  output logic [23:0]  bias2
);

  localparam int STAGED = 18;

  // staged word k: FRAME_SIZE, THRESHOLD, SHIFT, W1_0 to W1_8, W2, BIAS1_0 to BIAS1_3, BIAS2
  function automatic logic [31:0] staged_mask(int index);
    case (index)
      0:       return 32'h01FF_07FF;
      1:       return 32'h0000_00FF;
      2:       return 32'h0000_1F1F;
      13, 14, 15, 16, 17: return 32'h00FF_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] staged_reset(int index);
    return (index == 0) ? 32'h0180_0400 : 32'h0000_0000;
  endfunction

  logic [9:0]  address_word;
  logic [4:0]  address_staged_index;
  logic        address_staged_hit;
  logic [31:0] byte_mask;

  assign address_word = request_addr;
  assign byte_mask    = {{8{request_wstrb[3]}}, {8{request_wstrb[2]}}, {8{request_wstrb[1]}}, {8{request_wstrb[0]}}};

  always_comb begin
    address_staged_hit   = 1'b1;
    address_staged_index = '0;
    if (address_word >= 10'd4 && address_word <= 10'd6) begin
      address_staged_index = 5'(address_word - 10'd4);
    end else if (address_word >= 10'd16 && address_word <= 10'd25) begin
      address_staged_index = 5'(address_word - 10'd13);
    end else if (address_word >= 10'd28 && address_word <= 10'd32) begin
      address_staged_index = 5'(address_word - 10'd15);
    end else begin
      address_staged_hit = 1'b0;
    end
  end

  // partition registers
  logic       part_hit;
  logic       part_all;
  logic       part_writable;
  logic [1:0] part_index;
  logic [3:0] part_register;

  logic       address_part_hit;
  logic       address_part_all;
  logic       address_part_writable;
  logic [1:0] address_part_index;
  logic [3:0] address_part_register;

  always_comb begin
    address_part_hit      = 1'b1;
    address_part_all      = 1'b0;
    address_part_writable = 1'b1;
    address_part_index    = '0;
    address_part_register = '0;
    if (address_word[9:5] == 5'b00010) begin
      address_part_index    = address_word[4:3];
      address_part_register = {1'b0, address_word[2:0]};
    end else if (address_word >= 10'd7 && address_word <= 10'd9) begin
      address_part_all      = 1'b1;
      address_part_register = 4'(address_word - 10'd7 + 10'd8);
    end else if (address_word >= 10'd48 && address_word <= 10'd51) begin
      address_part_index    = address_word[1:0];
      address_part_register = 4'd11;
      address_part_writable = 1'b0;
    end else begin
      address_part_hit = 1'b0;
    end
  end

  // Decoded request
  // The request flag and the address decode are registered together, so the
  // core acts one cycle after the flag changes. The address path from aclk
  // then ends at these flops instead of running through the read mux.
  logic       request_flag;
  logic [9:0] word;
  logic       staged_hit;
  logic [4:0] staged_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_flag  <= 1'b0;
      word          <= '0;
      staged_hit    <= 1'b0;
      staged_index  <= '0;
      part_hit      <= 1'b0;
      part_all      <= 1'b0;
      part_writable <= 1'b0;
      part_index    <= '0;
      part_register <= '0;
    end else begin
      request_flag  <= request_toggle;
      word          <= address_word;
      staged_hit    <= address_staged_hit;
      staged_index  <= address_staged_index;
      part_hit      <= address_part_hit;
      part_all      <= address_part_all;
      part_writable <= address_part_writable;
      part_index    <= address_part_index;
      part_register <= address_part_register;
    end
  end

  // request sequencing
  typedef enum logic [1:0] {
    IDLE,
    PART_READ,
    PART_WAIT,
    PART_WRITE
  } access_t;

  access_t     access;
  logic        new_request;
  logic        local_write;
  logic        load_now;
  logic        commit;
  logic [2:0]  wait_count;
  logic [31:0] part_data;
  logic [31:0] local_data;

  assign new_request = access == IDLE && request_flag != ack_toggle;
  assign local_write = new_request && request_write && !part_hit;
  assign load_now    = sof_accept && commit;

  logic        read_load;
  logic [31:0] read_value;
  logic        issue_read;
  logic        issue_write;
  logic        read_clk;
  logic        issue_clk;
  logic        wait_done;

  assign wait_done   = access == PART_WAIT && wait_count == 3'(READ_WAIT);
  assign issue_read  = access == PART_READ && !load_now;
  assign issue_write = access == PART_WRITE && !load_now;
  assign read_load   = (new_request && !request_write && !part_hit) || (wait_done && !request_write);
  assign read_value  = (access == IDLE) ? local_data : part_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access     <= IDLE;
      ack_toggle <= 1'b0;
      wait_count <= '0;
    end else begin
      case (access)
        IDLE: begin
          if (new_request) begin
            if (!part_hit || (request_write && !part_writable)) begin
              ack_toggle <= request_flag;
            end else if (request_write && request_wstrb == 4'hF) begin
              access <= PART_WRITE;
            end else begin
              access <= PART_READ;
            end
          end
        end
        // A configuration access waits while cfg_load goes out, so that a
        // write never meets the load in one cycle at a partition.
        PART_READ: begin
          if (issue_read) begin
            wait_count <= '0;
            access     <= PART_WAIT;
          end
        end
        PART_WAIT: begin
          wait_count <= wait_count + 3'd1;
          if (wait_done) begin
            if (request_write) begin
              access <= PART_WRITE;
            end else begin
              access     <= IDLE;
              ack_toggle <= request_flag;
            end
          end
        end
        default: begin
          if (issue_write) begin
            access     <= IDLE;
            ack_toggle <= request_flag;
          end
        end
      endcase
    end
  end

  lde_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

  // configuration bus source, one select pulse per access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel  <= '0;
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= load_now;
      if (issue_read) begin
        cfg_sel <= 4'(1) << part_index;
      end else if (issue_write) begin
        cfg_sel <= part_all ? 4'hF : 4'(1) << part_index;
      end else begin
        cfg_sel <= '0;
      end
    end
  end

  lde_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_read || issue_write),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we    <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_we    <= issue_write;
      cfg_addr  <= part_register;
      cfg_wdata <= (part_data & ~byte_mask) | (request_wdata & byte_mask);
    end
  end

  assign part_data = cfg_rdata[32*part_index +: 32];

  assert property (@(posedge clk) disable iff (!rst_n) !((|cfg_sel) && cfg_load));

  // staged and active frame registers
  logic [31:0] staged [STAGED];
  logic [31:0] active [STAGED];
  logic        active_clk;

  for (genvar index = 0; index < STAGED; index++) begin : g_staged
    logic staged_clk;

    lde_clock_gate u_staged_gate (
      .clk       (clk),
      .enable    (local_write && staged_hit && staged_index == 5'(index)),
      .scan_en   (scan_en),
      .gated_clk (staged_clk)
    );

    logic [31:0] staged_value;
    logic [31:0] active_value;

    always_ff @(posedge staged_clk or negedge rst_n) begin
      if (!rst_n) begin
        staged_value <= staged_reset(index);
      end else begin
        staged_value <= ((staged_value & ~byte_mask) | (request_wdata & byte_mask)) & staged_mask(index);
      end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_value <= staged_reset(index);
      end else begin
        active_value <= staged_value;
      end
    end

    assign staged[index] = staged_value;
    assign active[index] = active_value;
  end

  lde_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (load_now),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  // Frame limits
  // The last column, beat and row are loaded with the active set, so the
  // position compares in the pixel path need no subtraction.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= 11'd1023;
      last_beat   <= 10'd511;
      last_row    <= 9'd383;
    end else begin
      last_column <= staged[0][10:0] - 11'd1;
      last_beat   <= staged[0][10:1] - 10'd1;
      last_row    <= staged[0][24:16] - 9'd1;
    end
  end

  assign threshold    = active[1][7:0];
  assign shift1       = active[2][4:0];
  assign shift2       = active[2][12:8];
  assign w2           = active[12];
  assign bias2        = active[17][23:0];

  for (genvar index = 0; index < 9; index++) begin : g_w1
    assign w1[32*index +: 32] = active[3 + index];
  end

  for (genvar index = 0; index < 4; index++) begin : g_bias1
    assign bias1[24*index +: 24] = active[13 + index][23:0];
  end

  // control and status
  logic [2:0] sticky;
  logic [2:0] irq_enable;
  logic [2:0] sticky_clear;
  logic       status_write;

  assign status_write = local_write && word == 10'd2 && request_wstrb[0];
  assign sticky_clear = status_write ? request_wdata[2:0] : 3'b000;

  // A status bit set by hardware in the cycle of its clear stays set. A COMMIT
  // write in the cycle of a load is already served by that load, which takes
  // the whole staged set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit        <= 1'b0;
      sticky        <= '0;
      irq_enable    <= '0;
      mbist_request <= 1'b0;
      irq           <= 1'b0;
    end else begin
      if (load_now) begin
        commit <= 1'b0;
      end else if (local_write && word == 10'd1 && request_wstrb[0] && request_wdata[0]) begin
        commit <= 1'b1;
      end
      sticky <= (sticky & ~sticky_clear) | {bist_done, frame_error, frame_done};
      if (local_write && word == 10'd3 && request_wstrb[0]) begin
        irq_enable <= request_wdata[2:0];
      end
      mbist_request <= local_write && word == 10'd12 && request_wstrb[0] && request_wdata[0];
      irq           <= |(sticky & irq_enable);
    end
  end

  // local read data
  always_comb begin
    local_data = '0;
    if (staged_hit) begin
      local_data = staged[staged_index];
    end else begin
      case (word)
        10'd0:  local_data = 32'h4C44_0001;
        10'd1:  local_data = {31'h0, commit};
        10'd2:  local_data = {22'h0, sweep, busy, 5'h00, sticky};
        10'd3:  local_data = {29'h0, irq_enable};
        10'd10: local_data = vote_count;
        10'd11: local_data = frame_count;
        10'd13: local_data = {5'h00, mbist_running, mbist_pending, mbist_done, 7'h00, mbist_fail};
        default: local_data = '0;
      endcase
    end
  end

endmodule
