# every switching input gets a buffer at its pin; placement skips those under case analysis (scan_mode, scan_en)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$term getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  # plain names, since brackets inside a name do not survive the parasitics and power readers
  set plain [string map {[ _ ] _} [$term getName]]
  insert_buffer -net [$term getName] -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y] \
    -buffer_name input_$plain -net_name ${plain}_buffered
  puts "port buffers: [$term getName]"
}
