set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc constraints/cre_switch.sdc

proc fail {text} {
  puts "FAIL clk-mux $::corner: $text"
  exit 1
}

# netlist, one corner's libraries, constraints, parasitics
foreach path [concat $netlist $spef $sdc $::env(MEASURE_LIBS)] {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL input: $path is missing or empty"
    exit 1
  }
}
source flow/views.tcl
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design cre} message]} {
  puts "FAIL input: netlist $netlist not read: $message"
  exit 1
}
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL input: $sdc not read: $message"
  exit 1
}
if {[catch {read_spef $spef} message]} {
  puts "FAIL input: $spef not read: $message"
  exit 1
}
puts "netlist $netlist, $corner corner, parasitics from $spef"

set mux u_clk_mux.u_mux
foreach name {A1 A2 B1 B2 Y} {
  if {![llength [get_pins -quiet $mux/$name]]} {
    fail "no pin $mux/$name in the netlist"
  }
}

# parasitics on every net of the and-or and of both enable flops
set mux_pins [dict create]
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells {u_clk_mux.u_mux u_clk_mux.u_en5 u_clk_mux.u_en4}]]] {
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    dict set mux_pins [get_full_name $pin] [get_full_name $net]
  }
}
sta::redirect_string_begin
set status [catch {report_parasitic_annotation -report_unannotated} message]
set report [sta::redirect_string_end]
if {$status} {
  fail "no parasitic annotation report: $message"
}
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+)$} $line -> driver]} {
    if {[dict exists $mux_pins $driver]} {
      fail "net [dict get $mux_pins $driver] has no parasitics in $spef"
    }
  } elseif {![regexp {^(Found \d+ (partially )?unannotated drivers\.)?\s*$} $line]} {
    fail "parasitic annotation line not read: $line"
  }
}

# the paths of a report_checks listing, each a dict of its header, clock edges, pin times and check; every line
# must be read
proc read_paths {report} {
  set paths {}
  set path {}
  set header ""
  foreach line [split $report "\n"] {
    if {[regexp {^Startpoint: (\S+)(?: \((.+)\))?$} $line -> name text]} {
      if {[dict size $path]} {
        lappend paths $path
      }
      set path [dict create start $name start_text $text edges {} pins {} role "" type ""]
      set header start_text
    } elseif {[regexp {^Endpoint: (\S+)(?: \((.+)\))?$} $line -> name text]} {
      dict set path end $name
      dict set path end_text $text
      set header end_text
    } elseif {[regexp {^\s+\((.+)\)$} $line -> text] && $header ne ""} {
      dict set path $header $text
      set header ""
    } elseif {[regexp {^Path Group: \S+} $line]} {
      set header ""
    } elseif {[regexp {^Path Type: (max|min)$} $line -> type]} {
      dict set path type $type
    } elseif {[regexp {^\s*(?:-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> time clock edge]} {
      dict lappend path edges [list $clock $edge $time]
    } elseif {[regexp {^\s*(?:(-?[\d.]+)\s+)?(-?[\d.]+) ([v^]) (\S+) \(\S+\)$} $line -> delay time sense pin]} {
      dict lappend path pins [list $pin $sense $time [llength [dict get $path edges]]]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+data check (setup|hold) time$} $line -> delay time role]} {
      dict set path role $role
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data (arrival|required) time$} $line -> time kind]} {
      if {![dict exists $path $kind]} {
        dict set path $kind $time
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set path slack $slack
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock source latency|clock network delay \((propagated|ideal)\)|clock reconvergence pessimism|clock uncertainty)$} $line]} {
    } elseif {[regexp {^\s*(Delay\s+Time\s+Description|-+|No paths found\.)?\s*$} $line]} {
    } else {
      fail "report line not read: $line"
    }
  }
  if {[dict size $path]} {
    lappend paths $path
  }
  return $paths
}

# time of a pin in a path, in the launch part (0) or the reference part (1)
proc pin_time {path pin part} {
  foreach item [dict get $path pins] {
    lassign $item name sense time edges
    if {$name eq $pin && $edges == $part + 1} {
      return $time
    }
  }
  fail "no time at $pin in the path from [dict get $path start] to [dict get $path end]"
}

proc figure {text} {
  puts "FIGURE $text"
}

