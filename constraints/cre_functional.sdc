source constraints/cre_links.sdc

# engine clock
# the synchronized enables of the glitch-free mux are static within a mode, so one link clock passes
set_case_analysis 1 [get_pins $eng_select_pin]
# the other link clock is held off at the mux
set_case_analysis 0 [get_pins $eng_deselect_pin]
create_generated_clock -name eng_clk -source [get_ports $eng_master] -divide_by 1 [get_pins u_clk_mux.u_mux/Y]

# fabric clock
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# test pins, held in the functional modes; the layout's own set leaves them free
if {![info exists scan_free]} {
  # functional modes run without scan: the scan muxes pass the functional clocks
  set_case_analysis 0 [get_ports scan_mode]
  # functional modes run without scan: the flops load their functional data and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks lnk5_clk]
set_clock_uncertainty -setup 60 [get_clocks lnk4_clk]
set_clock_uncertainty -setup [expr {0.03 * $eng_period}] [get_clocks eng_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {lnk5_clk lnk4_clk eng_clk fab_clk}]

source constraints/cre_boundary.sdc
source /opt/signoff/sdc.tcl

# ingress
set engine [at_mean_arrival eng_clk]
set ingress_inputs [get_ports {cpl_valid cpl_sop cpl_eop cpl_hdr[*] cpl_data[*]}]
set_input_delay {*}$engine -max [expr {0.45 * $eng_period}] $ingress_inputs
set_input_delay {*}$engine -min 0 $ingress_inputs

# tag port
set tag_inputs [get_ports {req_valid req_stream[*] req_addr[*] req_len[*]}]
set tag_outputs [get_ports {req_ready req_tag[*]}]
set_input_delay {*}$engine -max [expr {0.40 * $eng_period}] $tag_inputs
set_input_delay {*}$engine -min 0 $tag_inputs
set_output_delay {*}$engine -max [expr {0.40 * $eng_period}] $tag_outputs
set_output_delay {*}$engine -min 0 $tag_outputs

# release
set release_inputs [get_ports rel_ready]
set release_outputs [get_ports {rel_valid rel_data[*] rel_tag[*] rel_stream[*] rel_sop rel_eop rel_last[*] rel_err}]
set_input_delay {*}$engine -max [expr {0.55 * $eng_period}] $release_inputs
set_input_delay {*}$engine -min 0 $release_inputs
set_output_delay {*}$engine -max [expr {0.55 * $eng_period}] $release_outputs
set_output_delay {*}$engine -min 0 $release_outputs

# scan pins, idle in these modes, against the engine clock
set_input_delay {*}$engine -max [expr {0.50 * $eng_period}] [get_ports scan_in[*]]
set_input_delay {*}$engine -min 0 [get_ports scan_in[*]]
set_output_delay {*}$engine -max [expr {0.50 * $eng_period}] [get_ports scan_out[*]]
set_output_delay {*}$engine -min 0 [get_ports scan_out[*]]

# ahb-lite, with its bus reset
set fabric [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

source constraints/cre_asynchronous.sdc

# engine and fabric crossings
set crossing_bound [expr {min($eng_period, 2500)}]
# configuration and counters cross by toggle handshakes whose data is held until the synchronized toggle arrives
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks eng_clk] -to [get_clocks fab_clk]
# eng_clk and fab_clk are asynchronous, so no hold check applies between them
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks fab_clk]
# configuration and counters cross by toggle handshakes whose data is held until the synchronized toggle arrives
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fab_clk] -to [get_clocks eng_clk]
# eng_clk and fab_clk are asynchronous, so no hold check applies between them
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks eng_clk]
