# Line records, east edge
budget_ports [port_reference clk] $budget(line) {line_ready} {line_valid line_data[*] line_last}
