# the placed design stops the flow on an unconstrained endpoint, an illegal macro or an open supply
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

# macros fixed inside the core, apart from each other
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
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# endpoints: the timer calls the first stages behind asynchronous pins unconstrained, but their set_max_delay times them
sta::with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set listed 0
foreach line [split $setup_report "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listed 1
    continue
  }
  if {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {![llength [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay max]]} {
      lappend faults "unconstrained endpoint $pin"
    }
  } else {
    set listed 0
  }
}

if {[llength $faults]} {
  utl::error FLW 921 "placement checks: [join [lrange $faults 0 19] {; }]"
}
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
puts "placement checks: supplies, [llength $macros] macros and every endpoint are in order"
