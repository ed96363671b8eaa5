# AXI4-Lite, north edge
budget_ports [port_reference aclk] $budget(axil) \
  {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready} \
  {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid axil_irq}
