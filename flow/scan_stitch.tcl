# eight scan chains stitched by placement, after global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_trees {}

proc scan_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# clock tree of a clock net, traced back through buffers and clock gates to its scan clock mux
proc scan_tree {net} {
  set name [$net getName]
  if {[dict exists $::scan_trees $name]} {
    return [dict get $::scan_trees $name]
  }
  set tree ""
  set driver [scan_driver $net]
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match u_scan_mux_eng.* [$driver getName]]} {
      set tree eng
    } elseif {[string match u_scan_mux_fab.* [$driver getName]]} {
      set tree fab
    } elseif {[regexp {^(BUF|HB|ICG)} $master]} {
      set tree [scan_tree [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]]
    }
  }
  if {$tree eq ""} {
    utl::error FLW 941 "scan: clock net $name reaches no scan clock mux"
  }
  dict set ::scan_trees $name $tree
  return $tree
}

# synchronizer stages go by name; a first stage takes its data from outside its synchronizer
proc scan_sync_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_clk_mux\.u_(rate5|en4|grant)_([ab])$} $name -> source stage]} {
    return [expr {$stage eq "a" ? "first" : "later"}]
  }
  if {![regexp {^(.+)\.stage_q\[[0-9]+\]} $name -> prefix]} {
    return ""
  }
  set driver [scan_driver [[$inst findITerm D] getNet]]
  while {$driver ne "" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    set driver [scan_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && [string first "$prefix.stage_q\[" [string map {\\ ""} [$driver getName]]] == 0} {
    return later
  }
  return first
}

# serpentine through bands of the given height from south to north, or back
proc scan_serpentine {names height direction} {
  if {![llength $names]} {
    return {}
  }
  set y0 [tcl::mathfunc::min {*}[lmap name $names { lindex [dict get $::scan_places $name] 1 }]]
  set keyed {}
  foreach name $names {
    lassign [dict get $::scan_places $name] x y
    set band [expr {int(($y - $y0) / $height)}]
    lappend keyed [list $name $band [expr {$band % 2 ? -$x : $x}]]
  }
  set order [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $entry 0 }]
  expr {$direction eq "north" ? $order : [lreverse $order]}
}

proc scan_wire {names from to} {
  set length 0.0
  lassign $from x0 y0
  foreach name $names {
    lassign [dict get $::scan_places $name] x y
    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
    lassign [list $x $y] x0 y0
  }
  expr {$length + abs([lindex $to 0] - $x0) + abs([lindex $to 1] - $y0)}
}

# orders with the fab_clk flops inside the eng_clk part, so that both ends of a chain and its scan ports stay on
# eng_clk; the fab part goes in where it adds the least wire, at one of about forty places
proc scan_fab_inside {eng_order fab_order} {
  if {![llength $fab_order]} {
    return [list $eng_order]
  }
  set first [dict get $::scan_places [lindex $fab_order 0]]
  set last [dict get $::scan_places [lindex $fab_order end]]
  set step [expr {max(1, [llength $eng_order] / 40)}]
  set best 1
  set best_added 0
  for {set cut 1} {$cut < [llength $eng_order]} {incr cut $step} {
    lassign [dict get $::scan_places [lindex $eng_order [expr {$cut - 1}]]] x0 y0
    lassign [dict get $::scan_places [lindex $eng_order $cut]] x1 y1
    set added [expr {abs([lindex $first 0] - $x0) + abs([lindex $first 1] - $y0) + abs($x1 - [lindex $last 0]) + abs($y1 - [lindex $last 1]) - abs($x1 - $x0) - abs($y1 - $y0)}]
    if {$cut == 1 || $added < $best_added} {
      set best $cut
      set best_added $added
    }
  }
  list [concat [lrange $eng_order 0 [expr {$best - 1}]] $fab_order [lrange $eng_order $best end]]
}

