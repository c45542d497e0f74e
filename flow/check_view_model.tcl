# a timing model of the block against its ports, its arcs, and a release output's clock-to-output through it
set model $::env(VIEW_MODEL)
set mode $::env(VIEW_MODE)
set work $::env(VIEW_WORK)
set failures {}

proc stop_on_failures {library failures} {
  foreach failure $failures {
    puts "FAIL $library: $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
}

# engine clock source and period of each mode
set engine [dict get {full {lnk5_clk 1000} half {lnk4_clk 2000} shift {scan_clk 10000}} $mode]
lassign $engine clock period

read_liberty $model
set cell [get_lib_cells -quiet */cre]
if {[llength $cell] != 1} {
  error "$model holds no cell cre"
}
set library [get_name [lindex [get_libs *] 0]]

# signal ports of the routed block, one per line with its direction; the supplies are no pins of the model
set channel [open $::env(VIEW_PORTS)]
set ports {}
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name direction
  if {$direction ni {power ground}} {
    dict set ports $name $direction
  }
}
close $channel

# every port has a pin of the same direction, and every pin is a port or a bus of them
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[dict exists $ports $name]} {
    set pin_direction($name) [get_property $pin direction]
  } elseif {[lsearch -glob [dict keys $ports] "$name\\\[*"] < 0} {
    lappend failures "pin $name is no port of the block"
  }
}
dict for {name direction} $ports {
  if {![info exists pin_direction($name)]} {
    lappend failures "port $name has no pin"
  } elseif {$pin_direction($name) ne $direction} {
    lappend failures "port $name is $direction, its pin $pin_direction($name)"
  }
}

# arcs by kind
set setup {}
set hold {}
set clock_to_output {}
set tree {}
foreach arc_set [$cell timing_arc_sets] {
  # a clock tree path has no from pin
  set to [get_name [$arc_set to]]
  set from [expr {[$arc_set from] eq "NULL" ? $to : [get_name [$arc_set from]]}]
  switch -glob -- [$arc_set role] {
    setup { dict lappend setup $to $from }
    hold { dict lappend hold $to $from }
    "Reg Clk to Q" { dict lappend clock_to_output $to $from }
    "*clock tree path" { dict lappend tree $to [$arc_set role] }
  }
}
puts [format "%s: %d pins with setup, %d with hold, %d outputs with clock-to-output arcs, clock tree paths on %s" \
  $library [dict size $setup] [dict size $hold] [dict size $clock_to_output] [lsort [dict keys $tree]]]

# the engine clock carries its insertion delay
if {![dict exists $tree $clock] || [llength [dict get $tree $clock]] < 2} {
  lappend failures "$clock has no min and max clock tree path"
}

# engine outputs, and scan outputs in shift, are launched by the engine clock
set launched [list req_ready req_tag* rel_*]
if {$mode eq "shift"} {
  lappend launched scan_out*
}
foreach pattern $launched {
  foreach name [lsearch -all -inline -glob [dict keys $ports] $pattern] {
    if {[dict get $ports $name] ne "output"} continue
    if {![dict exists $clock_to_output $name] || $clock ni [dict get $clock_to_output $name]} {
      lappend failures "output $name has no clock-to-output arc from $clock"
    }
  }
}

# a synchronous input has both checks against the same clocks; the asynchronous inputs are bounded for setup alone
set asynchronous {rate_sel eng_rst_n pause_req}
foreach name [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set setup_clocks [expr {[dict exists $setup $name] ? [lsort -unique [dict get $setup $name]] : {}}]
  set hold_clocks [expr {[dict exists $hold $name] ? [lsort -unique [dict get $hold $name]] : {}}]
  if {$name in $asynchronous} {
    if {[llength $hold_clocks]} {
      lappend failures "asynchronous input $name has hold against $hold_clocks"
    }
  } elseif {$setup_clocks ne $hold_clocks || ![llength $setup_clocks]} {
    lappend failures "input $name has setup against {$setup_clocks} but hold against {$hold_clocks}"
  }
}
if {![dict size $setup] || ![dict size $clock_to_output]} {
  lappend failures "the model has no setup or no clock-to-output arcs"
}

stop_on_failures $library $failures

# one instance of the model in a wrapper, timed from the engine clock pin to rel_valid
set widths {}
dict for {name direction} $ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict set widths $base [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
    dict set directions $base $direction
  } else {
    dict set widths $name 0
    dict set directions $name $direction
  }
}
set wrapper_file $work/[file rootname [file tail $model]]_wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module views_top([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  puts $wrapper "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $wrapper "  cre u_block([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design views_top

create_clock -name $clock -period $period [get_ports $clock]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set_output_delay 0 -clock $clock [get_ports rel_valid]

# the model's delay arcs come without the block's derate, so the top derates the instance's delays as its own
set_timing_derate -cell_delay -early 0.95 [get_cells u_block]
set_timing_derate -cell_delay -late 1.05 [get_cells u_block]
report_clock_latency -include_internal_latency -digits 1

set arrival {}
foreach {side delay} {late max early min} {
  set path [find_timing_paths -to [get_ports rel_valid] -path_delay $delay]
  if {![llength $path]} {
    lappend failures "no $side path from $clock to rel_valid"
    continue
  }
  dict set arrival $side [get_property [lindex [get_property $path points] end] arrival]
}
if {[dict size $arrival] == 2} {
  set late [dict get $arrival late]
  set early [dict get $arrival early]
  puts [format "clock-to-output %s to rel_valid, 5 fF: late %.1f ps, early %.1f ps" $clock $late $early]
  if {!($early > 0 && $early <= $late && $late < $period)} {
    lappend failures [format "clock-to-output of rel_valid implausible: early %.1f, late %.1f, period %d ps" $early $late $period]
  }
  set figures [open $work/$library.figures w]
  puts $figures "$late $early"
  close $figures

  # the fast model must be faster than the slow one on both sides
  if {[info exists ::env(VIEW_SLOW_FIGURES)]} {
    set channel [open $::env(VIEW_SLOW_FIGURES)]
    lassign [read $channel] slow_late slow_early
    close $channel
    if {![string is double -strict $slow_late] || ![string is double -strict $slow_early]} {
      error "no slow clock-to-output figures in $::env(VIEW_SLOW_FIGURES)"
    }
    puts [format "slow model: late %.1f ps, early %.1f ps" $slow_late $slow_early]
    if {!($late < $slow_late && $early < $slow_early)} {
      lappend failures [format "fast clock-to-output (%.1f, %.1f ps) is not below the slow one (%.1f, %.1f ps)" \
        $late $early $slow_late $slow_early]
    }
  }
}

stop_on_failures $library $failures
puts "PASS $library: [dict size $ports] ports, arcs and clock-to-output as expected"
