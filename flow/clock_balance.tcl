# balance of the engine tree by arrival time, where it is built: the earliest leaves are made slower, leaf by
# leaf, until the late arrivals of all engine sinks lie within the aim below the latest; the stage fails when
# they spread over more than the allowance. A leaf is the cell that drives register clock pins,
# so a leaf gate's buffer is the leaf of the gate's slice.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_sizes $::env(CRE_BALANCE_BUFFERS)
set gate_sizes $::env(CRE_BALANCE_GATES)
set pad_master $::env(CRE_BALANCE_PAD)
set pad_delay $::env(CRE_BALANCE_PAD_DELAY)
set aim $::env(CRE_CLOCK_AIM)
set allowance $::env(CRE_CLOCK_SPREAD)

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# latest and earliest late arrival at the register clock pins of each leaf
proc leaf_arrivals {} {
  set leaves {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    if {"eng_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      utl::error FLW 951 "[get_full_name $pin]: no eng_clk arrival"
    }
    set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf eq ""} {
      utl::error FLW 952 "[get_full_name $pin]: clock net without a driver"
    }
    set name [$leaf getName]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] leaf_late leaf_early count
      dict set leaves $name [list [expr {max($late, $leaf_late)}] [expr {min($late, $leaf_early)}] [incr count]]
    } else {
      dict set leaves $name [list $late $late 1]
    }
  }
  return $leaves
}

proc spread_of {leaves} {
  set latest -1e9
  set earliest 1e9
  dict for {name arrivals} $leaves {
    set latest [expr {max($latest, [lindex $arrivals 0])}]
    set earliest [expr {min($earliest, [lindex $arrivals 1])}]
  }
  list $latest $earliest
}

# one step up or down a list of sizes; dont_touch cells, such as the trunk, keep theirs
proc resize {inst sizes step} {
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $sizes $master]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes] || [$inst isDoNotTouch]
      || [regexp {^u_(gate|scan_mux|clk_mux)} [$inst getName]]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
  return 1
}

# clock wires as global routing lays them: the placement estimate misjudged single leaves by up to 18 ps
proc clock_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc report_spread {label leaves} {
  lassign [spread_of $leaves] latest earliest
  puts [format "clock balance: %s, late arrivals from %.1f to %.1f ps, %.1f ps apart, %d leaves" \
    $label $earliest $latest [expr {$latest - $earliest}] [dict size $leaves]]
}

# the routing stage's layers and adjustment, whose variables the clock stage does not get
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
clock_estimate
set leaves [leaf_arrivals]
report_spread "built" $leaves

# the earliest leaves: a smaller leaf buffer or leaf gate, or a pad buffer ahead of the leaf where one size is
# not enough; no leaf is taken past the latest arrival
set downsized 0
set pads 0
lassign [spread_of $leaves] ceiling earliest
set floor [expr {$ceiling - $aim}]
for {set round 1} {$round <= $::env(CRE_BALANCE_ROUNDS)} {incr round} {
  set changes {}
  dict for {name arrivals} $leaves {
    lassign $arrivals leaf_late leaf_early count
    set short [expr {$floor - $leaf_early}]
    if {$short <= 0} {
      continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set smallest [expr {$count <= $::env(CRE_BALANCE_SMALL_LEAF) ? 0 : 1}]
    set fixed [expr {[lsearch -exact [lrange $buffer_sizes $smallest+1 end] $master] < 0
      && [lsearch -exact [lrange $gate_sizes 1 end] $master] < 0}]
    if {($short >= $pad_delay || ($fixed && $short >= $pad_delay / 2.0)) && $leaf_late + $pad_delay <= $ceiling} {
      set input [clock_input $inst]
      lassign [$inst getLocation] x y
      incr pads
      set pad [insert_buffer -net [[$input getNet] getName] -load_pins [list "$name/[[$input getMTerm] getName]"] \
        -buffer_cell $pad_master -buffer_name clkpad_$pads -net_name clkpad_net_$pads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      dict set changes $name [list pad [get_full_name $pad]]
    } elseif {!$fixed && [resize $inst $buffer_sizes -1] + [resize $inst $gate_sizes -1]} {
      incr downsized
      dict set changes $name [list size $master]
    }
  }
  if {![dict size $changes]} {
    break
  }
  clock_estimate
  set leaves [leaf_arrivals]

  # a change that took its leaf past the latest arrival of the built tree is taken back
  set undone {}
  dict for {name change} $changes {
    if {[lindex [dict get $leaves $name] 0] > $ceiling + 0.5} {
      lappend undone $name
    }
  }
  if {[llength $undone]} {
    set undone_pads {}
    foreach name $undone {
      lassign [dict get $changes $name] kind what
      if {$kind eq "pad"} {
        lappend undone_pads $what
        incr pads -1
      } else {
        [$block findInst $name] swapMaster [$db findMaster $what]
        incr downsized -1
      }
    }
    if {[llength $undone_pads]} {
      remove_buffers [get_cells $undone_pads]
    }
    clock_estimate
    set leaves [leaf_arrivals]
  }
  report_spread "round $round, [expr {[dict size $changes] - [llength $undone]}] changes kept, [llength $undone] taken back" $leaves
}

detailed_placement
clock_estimate
set leaves [leaf_arrivals]
lassign [spread_of $leaves] latest earliest
set spread [expr {$latest - $earliest}]
puts [format "clock balance: %d cells down a size, %d pad buffers; late arrivals from %.1f to %.1f ps, %.1f ps apart, allowance %.1f ps" \
  $downsized $pads $earliest $latest $spread $allowance]
if {$spread > $allowance} {
  utl::error FLW 953 [format "late arrivals of the engine clock spread over %.1f ps, more than the allowance of %.1f ps" $spread $allowance]
}
