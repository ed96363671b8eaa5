// AXI4-Lite slave in the aclk domain.
// Beats are held here and passed to the core one transaction at a time, as a
// toggled request flag with the address, data and strobes held beside it, and
// the transaction is complete when the core's acknowledge flag matches. Those
// carriers are cleared by the core reset and never by aresetn, so aresetn alone
// cannot change a request that the core may be taking. Beats held across a core
// reset get their OKAY response without reaching the core.

module lde_axil (
  input  logic        aclk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        axil_irq,

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] core_read_data,
  input  logic        core_irq
);

  // both resets released
  logic axi_up;
  logic core_up;
  logic ready_base;

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_up <= 1'b0;
    end else begin
      axi_up <= 1'b1;
    end
  end

  always_ff @(posedge aclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  assign ready_base = axi_up && core_up;

  // held beats
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:2] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [11:2] ar_addr;
  logic        read_older;
  logic        aw_lost;
  logic        w_lost;
  logic        ar_lost;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;

  assign axil_awready = ready_base && !aw_held;
  assign axil_wready  = ready_base && !w_held;
  assign axil_arready = ready_base && !ar_held;
  assign aw_take      = axil_awvalid && axil_awready;
  assign w_take       = axil_wvalid && axil_wready;
  assign ar_take      = axil_arvalid && axil_arready;

  lde_clock_gate u_aw_gate (
    .clk       (aclk),
    .enable    (aw_take),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_addr <= '0;
    end else begin
      aw_addr <= axil_awaddr[11:2];
    end
  end

  lde_clock_gate u_w_gate (
    .clk       (aclk),
    .enable    (w_take),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      w_data <= '0;
      w_strb <= '0;
    end else begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
  end

  lde_clock_gate u_ar_gate (
    .clk       (aclk),
    .enable    (ar_take),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ar_addr <= '0;
    end else begin
      ar_addr <= axil_araddr[11:2];
    end
  end

  // pass one transaction at a time; a write goes first on a tie
  logic busy;
  logic busy_write;
  logic complete;
  logic issue_read;
  logic issue_write;
  logic chosen_lost;
  logic free;
  logic issue;
  logic drop;

  assign complete    = busy && request_toggle == ack_toggle;
  assign issue_read  = ar_held && (read_older || !(aw_held || w_held));
  assign issue_write = !issue_read && aw_held && w_held;
  assign chosen_lost = issue_read ? ar_lost : (aw_lost || w_lost);
  assign free        = axi_up && !busy && !axil_bvalid && !axil_rvalid && request_toggle == ack_toggle
                    && (issue_read || issue_write);
  assign issue       = free && core_up && !chosen_lost;
  assign drop        = free && chosen_lost;

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_held    <= 1'b0;
      w_held     <= 1'b0;
      ar_held    <= 1'b0;
      read_older <= 1'b0;
      aw_lost    <= 1'b0;
      w_lost     <= 1'b0;
      ar_lost    <= 1'b0;
      busy       <= 1'b0;
      busy_write <= 1'b0;
    end else begin
      aw_held <= (aw_held && !((issue || drop) && issue_write)) || aw_take;
      w_held  <= (w_held && !((issue || drop) && issue_write)) || w_take;
      ar_held <= (ar_held && !((issue || drop) && issue_read)) || ar_take;
      aw_lost <= aw_held && !((issue || drop) && issue_write) && (aw_lost || !core_up);
      w_lost  <= w_held && !((issue || drop) && issue_write) && (w_lost || !core_up);
      ar_lost <= ar_held && !((issue || drop) && issue_read) && (ar_lost || !core_up);
      if ((issue || drop) && issue_write) begin
        read_older <= ar_held || ar_take;
      end else if (ar_take) begin
        read_older <= !(aw_held || w_held || aw_take || w_take);
      end
      if (issue) begin
        busy       <= 1'b1;
        busy_write <= issue_write;
      end else if (complete) begin
        busy <= 1'b0;
      end
    end
  end

  // carriers into the core, cleared by the core reset
  logic carrier_clk;

  lde_clock_gate u_carrier_gate (
    .clk       (aclk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
      request_write  <= 1'b0;
      request_addr   <= '0;
      request_wdata  <= '0;
      request_wstrb  <= '0;
    end else begin
      request_toggle <= !request_toggle;
      request_write  <= issue_write;
      request_addr   <= issue_write ? aw_addr : ar_addr;
      request_wdata  <= w_data;
      request_wstrb  <= w_strb;
    end
  end

  // responses
  logic read_clk;

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      if ((complete && busy_write) || (drop && issue_write)) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
      if ((complete && !busy_write) || (drop && issue_read)) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  lde_clock_gate u_read_gate (
    .clk       (aclk),
    .enable    ((complete && !busy_write) || (drop && issue_read)),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axil_rdata <= '0;
    end else begin
      axil_rdata <= drop ? 32'h0000_0000 : core_read_data;
    end
  end

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axil_irq <= 1'b0;
    end else begin
      axil_irq <= core_irq;
    end
  end

endmodule
