source constraints/cre_links.sdc

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test pins
# shift mode: the scan muxes give scan_clk to both trees, and scan_en stays free so that shift and capture are both timed
set_case_analysis 1 [get_ports scan_mode]

# uncertainty, at the shift mode's figure for every clock
set_clock_uncertainty -setup 300 [get_clocks {lnk5_clk lnk4_clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {lnk5_clk lnk4_clk scan_clk}]

source constraints/cre_boundary.sdc
source /opt/signoff/sdc.tcl

# every synchronous port against the scan clock
set scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports {cpl_* req_valid req_stream[*] req_addr[*] req_len[*] rel_ready ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_en scan_in[*]}]
set scan_outputs [get_ports {req_ready req_tag[*] rel_valid rel_data[*] rel_tag[*] rel_stream[*] rel_sop rel_eop rel_last[*] rel_err ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]
set_input_delay {*}$scan -max 5000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 5000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

source constraints/cre_asynchronous.sdc
