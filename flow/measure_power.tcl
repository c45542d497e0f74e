# idle against workload standard-cell power in full mode, from the bench's activity on the RTL; exits 1 on a miss
# or on activity that it cannot apply
foreach run {workload idle} {
  set file $::env([string toupper $run]_SAIF)
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL $run power: $file is missing or empty"
    exit 1
  }
}
source flow/measure_load.tcl

# flat activity of a saif file for the names wanted: name -> {toggles time_low time_high}
proc read_activity {file wanted} {
  set channel [open $file]
  set scope {}
  set prefix ""
  set in_net 0
  set activity [dict create]
  set duration 0
  set unit 1e-12
  set unparsed 0
  while {[gets $channel line] >= 0} {
    if {[scan $line {(%s (T0 %d) (T1 %d) (TX %d) (TC %d))} name low high unknown toggles] == 5} {
      set flat [string map {\\ ""} $prefix$name]
      if {[dict exists $wanted $flat]} {
        dict set activity $flat [list $toggles $low $high]
      }
      continue
    }
    set line [string trim $line]
    if {[scan $line {(INSTANCE %s} name] == 1} {
      lappend scope $name
    } elseif {$line eq "(NET" || $line eq "(PORT"} {
      set in_net 1
      continue
    } elseif {$line eq ")"} {
      if {$in_net} {
        set in_net 0
        continue
      }
      set scope [lrange $scope 0 end-1]
    } elseif {[scan $line {(DURATION %d)} value] == 1} {
      set duration $value
    } elseif {[scan $line {(TIMESCALE %d %[a-z])} number name] == 2} {
      set unit [expr {$number * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $name]}]
    } elseif {[string match "(*(T*" $line]} {
      incr unparsed
    }
    # the two outer scopes are the bench and the design's instance in it
    set prefix [join [lrange $scope 2 end] .]
    if {$prefix ne ""} {
      append prefix .
    }
  }
  close $channel
  return [list [expr {$duration * $unit}] $activity $unparsed]
}

# registers by their rtl names, which synthesis keeps; the flops have only an inverted output
set wanted [dict create]
set named [dict create]
set registers {}
set cell_pins {}
set gates {}
set macros {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    set pin [get_pins -of_objects $inst -filter "direction==output"]
    if {[llength $pin] != 1} {
      puts "FAIL input: register $name has [llength $pin] outputs"
      exit 1
    }
    dict set wanted $register 1
    dict set named $name 1
    lappend registers $pin $register [expr {[get_property $pin lib_pin_name] eq "QN"}]
    continue
  }

  # kit cells and macros that the rtl instantiates, by the pins of their models; tie cells need none
  if {[string first . $name] < 0 || [string first \$ $name] >= 0 || [string match TIE* $ref]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    dict set wanted $name.[get_property $pin lib_pin_name] 1
    lappend cell_pins $pin $name.[get_property $pin lib_pin_name]
  }
  dict set named $name 1
  if {[string match ICG* $ref]} {
    dict set wanted $name.ENA 1
    lappend gates $inst
  } elseif {[string match fakeram* $ref]} {
    lappend macros $inst
  }
}
# clock gates that synthesis inferred have no rtl name and no recorded activity
set inferred {}
foreach inst [get_cells -filter "ref_name=~ICG*" *] {
  if {![dict exists $named [get_full_name $inst]]} {
    lappend inferred $inst
  }
}

# clock ports toggle as their clocks are defined
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set inputs {}
foreach port [get_ports -filter "direction==input" *] {
  if {[get_full_name $port] ni $clock_sources} {
    dict set wanted [get_full_name $port] 1
    lappend inputs $port
  }
}

# the buffers and inverters of the tree below a net, and the pins where it ends: {cells sinks}
proc tree_below {net} {
  set todo [list $net]
  set cells {}
  set sinks {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
        lappend cells $cell
        lappend todo [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend sinks $load
      }
    }
  }
  return [list $cells $sinks]
}
proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
}

# clock branches, each with its tree cells and its sinks: the input buffers of the link clocks with both
# multiplexers, the always-on branch between the scan multiplexer and the root gates, one branch per root gate,
# and the fab_clk and scan_clk trees apart
set link_mux [get_cells u_clk_mux.u_mux]
set scan_mux [get_cells u_scan_mux_eng.u_mux]
set fab_mux [get_cells u_scan_mux_fab.u_mux]
if {[llength $link_mux] != 1 || [llength $scan_mux] != 1 || [llength $fab_mux] != 1} {
  puts "FAIL input: the clock multiplexers u_clk_mux.u_mux, u_scan_mux_eng.u_mux and u_scan_mux_fab.u_mux are not all in the layout"
  exit 1
}
set branches [dict create]
set trunk_cells [list $link_mux $scan_mux]
set trunk_sinks {}
foreach net [concat [get_nets lnk5_clk] [get_nets lnk4_clk] [output_net $link_mux]] {
  lassign [tree_below $net] cells sinks
  lappend trunk_cells {*}$cells
  foreach sink $sinks {
    if {[get_full_name [get_cells -of_objects $sink]] ni {u_clk_mux.u_mux u_scan_mux_eng.u_mux}} {
      lappend trunk_sinks $sink
    }
  }
}
dict set branches trunk [list $trunk_cells $trunk_sinks]
lassign [tree_below [output_net $scan_mux]] cells sinks
set aon_sinks {}
foreach sink $sinks {
  if {![string match ICG* [get_property [get_cells -of_objects $sink] ref_name]]} {
    lappend aon_sinks $sink
  }
}
dict set branches always-on [list $cells $aon_sinks]