# gating checks: setup against the own clock's rising edge, hold against its falling edge, and nothing else
set verdicts {}
foreach {enable flop pin clock_pin clock} {en5 u_clk_mux.u_en5 A2 A1 lnk5_clk en4 u_clk_mux.u_en4 B2 B1 lnk4_clk} {
  sta::redirect_string_begin
  set status [catch {
    report_checks -to [get_pins $mux/$pin] -path_delay min_max -format full_clock_expanded \
      -group_path_count 100 -endpoint_path_count 100 -digits 2 -no_line_splits
  } message]
  set report [sta::redirect_string_end]
  if {$status} {
    fail "no check report at $mux/$pin: $message"
  }
  puts $report
  set period [get_property [get_clocks $clock] period]
  set worst [dict create]
  foreach path [read_paths $report] {
    foreach key {type end end_text role required arrival slack} {
      if {![dict exists $path $key] || [dict get $path $key] eq ""} {
        fail "a path to $mux/$pin has no $key in the report"
      }
    }
    if {[llength [dict get $path edges]] != 2} {
      fail "a path to $mux/$pin does not give two clock edges"
    }
    lassign [dict get $path edges] launch reference
    set role [dict get $path role]
    if {[lindex $launch 0] ne $clock || [lindex $reference 0] ne $clock || ![string match "*clocked by $clock" [dict get $path end_text]]} {
      fail "$enable check against another clock: launched by [lindex $launch 0], checked against [lindex $reference 0]"
    }
    set expected [expr {$role eq "setup" ? "rise" : "fall"}]
    if {[lindex $reference 1] ne $expected} {
      fail "$enable $role check against the [lindex $reference 1] edge of $clock, not its $expected edge"
    }
    if {![dict exists $worst $role] || [dict get $path slack] < [dict get $worst $role slack]} {
      dict set worst $role $path
    }
  }
  foreach role {setup hold} {
    if {![dict exists $worst $role]} {
      fail "the timer reports no gating $role check at $mux/$pin against $clock_pin"
    }
    set path [dict get $worst $role]
    lassign [dict get $path edges] launch reference
    set launch_clock [pin_time $path [dict get $path start]/CLK 0]
    set at_enable [pin_time $path $mux/$pin 0]
    set at_clock_pin [pin_time $path $mux/$clock_pin 1]
    figure [format "%s %s gating %s slack %.2f ps at %s/%s against %s" \
      $corner $enable $role [dict get $path slack] $mux $pin $clock_pin]
    puts [format "  launched by %s at the %s %s edge %.2f ps (clock pin %.2f ps, %s %.2f ps), against the %s %s edge %.2f ps (%s %.2f ps), required %.2f ps" \
      [dict get $path start] $clock [lindex $launch 1] [lindex $launch 2] $launch_clock $pin $at_enable \
      $clock [lindex $reference 1] [lindex $reference 2] $clock_pin $at_clock_pin [dict get $path required]]
    set step [expr {[lindex $reference 2] - [lindex $launch 2]}]
    if {$role eq "setup" && ($step < 0 || $step >= $period)} {
      fail "$enable setup check compares the launch at [lindex $launch 2] ps with the rising edge at [lindex $reference 2] ps, not the first one at or after it"
    }
    if {$role eq "hold" && [lindex $launch 1] eq "fall" && $step != 0} {
      fail "$enable hold check compares the falling launch at [lindex $launch 2] ps with the falling edge at [lindex $reference 2] ps, not the same edge"
    }
    if {[dict get $path start] ne $flop} {
      fail "the $role check at $mux/$pin starts at [dict get $path start], not at $flop"
    }
    lappend verdicts $enable $role [dict get $path slack]
  }
}

# pulses at the and-or output: while both checks are met, every high pulse is a whole high phase of one link clock
# through its own input, and every low pulse is a whole low phase or longer
set output_vertex [lindex [sta::Pin_vertices [get_pins $mux/Y]] 0]
set pulses {}
foreach {clock clock_pin} {lnk5_clk A1 lnk4_clk B1} {
  set period [get_property [get_clocks $clock] period]
  set arrivals [dict create]
  foreach transition {rise fall} {
    foreach bound {max min} {
      set iterator [$output_vertex path_iterator $transition $bound]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set names [lmap item [$path pins] { get_full_name $item }]
        if {[lindex $names 1] eq "$mux/$clock_pin" && [lindex $names end] eq $clock
            && [regexp "(^| )$clock \[v^\] \\(clock prop\\)" [$path tag]]} {
          dict set arrivals $transition $bound [expr {[$path arrival] * 1e12}]
        }
      }
      $iterator finish
      if {![dict exists $arrivals $transition $bound]} {
        fail "no $bound $transition arrival of $clock at $mux/Y through $clock_pin"
      }
    }
  }
  set high_late [expr {[dict get $arrivals fall max] - [dict get $arrivals rise max]}]
  set high_early [expr {[dict get $arrivals fall min] - [dict get $arrivals rise min]}]
  set high [expr {min($high_late, $high_early)}]
  set low [expr {$period - max($high_late, $high_early)}]
  puts [format "  %s at %s/Y: rise %.1f / %.1f ps, fall %.1f / %.1f ps (late / early), high %.1f / %.1f ps" \
    $clock $mux [dict get $arrivals rise max] [dict get $arrivals rise min] \
    [dict get $arrivals fall max] [dict get $arrivals fall min] $high_late $high_early]
  lappend pulses [list $high $low $clock]
}
set shortest_high [lindex [lsort -real -index 0 $pulses] 0]
set shortest_low [lindex [lsort -real -index 1 $pulses] 0]
figure [format "%s shortest eng_clk high pulse %.1f ps at %s/Y (%s)" $corner [lindex $shortest_high 0] $mux [lindex $shortest_high 2]]
figure [format "%s shortest eng_clk low pulse %.1f ps at %s/Y (%s)" $corner [lindex $shortest_low 1] $mux [lindex $shortest_low 2]]
set half [expr {[get_property [get_clocks lnk5_clk] period] / 2.0}]
foreach {kind width} [list high [lindex $shortest_high 0] low [lindex $shortest_low 1]] {
  puts [format "  shortest %s pulse %.1f ps, %.1f ps %s half a lnk5_clk period (%.1f ps); no limit is applied here" \
    $kind $width [expr {abs($width - $half)}] [expr {$width < $half ? "under" : "over"}] $half]
}

# verdict
set failures {}
foreach {enable role slack} $verdicts {
  if {$slack < 0} {
    lappend failures [format "%s %s %.2f ps" $enable $role $slack]
  }
}
if {[llength $failures]} {
  fail "negative gating slack: [join $failures {, }]; the pulse figures above then bound no switch"
}
puts [format "PASS clk-mux %s: gating checks of en5 (setup %.2f, hold %.2f ps) and en4 (setup %.2f, hold %.2f ps) met against their own clock pins" \
  $corner [lindex $verdicts 2] [lindex $verdicts 5] [lindex $verdicts 8] [lindex $verdicts 11]]
exit 0
