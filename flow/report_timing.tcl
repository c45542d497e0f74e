# placed timing of one mode at the slow corner: worst and total slack per clock, and the worst paths
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# every endpoint of the mode is timed
source flow/endpoints.tcl
set unconstrained [unconstrained_endpoints]
if {[llength $unconstrained]} {
  utl::error FLW 931 "mode $::env(TIMING_MODE): [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 19]"
}

puts "mode $::env(TIMING_MODE), slow corner, placement parasitics"
foreach group [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst]} {
    puts [format "clock %-9s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $group \
      [get_property [lindex $worst 0] slack] $total [llength $paths]]
  }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
foreach group [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  report_checks -path_delay max -path_group $group -group_path_count 1 -fields {fanout cap slew} -digits 1
}
