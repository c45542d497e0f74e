# eng_clk tree read cluster by cluster: for each root gate or the always-on branch and each region of its
# sinks, the stages from the mux to the leaf and the earliest early and latest late arrival, with the
# arrivals of measure_clock.tcl; TREE_SINKS names a file for one line per sink
if {![info exists ::tree_loaded]} {
  source flow/measure_load.tcl
}
source flow/clock_regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# cells from the sink back to the scan mux of the engine tree, nearest first
set chains {}
proc clock_chain {net} {
  global chains
  set key [$net getName]
  if {[dict exists $chains $key]} {
    return [dict get $chains $key]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    utl::error FLW 941 "clock net $key has no driver"
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[string match u_scan_mux_eng.* $name] || [string match u_clk_mux.* $name]} {
    set chain [list $inst]
  } else {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 942 "$name: clock cell without a clock input"
    }
    set chain [concat [list $inst] [clock_chain [$input getNet]]]
  }
  dict set chains $key $chain
  return $chain
}

set clusters {}
set sink_lines {}
set earliest_late 1e9
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  if {"eng_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    continue
  }
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    puts "FAIL tree: no eng_clk arrival at $name"
    exit 1
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "FAIL tree: $name is not a pin of the layout"
    exit 1
  }
  set inst [$iterm getInst]
  set chain [clock_chain [$iterm getNet]]
  set root aon
  set leaf_gate 0
  foreach cell $chain {
    if {[string match u_gate_* [$cell getName]]} {
      set root [string range [lindex [split [$cell getName] .] 0] 7 end]
    } elseif {[string match *.u_gate.u_icg [$cell getName]]} {
      set leaf_gate 1
    }
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set region [clock_region $root [$inst getName] $x $y]
  set stages [expr {[llength $chain] - 1}]
  set earliest_late [expr {min($earliest_late, $late)}]
  set key "$root $region"
  if {![dict exists $clusters $key]} {
    dict set clusters $key [list 0 1e9 -1e9 "" "" 1e9 -1e9 0]
  }
  lassign [dict get $clusters $key] count early_min late_max early_pin late_pin stages_min stages_max gated
  incr count
  if {$early < $early_min} {
    set early_min $early
    set early_pin $name
  }
  if {$late > $late_max} {
    set late_max $late
    set late_pin $name
  }
  set stages_min [expr {min($stages_min, $stages)}]
  set stages_max [expr {max($stages_max, $stages)}]
  incr gated $leaf_gate
  dict set clusters $key [list $count $early_min $late_max $early_pin $late_pin $stages_min $stages_max $gated]
  lappend sink_lines [format "%s\t%s\t%s\t%.2f\t%.2f\t%.1f\t%.1f\t%d\t%s" $name $root $region $x $y $late $early $stages \
    [join [lmap cell $chain { format "%s:%s" [$cell getName] [[$cell getMaster] getName] }] ,]]
}
if {![dict size $clusters]} {
  puts "FAIL tree: no eng_clk sink"
  exit 1
}

if {[info exists ::env(TREE_SINKS)]} {
  set channel [open $::env(TREE_SINKS) w]
  puts $channel [join $sink_lines "\n"]
  close $channel
}

# one line per cluster, then the extremes over all sinks
set latest -1e9
set earliest 1e9
puts [format "%-5s %-12s %6s %6s %7s %9s %9s  %s" root region sinks gated stages early_min late_max "earliest early / latest late sink"]
foreach key [lsort [dict keys $clusters]] {
  lassign [dict get $clusters $key] count early_min late_max early_pin late_pin stages_min stages_max gated
  lassign $key root region
  puts [format "%-5s %-12s %6d %6d %3d-%-3d %9.1f %9.1f  %s / %s" $root $region $count $gated $stages_min $stages_max \
    $early_min $late_max $early_pin $late_pin]
  set latest [expr {max($latest, $late_max)}]
  set earliest [expr {min($earliest, $early_min)}]
}
puts [format "FIGURE tree %s: latest late %.1f ps, earliest early %.1f ps, skew %.1f ps, late arrivals over %.1f ps" \
  $mode $latest $earliest [expr {$latest - $earliest}] [expr {$latest - $earliest_late}]]
puts "PASS tree $mode: [llength $sink_lines] sinks in [dict size $clusters] clusters"