# one branch behind each root gate
set gate_sinks [dict create]
foreach gate [concat $gates $inferred] {
  lassign [tree_below [output_net $gate]] cells sinks
  dict set gate_sinks [get_full_name $gate] $sinks
  dict set branches [get_full_name $gate] [list [concat $gate $cells] $sinks]
}

# the fab_clk tree from its pin through its scan multiplexer, and the scan_clk pin's buffer
set fab_cells [list $fab_mux]
set fab_sinks {}
foreach net [list [get_nets fab_clk] [output_net $fab_mux]] {
  lassign [tree_below $net] cells sinks
  lappend fab_cells {*}$cells
  foreach sink $sinks {
    if {[get_full_name [get_cells -of_objects $sink]] ne "u_scan_mux_fab.u_mux"} {
      lappend fab_sinks $sink
    }
  }
}
dict set branches fab_clk [list $fab_cells $fab_sinks]
lassign [tree_below [get_nets scan_clk]] cells sinks
dict set branches scan_clk [list $cells {}]

# the standard cells that each branch clocks; the srams are counted apart
set branch_sinks [dict create]
foreach name [dict keys $branches] {
  lassign [dict get $branches $name] cells sinks
  set clocked {}
  set srams 0
  foreach sink $sinks {
    set cell [get_cells -of_objects $sink]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      incr srams
    } else {
      lappend clocked $cell
    }
  }
  dict set branch_sinks $name [list $clocked $srams]
  puts "clock branch $name: [llength $cells] tree cells, [llength $sinks] sinks ($srams sram)"
}

# registers that the flow added (lockup latches) take the activity that the power tool propagates
set added {}
foreach inst [all_registers -cells] {
  if {![dict exists $named [get_full_name $inst]]} {
    lappend added [get_full_name $inst]
  }
}
puts "[expr {[llength $registers] / 3}] registers, [llength $gates] root clock gates, [llength $inferred] inferred clock gates, [llength $macros] macros, [llength $inputs] inputs"
puts "[llength $added] registers not named in the rtl: [lrange $added 0 9]"

