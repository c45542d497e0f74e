# gatesyn script for cre; tools.mk passes the inputs in the environment
set top $::env(CRE_TOP)
set netlist $::env(CRE_NETLIST)
set reports $::env(CRE_REPORTS)
file mkdir $reports [file dirname $netlist]

set_thread_count $::env(CRE_THREADS)

# libraries, slow corner first, srams last
read_liberty -dont_use $::env(CRE_DONT_USE) {*}$::env(CRE_LIBS)
read_lef {*}$::env(CRE_LEFS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep their names and polarity, so that sign-off can pair them with the rtl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set rtl_options {}
foreach parameter $::env(CRE_PARAMS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$::env(CRE_RTL)
link_design $top

# the root clock cells stay as instantiated
set_dont_touch [get_cells -quiet {u_clk_mux.* u_scan_mux_*.* u_gate_*.*}]

read_sdc -read_dir /opt/signoff $::env(CRE_SDC)

synthesize -stages $::env(CRE_STAGES)

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
