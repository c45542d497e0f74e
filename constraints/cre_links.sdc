# link clocks
create_clock -name lnk5_clk -period 1000 [get_ports lnk5_clk]
create_clock -name lnk4_clk -period 2000 [get_ports lnk4_clk]