set scale [sta::time_ui_sta 1.0]
set failed 0
set period [get_property [get_clocks eng_clk] period]
foreach run {workload idle} {
  set file $::env([string toupper $run]_SAIF)
  lassign [read_activity $file $wanted] duration activity unparsed
  if {$duration <= 0 || $unparsed} {
    puts "FAIL $run power: $file spans $duration s with $unparsed unparsed entries"
    exit 1
  }

  # registers, then kit cell and macro outputs, then inputs
  set missing {}
  foreach {pin register inverted} $registers {
    if {![dict exists $activity $register]} {
      lappend missing $register
      continue
    }
    lassign [dict get $activity $register] toggles low high
    set duty [expr {$low + $high > 0 ? double($inverted ? $low : $high) / ($low + $high) : 0.5}]
    set_power_activity -pins $pin -density [expr {$toggles / $duration * $scale}] -duty $duty
  }
  foreach {pin key} $cell_pins {
    if {![dict exists $activity $key]} {
      lappend missing $key
      continue
    }
    lassign [dict get $activity $key] toggles low high
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    set_power_activity -pins $pin -density [expr {$toggles / $duration * $scale}] -duty $duty
  }
  foreach port $inputs {
    set key [get_full_name $port]
    if {![dict exists $activity $key]} {
      lappend missing $key
      continue
    }
    lassign [dict get $activity $key] toggles low high
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    set_power_activity -input_ports $port -density [expr {$toggles / $duration * $scale}] -duty $duty
  }

  # an inferred gate passes the clock in the share of cycles in which its enable, as the power tool
  # propagates it from the registers, is high
  foreach gate $inferred {
    set enable_duty [lindex [get_property [get_pins -of_objects $gate -filter "lib_pin_name==ENA"] activity] 1]
    set clock_density [lindex [get_property [get_pins -of_objects $gate -filter "lib_pin_name==CLK"] activity] 0]
    set_power_activity -pins [get_pins -of_objects $gate -filter "direction==output"] \
      -density [expr {$clock_density * $enable_duty * $scale}] -duty [expr {0.5 * $enable_duty}]
  }

  # what the power tool takes for each gate's output and the clock pins behind it
  set mismatched {}
  foreach gate [concat $gates $inferred] {
    set name [get_full_name $gate]
    set output [get_pins -of_objects $gate -filter "direction==output"]
    if {[dict exists $activity $name.ENA]} {
      lassign [dict get $activity $name.ENA] toggles low high
      set enable [expr {$low + $high > 0 ? double($high) / ($low + $high) : -1}]
    } else {
      set enable [lindex [get_property [get_pins -of_objects $gate -filter "lib_pin_name==ENA"] activity] 1]
    }
    lassign [get_property $output activity] density duty origin
    set pulses [expr {$density * $period * $scale / 2}]
    set highest 0.0
    set sinks [dict get $gate_sinks $name]
    foreach sink $sinks {
      set highest [expr {max($highest, [lindex [get_property $sink activity] 0])}]
    }
    puts [format "  %s %s: enable high %.1f%% of the window, %.3f output pulses per cycle (%s), at most %.3f at %d sinks" \
      $run $name [expr {100.0 * $enable}] $pulses $origin [expr {$highest * $period * $scale / 2}] [llength $sinks]]
    if {$origin ne "user" || abs($highest - $density) > 0.01 * $density + 1e3} {
      lappend mismatched $name
    }
  }

  # standard cells are every group but macros and pads
  lassign [sta::design_power [sta::cmd_scene]] \
    internal switching leakage total \
    sequential_internal sequential_switching sequential_leakage sequential \
    combinational_internal combinational_switching combinational_leakage combinational \
    clock_internal clock_switching clock_leakage clock \
    macro_internal macro_switching macro_leakage macro \
    pad_internal pad_switching pad_leakage pad
  set cells [expr {$total - $macro - $pad}]
  set cell_leakage [expr {$leakage - $macro_leakage - $pad_leakage}]
  dict set power $run $cells

  # each clock branch: its tree cells, which the clock tree group holds, and the standard cells that it clocks
  set tree_sum 0.0
  foreach name [dict keys $branches] {
    set tree 0.0
    foreach cell [lindex [dict get $branches $name] 0] {
      set tree [expr {$tree + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
    lassign [dict get $branch_sinks $name] clocked srams
    set registers_power 0.0
    foreach cell $clocked {
      set registers_power [expr {$registers_power + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
    set tree_sum [expr {$tree + $tree_sum}]
    puts [format "  %s branch %s: tree %.3f mW in %d cells, %.3f mW in the %d standard cells that it clocks, %d sram apart" \
      $run $name [expr {$tree * 1e3}] [llength [lindex [dict get $branches $name] 0]] [expr {$registers_power * 1e3}] \
      [llength $clocked] $srams]
  }
  set branches_short [expr {abs($tree_sum - $clock) > 0.01 * $clock + 1e-6}]
  puts [format "  %s clock branches %.3f mW of the clock tree group's %.3f mW" $run [expr {$tree_sum * 1e3}] [expr {$clock * 1e3}]]
  set verdict [expr {[llength $missing] || [llength $mismatched] || $branches_short ? "FAIL" : "PASS"}]
  puts [format "%s %s power %.3f mW of standard cells (sequential %.3f, combinational %.3f, clock tree %.3f, leakage %.3f in all), macros %.3f mW apart, %.0f ns of %s, %d added registers propagated%s%s%s" \
    $verdict $run [expr {$cells * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$clock * 1e3}] \
    [expr {$cell_leakage * 1e3}] [expr {$macro * 1e3}] [expr {$duration * 1e9}] $file [llength $added] \
    [expr {[llength $missing] ? ", [llength $missing] registers, inputs or kit cell and macro pins without activity, such as [lrange $missing 0 4]" : ""}] \
    [expr {[llength $mismatched] ? ", the power tool does not take the recorded activity behind $mismatched" : ""}] \
    [expr {$branches_short ? ", the clock branches do not add up to the clock tree group" : ""}]]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

set limit [expr {[info exists ::env(IDLE_PCT)] ? $::env(IDLE_PCT) : 15.0}]
set ratio [expr {100.0 * [dict get $power idle] / [dict get $power workload]}]
set verdict [expr {$ratio <= $limit && !$failed ? "PASS" : "FAIL"}]
puts [format "%s idle ratio %.1f%% of the workload's standard-cell power (%.3f of %.3f mW, clock tree included), limit %.0f%%" \
  $verdict $ratio [expr {[dict get $power idle] * 1e3}] [expr {[dict get $power workload] * 1e3}] $limit]
exit [expr {$verdict eq "FAIL" || $failed}]
