# port timing of one mode and corner, on the flat layout or through the timing model; the model side compares
set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set figures_file $::env(COMPARE_FIGURES)

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

# ports of each interface, timed against the clock at its own port
set engine_ports {
  cpl_valid cpl_sop cpl_hdr[72] cpl_data[0] cpl_data[511]
  req_valid req_stream[3] req_len[8] req_ready req_tag[0] req_tag[7]
  rel_ready rel_valid rel_sop rel_tag[7] rel_data[0] rel_data[511]
}
set fabric_ports {ahb_hresetn ahb_hsel ahb_haddr[2] ahb_hwdata[0] ahb_hrdata[0] ahb_hrdata[24]}
set scan_ports {scan_en scan_in[0] scan_in[7] scan_out[0] scan_out[7] cpl_valid req_valid rel_valid ahb_hsel ahb_hrdata[0]}
set clocks [dict get [dict create \
  full [list [list lnk5_clk 1000 $engine_ports] [list fab_clk 2500 $fabric_ports]] \
  half [list [list lnk4_clk 2000 $engine_ports] [list fab_clk 2500 $fabric_ports]] \
  shift [list [list scan_clk 10000 $scan_ports]]] $mode]

# the routed netlist with its parasitics and the mode's constraints
if {$side eq "flat"} {
  foreach lib $::env(COMPARE_LIBS) {
    need_file $lib
    read_liberty $lib
  }
  need_file $::env(COMPARE_NETLIST)
  read_verilog $::env(COMPARE_NETLIST)
  link_design cre
  set ::clock_tree_built 1
  need_file $::env(COMPARE_SDC)
  read_sdc $::env(COMPARE_SDC)
  need_file $::env(COMPARE_SPEF)
  read_spef $::env(COMPARE_SPEF)

  # the mean arrival at the registers, from which the port budgets count
  foreach clock [dict get {full {eng_clk fab_clk} half {eng_clk fab_clk} shift scan_clk} $mode] {
    puts [format "mean arrival of %s at the registers %.1f ps" $clock [mean_clock_arrival $clock]]
  }

  # the port delays count from a register's clock pin, whose path shares the trunk and the multiplexers with
  # the capture path; a launch outside the block shares none of it, so no reconvergence credit is taken
  set ::sta_crpr_enabled 0

# one instance of the model, with its clocks at their ports
} elseif {$side eq "model"} {
  set tolerance $::env(COMPARE_TOLERANCE)
  if {![string is double -strict $tolerance] || $tolerance < 0} {
    error "tolerance '$tolerance' is no number of ps"
  }
  need_file $::env(COMPARE_MODEL)
  read_liberty $::env(COMPARE_MODEL)
  set cell [get_lib_cells -quiet */cre]
  if {[llength $cell] != 1} {
    error "$::env(COMPARE_MODEL) holds no cell cre"
  }

  set widths {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {[dict exists $widths $base] ? [lindex [dict get $widths $base] 0] : 0}]
      dict set widths $base [list [expr {max($width, $bit + 1)}] [get_property $pin direction]]
    } elseif {![dict exists $widths $name]} {
      dict set widths $name [list 0 [get_property $pin direction]]
    }
  }
  set wrapper_file [file rootname $figures_file]_wrapper.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module compare_top([join [dict keys $widths] {, }]);"
  dict for {name entry} $widths {
    lassign $entry width direction
    puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $wrapper "  cre u_block([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design compare_top

  foreach entry $clocks {
    lassign $entry clock period ports
    create_clock -name $clock -period $period [get_ports $clock]
    foreach port $ports {
      set object [get_ports $port]
      if {[get_property $object direction] eq "input"} {
        set_input_delay 0 -clock $clock $object
      } else {
        set_output_delay 0 -clock $clock $object
      }
    }
  }
  set_propagated_clock [all_clocks]
  set_load 5 [all_outputs]

  # the model's delay arcs come without the block's derate and its checks with it, so the top derates the
  # instance's delays as it does its own cells
  set_timing_derate -cell_delay -early 0.95 [get_cells u_block]
  set_timing_derate -cell_delay -late 1.05 [get_cells u_block]
} else {
  error "no side named $side"
}

# without uncertainty an arc is the block's own figure
set_clock_uncertainty 0 [all_clocks]

# arcs that a path passes, as cell/input/output
proc path_arcs {path} {
  set arcs {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port]
        && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name [get_cells -of_objects $previous]] eq [get_full_name $cell]} {
        lappend arcs [get_property $cell ref_name]/[get_property $previous lib_pin_name]/[get_property $pin lib_pin_name]
      }
    }
    set previous $pin
  }
  lsort -unique $arcs
}

# setup and hold of an input as the time before and after the edge at the clock port, clock-to-output of an
# output as the arrival after it; the arrival at an input port, the flat side's port delay, is taken off
set figures {}
foreach entry $clocks {
  lassign $entry clock period ports
  foreach port $ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set checks {setup from max hold from min}
    } else {
      set checks {late to max early to min}
    }
    foreach {kind direction delay} $checks {
      set path [lindex [find_timing_paths -$direction [get_ports $port] -path_delay $delay] 0]
      if {$path eq ""} {
        lappend figures [list $clock $port $kind none {}]
        continue
      }
      set points [get_property $path points]
      set start [get_property [lindex $points 0] arrival]
      switch $kind {
        setup { set value [expr {$period - [get_property $path slack] - $start}] }
        hold { set value [expr {$start - [get_property $path slack]}] }
        default { set value [get_property [lindex $points end] arrival] }
      }
      lappend figures [list $clock $port $kind [format %.1f $value] [path_arcs $path]]
    }
  }
}

set channel [open $figures_file w]
foreach figure $figures {
  puts $channel $figure
}
close $channel
puts "[llength $figures] figures of the $side side in $figures_file"
if {$side eq "flat"} {
  exit
}

# the flat layout is the reference
need_file $::env(COMPARE_FLAT_FIGURES)
set channel [open $::env(COMPARE_FLAT_FIGURES)]
set flat {}
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 5} {
    error "unread line in $::env(COMPARE_FLAT_FIGURES): $line"
  }
  lassign $line clock port kind value cells
  dict set flat [list $clock $port $kind] [list $value $cells]
}
close $channel

set library [file rootname [file tail $::env(COMPARE_MODEL)]]
set failures 0
set row "%-9s %-14s %-6s %8s %8s %7s  %s"
puts [format $row clock port arc model flat diff note]
foreach figure $figures {
  lassign $figure clock port kind value cells
  set key [list $clock $port $kind]
  if {![dict exists $flat $key]} {
    error "$key has no flat figure"
  }
  lassign [dict get $flat $key] flat_value flat_arcs
  if {$value eq "none" || $flat_value eq "none"} {
    puts [format $row $clock $port $kind $value $flat_value - "FAIL, no path"]
    incr failures
    continue
  }

  set diff [expr {$value - $flat_value}]
  set notes {}
  if {[lsearch -glob $flat_arcs fakeram*] >= 0} {
    lappend notes "estimate, through an sram"
  }
  if {abs($diff) > $tolerance} {
    set notes [linsert $notes 0 FAIL]
    incr failures
  }
  puts [format $row $clock $port $kind $value $flat_value [format %+.1f $diff] [join $notes {, }]]
}
if {$failures} {
  puts "FAIL $library: $failures of [llength $figures] figures differ from the flat layout by more than $tolerance ps"
  exit 1
}
puts "PASS $library: [llength $figures] figures within $tolerance ps of the flat layout"
