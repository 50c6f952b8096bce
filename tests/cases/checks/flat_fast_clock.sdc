# Core clock of 4 ns, which no path of the chip can meet
create_clock -name core_clk -period 4.0 [get_ports core_clk]
