# every sram clock pin hangs on the register tree below a root clock gate, not on a tree of its own
set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set root ""
  set trace {}
  for {set level 0} {$level < 20 && $root eq "" && $net ne "NULL"} {incr level} {
    set driver_inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      }
    }
    if {$driver_inst eq ""} {
      break
    }
    lappend trace [$driver_inst getName]
    if {[string match "u_gate_*" [$driver_inst getName]]} {
      set root [$driver_inst getName]
      break
    }
    set net NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  if {$root eq ""} {
    lappend faults "[$inst getName] (through [join $trace { }])"
  }
}
if {[llength $faults]} {
  utl::error FLW 931 "sram clock pins off the register tree: [join $faults {, }]"
}
puts "clock tree: every sram clock pin hangs below a root clock gate"

# a lockup latch that the tree builder leaves alone on a leaf buffer is clocked about 20 ps ahead of every
# other sink, since that buffer drives one pin; it moves to the nearest leaf below the same root clock gate
# or scan mux, and its own buffer goes
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_root {buffer} {
  for {set level 0} {$level < 20 && $buffer ne ""} {incr level} {
    if {[string match u_gate_* [$buffer getName]] || [string match u_scan_mux_* [$buffer getName]]} {
      return [$buffer getName]
    }
    # leaf clock gates pass through to the root gate above them
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
      set input [$buffer findITerm CLK]
    }
    if {$input eq "NULL" || $input eq ""} {
      return ""
    }
    set buffer [clock_driver [$input getNet]]
  }
  return ""
}

# a leaf that feeds leaf gates is clocked a gate and a buffer ahead of the registers, so only leaves that
# drive registers alone take a latch
proc drives_registers {buffer} {
  set registers 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

set lockups {}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend lockups $inst
  } elseif {[string match clkbuf_leaf_* [$inst getName]] && [drives_registers $inst]} {
    lappend leaves $inst
  }
}
set lone {}
foreach inst $lockups {
  set leaf_net [[$inst findITerm CLK] getNet]
  set leaf_buffer [clock_driver $leaf_net]
  if {$leaf_buffer ne "" && [llength [$leaf_net getITerms]] == 2 && [string match clkbuf_leaf_* [$leaf_buffer getName]]} {
    lappend lone $inst $leaf_buffer
  }
}
set moved 0
foreach {inst leaf_buffer} $lone {
  set root [clock_root $leaf_buffer]
  if {$root eq ""} {
    utl::error FLW 932 "[$inst getName]: no root clock gate or scan mux above [$leaf_buffer getName]"
  }
  lassign [$inst getLocation] latch_x latch_y
  set nearest ""
  foreach leaf $leaves {
    if {$leaf eq $leaf_buffer || [lsearch -exact $lone $leaf] >= 0} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $latch_x) + abs($y - $latch_y)}]
    if {($nearest eq "" || $distance < $nearest_distance) && [clock_root $leaf] eq $root} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 933 "[$inst getName]: no other leaf below $root"
  }
  set clock_iterm [$inst findITerm CLK]
  set leaf_net [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect [[$nearest findITerm Y] getNet]
  puts "clock tree: [$inst getName] moved from [$leaf_buffer getName] to [$nearest getName] below $root"
  [$leaf_buffer findITerm A] disconnect
  odb::dbInst_destroy $leaf_buffer
  odb::dbNet_destroy $leaf_net
  incr moved
}
puts "clock tree: $moved lockup latches moved off leaves of their own"

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# spread of the late arrivals over every engine sink, on the placement's wires. The routed skew came out 45 to
# 51 ps above this spread on four trees, the library's lower input capacitance in the early arrivals and the
# derate over the whole path, so above 30 ps the 80 ps limit rests on the clock balance after routing, which
# delays early leaves by a buffer each. That balance has taken a tree of 87.1 ps to 76.0 ps, and the stage
# stops a tree whose spread would leave it more than that to recover
set spread_allowance 45.0
set latest -1e9
set earliest 1e9
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  if {"eng_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    utl::error FLW 934 "[get_full_name $pin]: no eng_clk arrival"
  }
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $late)}]
}
set spread [expr {$latest - $earliest}]
puts [format "clock tree: late arrivals from %.1f to %.1f ps, %.1f ps apart, allowance %.1f ps" $earliest $latest $spread $spread_allowance]
if {$spread > $spread_allowance} {
  utl::error FLW 935 [format "late arrivals of eng_clk spread over %.1f ps, more than the allowance of %.1f ps" $spread $spread_allowance]
}
