# eng_clk insertion delay and skew over every sink in one functional mode; exits 1 on a miss or on a layout it cannot read
source flow/measure_load.tcl

# sinks: every register and sram clock pin that eng_clk reaches
set sinks {}
set unclocked {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
  } elseif {"eng_clk" in $clocks} {
    lappend sinks $pin
  }
}
if {[llength $unclocked]} {
  puts "FAIL clocks: [llength $unclocked] register clock pins reached by no clock, such as [lrange $unclocked 0 4]"
  exit 1
}
if {![llength $sinks]} {
  puts "FAIL clocks: no register clock pin is reached by eng_clk"
  exit 1
}

# arrival of the rising edge at each sink, late and early derates applied; a sink's arrival counts from the
# generated clock's source pin, so the link clock's arrival there is added to reach the west clock pin
set source [get_property [get_clocks eng_clk] sources]
set source_late [get_property $source arrival_max_rise]
set source_early [get_property $source arrival_min_rise]
set late {}
set early {}
set macros 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set latest [get_property $pin arrival_max_rise]
  set earliest [get_property $pin arrival_min_rise]
  if {![string is double -strict $latest] || ![string is double -strict $earliest] || abs($latest) > 1e6 || abs($earliest) > 1e6} {
    puts "FAIL clocks: no clock arrival at $name"
    exit 1
  }
  lappend late [list $name [expr {$source_late + $latest}]]
  lappend early [list $name [expr {$source_early + $earliest}]]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macros
  }
}
set late [lsort -real -decreasing -index 1 $late]
set early [lsort -real -increasing -index 1 $early]
set insertion [lindex $late 0 1]
set spread_late [expr {$insertion - [lindex $late end 1]}]
set skew [expr {$insertion - [lindex $early 0 1]}]

# the same extremes as the timer's own latency report, or the arrivals are not what they seem
with_output_to_variable report { report_clock_latency -clocks eng_clk -include_internal_latency -digits 1 }
puts $report
if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $report -> report_early report_late]
    || abs($report_late - $insertion) > 0.1 || abs($report_early - [lindex $early 0 1]) > 0.1} {
  puts [format "FAIL clocks: sink arrivals from %.1f to %.1f ps, the latency report gives %s to %s ps" \
    [lindex $early 0 1] $insertion [expr {[info exists report_early] ? $report_early : "none"}] \
    [expr {[info exists report_late] ? $report_late : "none"}]]
  exit 1
}
puts "latest sinks"
foreach item [lrange $late 0 4] {
  puts [format "  %7.1f ps  %s" [lindex $item 1] [lindex $item 0]]
}
puts "earliest sinks"
foreach item [lrange $early 0 4] {
  puts [format "  %7.1f ps  %s" [lindex $item 1] [lindex $item 0]]
}

set insertion_limit [expr {[info exists ::env(INSERTION_PS)] ? $::env(INSERTION_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_PS)] ? $::env(SKEW_PS) : 80.0}]
set failed 0
foreach {figure value limit text} [list \
    insertion $insertion $insertion_limit "latest eng_clk arrival at [lindex $late 0 0]" \
    skew $skew $skew_limit "latest late arrival less earliest early arrival, [format %.1f $spread_late] ps between late arrivals alone"] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %s %s %.1f ps over %d sinks (%d sram), limit %.0f ps: %s" \
    $verdict $mode $figure $value [llength $sinks] $macros $limit $text]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
exit [expr {$failed > 0}]
