// Sorted list of the sixteen largest candidates of the partition
module lde_topk (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             insert_valid,
  input  logic [26:0]      insert_record,
  input  logic             shift,
  output logic [26:0]      head
);

  logic             pending;
  logic             shift_pending;
  logic [26:0]      key;
  logic [15:0][26:0] entry;
  logic [15:0]      above;
  logic             key_clk;

  // Input register
  lde_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (insert_valid),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      key <= '0;
    end else begin
      key <= insert_record;
    end
  end

  // The list shifts one cycle after the merge takes its head, and the head
  // output skips the taken entry meanwhile. The merge compare then no longer
  // drives the enables and muxes of all sixteen entries in its own cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      shift_pending <= 1'b0;
    end else begin
      pending       <= insert_valid;
      shift_pending <= shift && !clear;
    end
  end

  // Records are {count, local angle, rho}, which orders them like the full
  // key inside one partition. Keys are unique, so a strict compare places
  // the new record.
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        entry_clk;
    logic        enable;
    logic [26:0] value;
    logic [26:0] next;

    assign above[index] = pending && (key > value);

    if (index == 0) begin : g_first
      assign next = key;
    end else begin : g_rest
      assign next = above[index - 1] ? entry[index - 1] : key;
    end

    assign enable = clear || shift_pending || above[index];

    lde_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else if (shift_pending) begin
        value <= (index == 15) ? '0 : entry[(index + 1) % 16];
      end else begin
        value <= next;
      end
    end

    assign entry[index] = value;
  end

  assign head = shift_pending ? entry[1] : entry[0];

endmodule
