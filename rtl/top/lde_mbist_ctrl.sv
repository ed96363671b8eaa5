// Memory BIST controller.
// A run applies March C- and then the checkerboard through port A, then both
// through port B, one broadcast command a cycle to all 17 macros. bist_en has
// an idle cycle on each side of the commands, and the run is done only once
// the last read of the farthest bank has had time to reach its fail bit and
// come back through the strip.

// The last read of a u_vote_3 bank reaches the fail bits here about eight
// cycles after the command leaves, through the strip stage, the partition's
// pins, the BIST interface and the strip again. Twelve leaves some margin.
module lde_mbist_ctrl #(
  parameter int SETTLE_CYCLES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_axi,
  input  logic        request_tap,
  input  logic        engine_idle,
  input  logic [16:0] fail_in,

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_we,
  output logic        bist_port,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_pattern,

  output logic        pending,
  output logic        running,
  output logic        done,
  output logic [16:0] fail,
  output logic        done_pulse
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    RUN,
    TAIL,
    SETTLE
  } phase_t;

  phase_t     phase;
  logic       port;
  logic [3:0] element;
  logic       operation;
  logic [8:0] address;
  logic [3:0] settle_count;

  // March C- is elements 0 to 5, the checkerboard 6 to 9
  logic       two_operations;
  logic       descending;
  logic       element_end;
  logic       next_descending;
  logic       command_we;
  logic [1:0] command_pattern;

  assign two_operations  = element >= 4'd1 && element <= 4'd4;
  assign descending      = element == 4'd3 || element == 4'd4;
  assign next_descending = element == 4'd2 || element == 4'd3;
  assign element_end     = descending ? address == 9'd0 : address == 9'd511;

  always_comb begin
    command_we      = 1'b0;
    command_pattern = 2'd0;
    case (element)
      4'd0: begin
        command_we      = 1'b1;
        command_pattern = 2'd0;
      end
      4'd1, 4'd3: begin
        command_we      = operation;
        command_pattern = operation ? 2'd1 : 2'd0;
      end
      4'd2, 4'd4: begin
        command_we      = operation;
        command_pattern = operation ? 2'd0 : 2'd1;
      end
      4'd5: begin
        command_we      = 1'b0;
        command_pattern = 2'd0;
      end
      4'd6: begin
        command_we      = 1'b1;
        command_pattern = 2'd2;
      end
      4'd7: begin
        command_we      = 1'b0;
        command_pattern = 2'd2;
      end
      4'd8: begin
        command_we      = 1'b1;
        command_pattern = 2'd3;
      end
      default: begin
        command_we      = 1'b0;
        command_pattern = 2'd3;
      end
    endcase
  end

  // request and status
  logic request;
  logic start;
  logic finish;
  logic fail_clk;

  assign request = (request_axi || request_tap) && !pending && !running;
  assign start   = pending && engine_idle;
  assign finish  = phase == SETTLE && settle_count == 4'(SETTLE_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      running    <= 1'b0;
      done       <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      if (request) begin
        pending <= 1'b1;
        done    <= 1'b0;
      end else if (start) begin
        pending <= 1'b0;
        running <= 1'b1;
      end else if (finish) begin
        running    <= 1'b0;
        done       <= 1'b1;
        done_pulse <= 1'b1;
      end
    end
  end

  // fail bits of the latest run, sampled once every read has come back
  lde_clock_gate u_fail_gate (
    .clk       (clk),
    .enable    (request || finish),
    .scan_en   (scan_en),
    .gated_clk (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (request) begin
      fail <= '0;
    end else begin
      fail <= fail_in;
    end
  end

  // command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      port         <= 1'b0;
      element      <= '0;
      operation    <= 1'b0;
      address      <= '0;
      settle_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase     <= LEAD;
            port      <= 1'b0;
            element   <= '0;
            operation <= 1'b0;
            address   <= '0;
          end
        end
        LEAD: begin
          phase <= RUN;
        end
        RUN: begin
          if (two_operations && !operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else begin
              address <= next_descending ? 9'd511 : 9'd0;
              if (element != 4'd9) begin
                element <= element + 4'd1;
              end else begin
                element <= '0;
                port    <= 1'b1;
                if (port) begin
                  phase <= TAIL;
                end
              end
            end
          end
        end
        TAIL: begin
          phase        <= SETTLE;
          settle_count <= '0;
        end
        default: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'(SETTLE_CYCLES - 1)) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // command bus, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_we      <= 1'b0;
      bist_port    <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= '0;
    end else begin
      bist_en      <= phase == LEAD || phase == RUN || phase == TAIL;
      bist_men     <= phase == RUN;
      bist_we      <= phase == RUN && command_we;
      bist_port    <= phase == RUN && port;
      bist_addr    <= phase == RUN ? address : 9'd0;
      bist_pattern <= phase == RUN ? command_pattern : 2'd0;
    end
  end

endmodule
