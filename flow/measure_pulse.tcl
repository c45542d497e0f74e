# eng_clk high and low phases after the multiplexer and the tree, in one mode at one corner, as figures; exits 1 on a
# layout or report it cannot read. The switch simulation judges the multiplexer's pulses, and the sign-off run the
# library pulse widths and the sram periods, so no limit is applied here.
set results $::env(RESULTS)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set mode $::env(MODE)
set corner $::env(CORNER)

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL input: $path is missing or empty"
    exit 1
  }
}

# layout, one corner's libraries, constraints with the tree built, parasitics
set def $results/$stage.def
set spef $results/$stage.spef
set sdc constraints/cre_$mode.sdc
foreach path [concat $def $spef $sdc $::env(MEASURE_LIBS)] {
  need_file $path
}
source flow/views.tcl
read_def $def
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
puts "layout $def, mode $mode, $corner corner, parasitics from $spef"

set clock [get_clocks -quiet eng_clk]
if {![llength $clock]} {
  puts "FAIL clocks: the constraints define no eng_clk"
  exit 1
}
set period [get_property $clock period]
set pessimism [expr {[sta::crpr_enabled] ? "removed ([sta::crpr_mode])" : "kept"}]
puts [format "eng_clk period %.1f ps, ideal phase %.1f ps, clock reconvergence pessimism %s" \
  $period [expr {$period / 2.0}] $pessimism]

# sinks: every register and sram clock pin that eng_clk reaches
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  if {"eng_clk" in [lmap item [get_property $pin clocks] { get_name $item }]} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  puts "FAIL clocks: no register clock pin is reached by eng_clk"
  exit 1
}

# phases of one pin from its rise and fall arrivals: {high low} for the late pair, the early pair, and
# late opening with early closing, which keeps the derate on the whole path
proc phases {pin period} {
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "FAIL clocks: no $property at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals $value
  }
  lassign $arrivals rise_late fall_late rise_early fall_early
  set high_late [expr {fmod(fmod($fall_late - $rise_late, $period) + $period, $period)}]
  set high_early [expr {fmod(fmod($fall_early - $rise_early, $period) + $period, $period)}]
  set high_bound [expr {$high_late - ($fall_late - $fall_early)}]
  set low_bound [expr {$period - $high_early - ($fall_late - $fall_early)}]
  return [list $high_late [expr {$period - $high_late}] $high_early [expr {$period - $high_early}] $high_bound $low_bound]
}

# worst phases over a set of pins: {high name low name high_bound low_bound low_pin}
proc worst_phases {pins period} {
  set worst [list 1e9 "" 1e9 "" 1e9 1e9 ""]
  foreach pin $pins {
    lassign [phases $pin $period] high_late low_late high_early low_early high_bound low_bound
    set high [expr {min($high_late, $high_early)}]
    set low [expr {min($low_late, $low_early)}]
    if {$high < [lindex $worst 0]} {
      lset worst 0 $high
      lset worst 1 [get_full_name $pin]
    }
    if {$low < [lindex $worst 2]} {
      lset worst 2 $low
      lset worst 3 [get_full_name $pin]
      lset worst 6 $pin
    }
    lset worst 4 [expr {min([lindex $worst 4], $high_bound)}]
    lset worst 5 [expr {min([lindex $worst 5], $low_bound)}]
  }
  return $worst
}

set registers {}
set macros {}
foreach pin $sinks {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}

proc figure {text} {
  puts "FIGURE $text"
}

