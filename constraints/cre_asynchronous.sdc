# asynchronous pins
set async_bound 1000

# rate_sel is sampled by a two-stage synchronizer in the lnk5_clk domain of the clock mux
set_max_delay -ignore_clock_latency $async_bound -from [get_ports rate_sel]
# rate_sel has no clock, so no hold check applies
set_false_path -hold -from [get_ports rate_sel]

# eng_rst_n enters the engine through its reset synchronizer
set_max_delay -ignore_clock_latency $async_bound -from [get_ports eng_rst_n]
# eng_rst_n has no clock, so no hold check applies
set_false_path -hold -from [get_ports eng_rst_n]

# pause_req enters the engine through a two-stage synchronizer
set_max_delay -ignore_clock_latency $async_bound -from [get_ports pause_req]
# pause_req has no clock, so no hold check applies
set_false_path -hold -from [get_ports pause_req]

# pause_ack is a register that the link controller synchronizes itself
set_max_delay -ignore_clock_latency $async_bound -to [get_ports pause_ack]
# pause_ack is read asynchronously, so no hold check applies
set_false_path -hold -to [get_ports pause_ack]

# link clock crossings
# the clock mux passes its grant to the lnk4 side through a two-stage synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_clocks lnk5_clk] -to [get_clocks lnk4_clk]
# the link clocks are asynchronous, so no hold check applies between them
set_false_path -hold -from [get_clocks lnk5_clk] -to [get_clocks lnk4_clk]
# the clock mux returns the lnk4 enable to the lnk5 side through a two-stage synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_clocks lnk4_clk] -to [get_clocks lnk5_clk]
# the link clocks are asynchronous, so no hold check applies between them
set_false_path -hold -from [get_clocks lnk4_clk] -to [get_clocks lnk5_clk]
