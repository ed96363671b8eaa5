// Core side of the TAP crossing: MBIST start handshake and status snapshots

module lde_tap_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tap_request,
  output logic        tap_ack,
  output logic        mbist_request,

  input  logic        running,
  input  logic        done,
  input  logic [16:0] fail,
  output logic [19:0] status_hold,
  output logic        status_toggle,
  input  logic        status_copied
);

  // four-phase start request
  logic request_sync;

  lde_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_request),
    .q     (request_sync)
  );

  assign mbist_request = request_sync && !tap_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_ack <= 1'b0;
    end else begin
      tap_ack <= request_sync;
    end
  end

  // Snapshots are refreshed every round trip, so the TAP side catches up
  // after trst_n without a request of its own. Bit 19 carries the ack level,
  // which tells the TAP that the snapshot was taken after its request.
  logic copied_sync;
  logic snapshot;
  logic hold_clk;

  lde_sync u_copied_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_copied),
    .q     (copied_sync)
  );

  assign snapshot = copied_sync == status_toggle;

  lde_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (snapshot),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hold <= '0;
    end else begin
      status_hold <= {tap_ack, running, done, fail};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_toggle <= 1'b0;
    end else if (snapshot) begin
      status_toggle <= !status_toggle;
    end
  end

endmodule
