# Pixel input, west edge
budget_ports [port_reference clk] $budget(pix) {pix_valid pix_data[*] pix_sof pix_eol} {pix_ready}
