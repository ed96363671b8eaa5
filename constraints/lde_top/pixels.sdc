# Pixel input, west edge
budget_ports [at_mean_arrival clk] $budget(pix) {pix_valid pix_data[*] pix_sof pix_eol} {pix_ready}
