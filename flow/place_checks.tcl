# scan chains by location, port buffers, then the checks that stop the flow on an unconstrained endpoint, an illegal macro or an open supply
source flow/scan_stitch.tcl
source flow/port_buffers.tcl
source flow/port_keep.tcl

set block [ord::get_db_block]
set faults {}

# supplies of every cell, the port buffers of placement included
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend faults "$open supply pins on no net"
}

# macros fixed inside the core, upright or mirrored, apart from each other
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro [$inst getName] is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# endpoints of the flow's mode; place-timing checks the others
source flow/endpoints.tcl
foreach pin [unconstrained_endpoints] {
  lappend faults "unconstrained endpoint $pin"
}

if {[llength $faults]} {
  utl::error FLW 921 "placement checks: [join [lrange $faults 0 19] {; }]"
}
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
puts "placement checks: supplies, [llength $macros] macros and every endpoint are in order"