proc scan_port_place {block name} {
  set box [[$block findBTerm $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# scan flops, their places and trees
set flops {}
set ::scan_places {}
set tree_of {}
set sync_of {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set box [$inst getBBox]
    lappend flops $name
    dict set ::scan_places $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set tree_of $name [scan_tree [[$inst findITerm CLK] getNet]]
    dict set sync_of $name [scan_sync_stage $inst]
  }
}
set flops [lsort $flops]
if {[llength $flops] < 8} {
  utl::error FLW 942 "scan: [llength $flops] scan flops, too few for eight chains"
}

# one strip of the core for each chain, west to east, equal in flops
set by_x [lmap name $flops { list $name [lindex [dict get $::scan_places $name] 0] }]
set by_x [lmap entry [lsort -real -index 1 $by_x] { lindex $entry 0 }]
set count [llength $by_x]

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
  set scan_in [scan_port_place $block "scan_in\[$chain\]"]
  set scan_out [scan_port_place $block "scan_out\[$chain\]"]

  # each tree of a strip in one piece, so that the chain changes tree at most twice
  set eng [lmap name $strip { if {[dict get $tree_of $name] ne "eng"} continue; set name }]
  set fab [lmap name $strip { if {[dict get $tree_of $name] ne "fab"} continue; set name }]
  set eng_by_x [lmap entry [lsort -real -index 1 [lmap name $eng { list $name [lindex [dict get $::scan_places $name] 0] }]] { lindex $entry 0 }]
  set middle [expr {[llength $eng_by_x] / 2}]
  set west [lrange $eng_by_x 0 [expr {$middle - 1}]]
  set east [lrange $eng_by_x $middle end]

  # shortest of a few serpentines, up one half of the strip and down the other or in one sweep
  set best {}
  set best_wire 0
  foreach height {1.0 1.5 2.0 3.0} {
    set eng_orders [list \
      [concat [scan_serpentine $west $height north] [scan_serpentine $east $height south]] \
      [concat [scan_serpentine $east $height north] [scan_serpentine $west $height south]] \
      [scan_serpentine $eng $height north] \
      [scan_serpentine $eng $height south]]
    set fab_orders [list [scan_serpentine $fab $height north] [scan_serpentine $fab $height south]]
    foreach eng_order $eng_orders {
      foreach fab_order $fab_orders {
        foreach order [scan_fab_inside $eng_order $fab_order] {
          set wire [scan_wire $order $scan_in $scan_out]
          if {![llength $best] || $wire < $best_wire} {
            set best $order
            set best_wire $wire
          }
        }
      }
    }
  }

  # no chain ends on a synchronizer stage: swap the last flop with the nearest plain one of its tree
  set last [expr {[llength $best] - 1}]
  set tree [dict get $tree_of [lindex $best $last]]
  set position $last
  while {$position >= 0 && [dict get $sync_of [lindex $best $position]] ne "" && [dict get $tree_of [lindex $best $position]] eq $tree} {
    incr position -1
  }
  if {$position < 0 || [dict get $tree_of [lindex $best $position]] ne $tree} {
    utl::error FLW 943 "scan: chain $chain has only synchronizer stages at its end"
  }
  if {$position != $last} {
    set end [lindex $best $position]
    lset best $position [lindex $best $last]
    lset best $last $end
  }
  lappend chains $best
}

# the tie cells of the scan outputs go, the chains drive them
for {set chain 0} {$chain < 8} {incr chain} {
  set tie [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 944 "scan: scan_out\[$chain\] is not tied off, so it may be stitched already"
  }
  odb::dbInst_destroy $tie
}

# stitching: scan_in, then QN to the next SI
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set lines {}
set summary {}
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  set driving_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set position 0
  set lockups 0
  foreach name $order {
    set inst [$block findInst $name]
    set tree [dict get $tree_of $name]

    # a latch open while the launching clock is low holds the shifted bit for half a cycle into the other tree
    if {$previous ne "" && [dict get $tree_of [$previous getName]] ne $tree} {
      set latch_name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set latch_net [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm D] connect $driving_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [dict get $::scan_places [$previous getName]] x0 y0
      lassign [dict get $::scan_places $name] x1 y1
      $latch setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]
      $latch setPlacementStatus PLACED
      set launching_tree [dict get $tree_of [$previous getName]]
      lappend lines "$chain $position $latch_name DLLx1_ASAP7_75t_R $launching_tree lockup"
      incr position
      incr lockups
      set driving_net $latch_net
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $driving_net
    lappend lines "$chain $position [string map {\\ ""} $name] [[$inst getMaster] getName] $tree flop"
    incr position

    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_${chain}_$position]
    }
    set driving_net [$output getNet]
    set previous $inst
  }

  # the buffer keeps the wire to the south edge off the last flop's own net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $driving_net
  [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [dict get $::scan_places [$previous getName]] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED

  set fab_count 0
  set crossings 0
  foreach name $order {
    if {[dict get $tree_of $name] eq "fab"} {
      incr fab_count
    }
  }
  foreach name [lrange $order 1 end] before [lrange $order 0 end-1] {
    if {[dict get $tree_of $name] ne [dict get $tree_of $before]} {
      incr crossings
    }
  }
  set wire [scan_wire $order [scan_port_place $block "scan_in\[$chain\]"] [scan_port_place $block "scan_out\[$chain\]"]]
  lappend summary [format "scan: chain %d, %d flops (%d on fab_clk), %d tree crossings, %d lockup latches, %.0f um of stitching" \
    $chain [llength $order] $fab_count $crossings $lockups $wire]
}

# chain description for the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# scan chains of cre, written by flow/scan_stitch.tcl in shift order, one element a line: chain, position from scan_in\[chain\],"
puts $file "# instance, master, clock tree, kind (flop or lockup)."
puts $file "# scan_in\[chain\] drives the SI pin of position 0, and the last element drives scan_out\[chain\] through a buffer. A flop"
puts $file "# passes its QN to the next element, so each flop inverts the shifted bit. A lockup latch passes its D unchanged while its"
puts $file "# clock, the launching flop's, is low. Trees: eng behind u_scan_mux_eng, fab behind u_scan_mux_fab. Names carry no escapes."
puts $file [join $lines "\n"]
close $file

puts [join $summary "\n"]
set lengths [lmap chain $chains { llength $chain }]
puts "scan: [llength $flops] flops in eight chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], written to $::env(RESULTS_DIR)/scan_chains.txt"
