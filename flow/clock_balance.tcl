# balance of the engine tree by arrival time: each cluster's subtree is judged by the latest late arrival of
# its sinks, early subtrees are slowed by a smaller driver or a pad buffer ahead of it, and the stage fails
# when the late arrivals of all sinks still spread over more than the allowance
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc cluster_of {inst} {
  global cluster_cache
  for {set level 0} {$level < 16} {incr level} {
    set name [$inst getName]
    if {[string match clkroot_* $name] || [string match u_gate_*.u_icg $name] || $name eq "clk_aon_stage"} {
      return $name
    }
    if {[info exists cluster_cache($name)]} {
      return $cluster_cache($name)
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
  }
  return ""
}

# latest and earliest late arrival of each cluster, and over all engine sinks
proc cluster_arrivals {} {
  global cluster_cache
  array unset cluster_cache
  set clusters {}
  set latest -1e9
  set earliest 1e9
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    if {"eng_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      utl::error FLW 951 "[get_full_name $pin]: no eng_clk arrival"
    }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $late)}]
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getName]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [cluster_of [$other getInst]]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 952 "[get_full_name $pin]: no cluster driver above it"
    }
    if {[dict exists $clusters $driver]} {
      lassign [dict get $clusters $driver] cluster_late cluster_early
      dict set clusters $driver [list [expr {max($late, $cluster_late)}] [expr {min($late, $cluster_early)}]]
    } else {
      dict set clusters $driver [list $late $late]
    }
  }
  return [list $latest $earliest $clusters]
}

# drivers from the slowest to the strongest; a pad is the smallest
set driver_sizes $::env(CRE_BALANCE_SIZES)
set pad_master [$db findMaster $::env(CRE_BALANCE_PAD)]
set pad_delay $::env(CRE_BALANCE_PAD_DELAY)
set margin $::env(CRE_BALANCE_MARGIN)
set allowance $::env(CRE_CLOCK_SPREAD)

# the platform's clock wire resistance is several times that of the middle layers that the long clock nets
# take, so the balance estimates clock wires as M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement
lassign [cluster_arrivals] latest earliest clusters
puts [format "clock balance: built, late arrivals from %.1f to %.1f ps, %.1f ps apart, %d clusters" \
  $earliest $latest [expr {$latest - $earliest}] [dict size $clusters]]

set pads 0
set resized 0
for {set round 1} {$round <= $::env(CRE_BALANCE_ROUNDS)} {incr round} {
  set changed 0
  dict for {name arrivals} $clusters {
    lassign $arrivals cluster_late cluster_early
    set short [expr {$latest - $margin - $cluster_late}]
    if {$short <= 0 || ![string match clkroot_* $name]} {
      continue
    }
    set driver [$block findInst $name]
    set size [lsearch -exact $driver_sizes [[$driver getMaster] getName]]
    if {$short >= $pad_delay} {
      set input [$driver findITerm A]
      set net [$input getNet]
      lassign [$driver getLocation] x y
      incr pads
      unset_dont_touch [get_nets [$net getName]]
      unset_dont_touch [get_cells $name]
      insert_buffer -net [$net getName] -load_pins [list "$name/A"] -buffer_cell [$pad_master getName] \
        -buffer_name clkpad_$pads -net_name clkpad_net_$pads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set_dont_touch [get_nets [list [$net getName] clkpad_net_$pads]]
      set_dont_touch [get_cells [list $name clkpad_$pads]]
      incr changed
    } elseif {$size > 0} {
      unset_dont_touch [get_cells $name]
      $driver swapMaster [$db findMaster [lindex $driver_sizes [expr {$size - 1}]]]
      set_dont_touch [get_cells $name]
      incr resized
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  lassign [cluster_arrivals] latest earliest clusters
  puts [format "clock balance: round %d, %d changes, late arrivals from %.1f to %.1f ps, %.1f ps apart" \
    $round $changed $earliest $latest [expr {$latest - $earliest}]]
}
detailed_placement
estimate_parasitics -placement
lassign [cluster_arrivals] latest earliest clusters

dict for {name arrivals} $clusters {
  lassign $arrivals cluster_late cluster_early
  puts [format "clock balance: %-40s %s late %.1f to %.1f ps" $name [[[$block findInst $name] getMaster] getName] \
    $cluster_early $cluster_late]
}
set spread [expr {$latest - $earliest}]
puts [format "clock balance: %d pad buffers, %d drivers resized, late arrivals from %.1f to %.1f ps, %.1f ps apart, allowance %.1f ps" \
  $pads $resized $earliest $latest $spread $allowance]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spread > $allowance} {
  utl::error FLW 953 [format "late arrivals of the engine clock spread over %.1f ps, more than the allowance of %.1f ps" $spread $allowance]
}
