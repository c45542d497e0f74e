# one strong buffer at each clock pin: the link clocks' trunk from the west edge to the glitch-free mux at the core
# centre, and the fabric and scan clocks from the south edge to their scan muxes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]

set trunk_cells {}
set trunk_nets {}
foreach port {lnk5_clk lnk4_clk fab_clk scan_clk} {
  set term [$block findBTerm $port]
  set port_net [$term getNet]
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set trunk_net [odb::dbNet_create $block ${port}_trunk]
  $trunk_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
  }

  set buffer [odb::dbInst_create $block $trunk_master ${port}_trunk_buf]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $trunk_net
  if {$port in {lnk5_clk lnk4_clk}} {
    $buffer setLocation [expr {[$core xMin] + $dbu}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  } else {
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {[$core yMin] + $dbu}]
  }
  $buffer setPlacementStatus PLACED
  lappend trunk_cells [$buffer getName]
  lappend trunk_nets $port $trunk_net
}
global_connect

# root gates in the low threshold of the tree
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match "u_gate_*" [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# leaf gates in the size of the root gates
set leaf_master [$db findMaster ICGx4_ASAP7_75t_SL]
set leaf_gates 0
foreach inst [$block getInsts] {
  if {[string match "*.u_gate.u_icg" [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]]} {
    $inst swapMaster $leaf_master
    incr leaf_gates
  }
}

puts "clock trunk: $leaf_gates leaf gates"

# the tree builder and the repairs keep the trunk as built, wires included
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lmap {port net} $trunk_nets { $net getName }]]
puts "clock trunk: [llength $trunk_cells] buffers at the clock pins"
