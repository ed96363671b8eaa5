# Line records, east edge
budget_ports [at_mean_arrival clk] $budget(line) {line_ready} {line_valid line_data[*] line_last}
