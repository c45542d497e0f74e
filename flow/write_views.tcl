# one hand-off view of the routed block per session: the abstract, a mode's constraints or a timing model
set view $::env(VIEW)
set output $::env(VIEW_OUTPUT)
file delete -force $output

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "view input $path is missing or empty"
  }
}

# libraries of the corners that the view is written for
set corners $::env(VIEW_CORNERS)
if {[llength $corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
      need_file $lib
      read_liberty -corner $corner $lib
    }
  }
}

need_file $::env(VIEW_ODB)
read_db $::env(VIEW_ODB)

# abstract, and the port list that the other views are checked against
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  set ports [open $::env(VIEW_PORTS) w]
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    puts $ports "$port [get_property [get_ports $port] direction]"
  }
  close $ports

  # pin map: side, layer and span of each interface, the place of each clock and asynchronous pin, and the
  # supply straps
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set interfaces {
    link {lnk5_clk lnk4_clk rate_sel eng_rst_n pause_req pause_ack}
    ingress {cpl_*}
    tag {req_*}
    release {rel_*}
    ahb {fab_clk ahb_*}
    scan {scan_*}
  }
  set single {lnk5_clk lnk4_clk rate_sel eng_rst_n pause_req pause_ack fab_clk scan_clk}
  set map [open $::env(VIEW_PINS) w]
  set found {}
  set edges {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    set boxes [concat {*}[lmap pin [$term getBPins] { $pin getBoxes }]]
    if {![llength $boxes]} {
      error "port $name has no pin shape"
    }
    if {[$term getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        dict lappend found supply:$name [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    # width along the edge and depth into the die
    set width [expr {([$box yMax] - [$box yMin]) / $dbu}]
    set depth [expr {([$box xMax] - [$box xMin]) / $dbu}]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set place [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set place [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set place [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      lassign [list $depth $width] width depth
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set place [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      lassign [list $depth $width] width depth
    } else {
      error "pin $name lies on no edge of the die"
    }
    set interface ""
    foreach {group patterns} $interfaces {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set interface $group
        }
      }
    }
    if {$interface eq ""} {
      error "port $name belongs to no interface"
    }
    dict lappend found $interface [list $edge $layer $place [format "%.3f x %.3f" $width $depth]]
    if {$name in $single} {
      puts $map [format "pin %s %s %s at %.3f um" $name $edge $layer $place]
    }
  }
  foreach {interface patterns} $interfaces {
    set pins [dict get $found $interface]
    set places [lmap pin $pins { lindex $pin 2 }]
    set low [tcl::mathfunc::min {*}$places]
    set high [tcl::mathfunc::max {*}$places]
    puts $map [format "interface %s: %d pins, edge %s, layer %s, from %.3f to %.3f um, shape %s um" \
      $interface [llength $pins] [join [lsort -unique [lmap pin $pins { lindex $pin 0 }]] /] \
      [join [lsort -unique [lmap pin $pins { lindex $pin 1 }]] /] $low $high \
      [join [lsort -unique [lmap pin $pins { lindex $pin 3 }]] /]]
    foreach pin $pins {
      dict lappend edges [lindex $pin 0] [lindex $pin 2]
    }
  }
  foreach edge {west north east south} {
    set places [lsort -real [dict get $edges $edge]]
    set steps [lmap low [lrange $places 0 end-1] high [lrange $places 1 end] { expr {$high - $low} }]
    puts $map [format "edge %s: %d pins, pitch %.3f to %.3f um" $edge [llength $places] \
      [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps]]
  }
  foreach key [lsort [lsearch -all -inline [dict keys $found] supply:*]] {
    set straps [lsort -real -index 1 [dict get $found $key]]
    set lefts [lmap strap $straps { lindex $strap 1 }]
    set pitch [expr {[llength $straps] > 1 ? ([lindex $lefts end] - [lindex $lefts 0]) / ([llength $straps] - 1) : 0}]
    lassign [lindex $straps 0] layer x0 x1 y0 y1
    puts $map [format "supply %s: %d straps on %s, %.3f um wide, first at x %.3f um, pitch %.3f um, y %.3f to %.3f um" \
      [string range $key 7 end] [llength $straps] [join [lsort -unique [lmap strap $straps { lindex $strap 0 }]] /] \
      [expr {$x1 - $x0}] [expr {($x0 + $x1) / 2}] $pitch $y0 $y1]
  }
  puts $map [format "die %.3f by %.3f um" [expr {([$die xMax] - [$die xMin]) / $dbu}] [expr {([$die yMax] - [$die yMin]) / $dbu}]]
  close $map
  exit
}

# the constraints see the tree as built, so clocks are propagated and the port budgets count from the mean
# arrival at the registers
set ::clock_tree_built 1
need_file $::env(VIEW_SDC)
read_sdc $::env(VIEW_SDC)
need_file $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# timer settings of the tool that writes the views
if {[info exists ::env(VIEW_TIMING)]} {
  need_file $::env(VIEW_TIMING)
  source $::env(VIEW_TIMING)
}

if {$view eq "sdc"} {
  write_sdc -digits 3 $output
} elseif {$view eq "lib"} {
  report_clock_latency -include_internal_latency -digits 1
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [current_design] $output
} else {
  error "no view named $view"
}