# the multiplexer output, the scan multiplexer output, then the sinks
foreach {label pins} [list "after the link multiplexer" [get_pins u_clk_mux.u_mux/Y] \
    "after the scan multiplexer" [get_pins u_scan_mux_eng.u_mux/Y] \
    "at [llength $registers] register clock pins" $registers \
    "at [llength $macros] sram clock pins (typical sram views, estimate)" $macros] {
  if {![llength $pins]} {
    puts "FAIL clocks: no pins $label"
    exit 1
  }
  lassign [worst_phases $pins $period] high high_pin low low_pin high_bound low_bound pin
  figure [format "%s %s eng_clk high phase %.1f ps %s at %s" $mode $corner $high $label $high_pin]
  figure [format "%s %s eng_clk low phase %.1f ps %s at %s" $mode $corner $low $label $low_pin]
  puts [format "  rise %.1f / %.1f ps and fall %.1f / %.1f ps after their edges (late / early) at %s" \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [expr {[get_property $pin arrival_max_fall] - $period / 2.0}] [expr {[get_property $pin arrival_min_fall] - $period / 2.0}] \
    $low_pin]
  puts [format "  with the derate on the whole path: high %.1f ps, low %.1f ps" $high_bound $low_bound]
}

# the timer leaves out the pulse-width checks at the sinks of any clock that a path exception starts from (false
# paths and max delays alike), so the exceptions between clocks, which change no clock arrival, are taken off here
unset_path_exceptions -from [all_clocks] -to [all_clocks]

with_output_to_variable report {
  report_check_types -min_pulse_width -max_count 1000000 -digits 2 -no_line_splits
}
set sink_names [dict create]
foreach pin $registers {
  dict set sink_names [get_full_name $pin] 1
}
set checked [dict create]
set worst_slack 1e9
set worst_width 1e9
set unparsed {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+) \((high|low)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line \
      -> name sense required width slack]} {
    if {![dict exists $sink_names $name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || "eng_clk" ni [lmap item [get_property $pin clocks] { get_name $item }]} {
        continue
      }
    }
    dict set checked $name 1
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set slack_at "$name ($sense, $required ps required)"
    }
    if {$width < $worst_width} {
      set worst_width $width
      set width_at "$name ($sense)"
    }
  } elseif {![regexp {^\s*(Required\s+Actual|Pin\s+Width\s+Width\s+Slack|-+)?\s*$} $line]} {
    lappend unparsed $line
  }
}
if {[llength $unparsed]} {
  puts "FAIL pulse width: [llength $unparsed] report lines not read, such as [lrange $unparsed 0 2]"
  exit 1
}
set unchecked {}
foreach pin $registers {
  if {![dict exists $checked [get_full_name $pin]]} {
    lappend unchecked [get_full_name $pin]
  }
}
if {[llength $unchecked] || ![dict size $checked]} {
  puts "FAIL pulse width: [llength $unchecked] register clock pins without a pulse-width check, such as [lrange $unchecked 0 4]"
  exit 1
}
figure [format "%s %s pulse-width slack %.2f ps at %s over %d eng_clk clock pins with library widths" \
  $mode $corner $worst_slack $slack_at [dict size $checked]]
figure [format "%s %s shortest eng_clk phase of the pulse-width check %.2f ps at %s" \
  $mode $corner $worst_width $width_at]

# the sram views give a minimum period and no pulse width
with_output_to_variable report {
  report_check_types -min_period -max_count 1000 -digits 2 -no_line_splits
}
set periods 0
set worst_period 1e9
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> name clock_period minimum slack]} {
    if {[string match fakeram* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
      incr periods
      set worst_period [expr {min($worst_period, $slack)}]
    }
  } elseif {![regexp {^\s*(Min|Pin\s+Period\s+Period\s+Slack|-+)?\s*$} $line]} {
    puts "FAIL minimum period: report line not read: $line"
    exit 1
  }
}
if {$periods != [llength $macros]} {
  puts "FAIL minimum period: [llength $macros] sram clock pins, $periods checks read"
  exit 1
}
figure [format "%s %s sram minimum-period slack %.2f ps over %d of %d sram clock pins (typical sram views, estimate)" \
  $mode $corner $worst_period $periods [llength $macros]]
report_check_types -min_pulse_width -verbose -max_count 1 -digits 2
puts [format "PASS %s %s eng_clk phases measured at %d register and %d sram clock pins" $mode $corner [llength $registers] [llength $macros]]
exit 0
