// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST data registers

module lde_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        tap_request,
  input  logic        tap_ack,
  input  logic [19:0] status_hold,
  input  logic        status_toggle,
  output logic        status_copied
);

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE          = 32'h1000_1001;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic       ir_shift_clk;
  logic       instruction_clk;

  lde_clock_gate u_ir_shift_gate (
    .clk       (tck),
    .enable    (state == CAPTURE_IR || state == SHIFT_IR),
    .scan_en   (scan_en),
    .gated_clk (ir_shift_clk)
  );

  always_ff @(posedge ir_shift_clk or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  lde_clock_gate u_instruction_gate (
    .clk       (tck),
    .enable    (state == TEST_LOGIC_RESET || state == UPDATE_IR),
    .scan_en   (scan_en),
    .gated_clk (instruction_clk)
  );

  always_ff @(posedge instruction_clk or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else begin
      instruction <= ir_shift;
    end
  end

  // status copy from the core
  logic        toggle_sync;
  logic        copy;
  logic        copy_clk;
  logic [19:0] status;

  lde_sync u_toggle_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_toggle),
    .q     (toggle_sync)
  );

  assign copy = toggle_sync != status_copied;

  lde_clock_gate u_copy_gate (
    .clk       (tck),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge trst_n) begin
    if (!trst_n) begin
      status <= '0;
    end else begin
      status <= status_hold;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_copied <= 1'b0;
    end else begin
      status_copied <= toggle_sync;
    end
  end

  // MBIST start request, four-phase
  // The status stays stale after a request until the TAP has copied a
  // snapshot that the core took after its acknowledge: one that carries the
  // acknowledge, or else the second copy after the acknowledge was seen to
  // fall, since the first copy made after the fall asks for a new snapshot.
  // The second way covers rst_n clearing the acknowledge and the snapshots
  // before one that carries it was copied.
  logic ack_sync;
  logic wanted;
  logic waiting;
  logic ack_fallen;
  logic fall_copied;
  logic stale;
  logic update_start;

  lde_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (tap_ack),
    .q     (ack_sync)
  );

  assign stale      = wanted || tap_request || ack_sync || waiting;
  assign ack_fallen = waiting && !tap_request && !ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wanted      <= 1'b0;
      tap_request <= 1'b0;
      waiting     <= 1'b0;
      fall_copied <= 1'b0;
    end else begin
      if (update_start && !stale) begin
        wanted <= 1'b1;
      end else if (wanted && !ack_sync && !status[19]) begin
        wanted <= 1'b0;
      end
      if (wanted && !ack_sync && !status[19]) begin
        tap_request <= 1'b1;
      end else if (ack_sync) begin
        tap_request <= 1'b0;
      end
      if (wanted && !ack_sync && !status[19]) begin
        waiting     <= 1'b1;
        fall_copied <= 1'b0;
      end else if (copy && (status_hold[19] || fall_copied)) begin
        waiting     <= 1'b0;
        fall_copied <= 1'b0;
      end else if (copy && ack_fallen) begin
        fall_copied <= 1'b1;
      end
    end
  end

  // data registers share one shift register, least significant bit out first
  logic [31:0] dr_shift;
  logic        dr_clk;

  assign update_start = state == UPDATE_DR && instruction == IR_MBIST_START && dr_shift[0];

  lde_clock_gate u_dr_gate (
    .clk       (tck),
    .enable    (state == CAPTURE_DR || state == SHIFT_DR),
    .scan_en   (scan_en),
    .gated_clk (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE;
        IR_MBIST_STATUS: dr_shift <= {12'h000, stale, status[18:0]};
        default:         dr_shift <= '0;
      endcase
    end else begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {12'h000, tdi, dr_shift[19:1]};
        default:         dr_shift <= {31'h0, tdi};
      endcase
    end
  end

  // TDO changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
