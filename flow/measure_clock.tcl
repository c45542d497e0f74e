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

# arrival of the rising edge at each sink, late and early derates applied; the timer traces a generated
# clock from its master's port through the trunk and the multiplexer, so the arrival at a sink already
# counts from the west clock pin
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
  lappend late [list $name $latest]
  lappend early [list $name $earliest]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macros
  }
}
set late [lsort -real -decreasing -index 1 $late]
set early [lsort -real -increasing -index 1 $early]
set insertion [lindex $late 0 1]
set spread_late [expr {$insertion - [lindex $late end 1]}]
set skew [expr {$insertion - [lindex $early 0 1]}]

# the same extremes as the network latencies of the timer's own latency report; its total adds the
# generated clock's source latency once more, since the sink arrivals already hold it, so it is not used
with_output_to_variable report { report_clock_latency -clocks eng_clk -include_internal_latency -digits 1 }
puts $report
set network {}
if {[regexp {rise -> rise(.*?)\n\s*-+\n} $report -> rise_section]} {
  set network [regexp -all -inline {(-?[\d.]+)\s+network latency} $rise_section]
}
if {[llength $network] != 4
    || abs([lindex $network 3] - $insertion) > 0.1 || abs([lindex $network 1] - [lindex $early 0 1]) > 0.1} {
  puts [format "FAIL clocks: sink arrivals from %.1f to %.1f ps, the latency report's network latencies are %s" \
    [lindex $early 0 1] $insertion [expr {[llength $network] ? [lmap {all value} $network { set value }] : "missing"}]]
  exit 1
}

# the timed clock path of the latest sink starts at the master's port and ends at the same arrival
if {![info exists ::eng_master]} {
  puts "FAIL clocks: the constraints name no master clock for eng_clk"
  exit 1
}
set checked ""
foreach item [lrange $late 0 19] {
  lassign $item name arrival
  set path_file $::env(MEASURE_BUILD)/clock_path_$mode.txt
  report_checks -from [get_pins $name] -path_delay max -format full_clock_expanded -digits 1 > $path_file
  set channel [open $path_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set port_line [lsearch -regexp $lines "^\\s+\\S+\\s+\\S+\\s+\\^ $::eng_master \\(in\\)"]
  set sink_line [lsearch -regexp $lines "^\\s+\\S+\\s+(\\S+)\\s+\\^ [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $name] "]
  if {$port_line < 0 || $sink_line < 0 || $port_line > $sink_line} {
    continue
  }
  set path_time [lindex [regexp -inline {^\s+\S+\s+(\S+)} [lindex $lines $sink_line]] 1]
  if {![string is double -strict $path_time] || abs($path_time - $arrival) > 0.1} {
    puts "FAIL clocks: the timed clock path reaches $name at $path_time ps, the sink arrival is [format %.1f $arrival] ps"
    exit 1
  }
  set checked [format "%s at %.1f ps on the path from %s" $name $path_time $::eng_master]
  break
}
if {$checked eq ""} {
  puts "FAIL clocks: no timed path from the 20 latest sinks shows its clock path from $::eng_master"
  exit 1
}
puts "clock path checked: $checked"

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
