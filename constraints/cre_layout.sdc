# layout: full rate and scan together, so that the clock tree and the repairs see the shift and capture paths too
set eng_master lnk5_clk
set eng_period 1000
set eng_select_pin u_clk_mux.u_mux/A2
set eng_deselect_pin u_clk_mux.u_mux/B2
set scan_free 1

source constraints/cre_functional.sdc

# scan clock, on both trees behind the scan muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# each scan mux passes either scan_clk or its functional clock, never both at once
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {lnk5_clk lnk4_clk eng_clk fab_clk}]

# scan enable, against the scan clock as in shift
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 5000 [get_ports scan_en]
set_input_delay {*}$scan -min 0 [get_ports scan_en]

# scan ports also against the scan clock, as in shift
set_input_delay {*}$scan -max 5000 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 5000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 -add_delay [get_ports {scan_out[*]}]
