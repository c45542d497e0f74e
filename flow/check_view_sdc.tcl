# a mode's flat constraints read back on the hand-off netlist and parasitics at one corner, away from the repository
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design cre
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "clocks: $clocks"
if {![llength $clocks]} {
  puts "FAIL [file tail $::env(VIEW_SDC)]: no clock defined"
  exit 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
