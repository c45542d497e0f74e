# holds a placed DEF and the flow settings to the floorplan and scan targets; exits 1 on any miss
source flow/views.tcl
read_def $::env(CHECK_DEF)
source flow/scan_cells.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::passed 0
set ::failed 0

proc verdict {ok name text} {
  if {$ok} {
    puts "PASS  $name: $text"
    incr ::passed
  } else {
    puts "FAIL  $name: $text"
    incr ::failed
  }
}

proc microns {box} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# flow settings, from the lines 'export NAME = value' of the flow configuration
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# outline
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set aspect [dict get $settings CRE_ASPECT_RATIO]
verdict [expr {abs($die_h / $die_w - $aspect) <= 0.01 * $aspect}] outline \
  [format "%.2f x %.2f um, height over width %.3f, target %s with the long edges west and east" $die_w $die_h [expr {$die_h / $die_w}] $aspect]

# utilization: cells, taps and macros over the core
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set target [dict get $settings CRE_UTILIZATION]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - $target) <= 2.0}] utilization \
  [format "%.1f%% of %.0f um2, target %s%% within 2 points" $utilization $core_area $target]

# keep-outs: no row within the halo of a macro
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set intrusions 0
foreach inst $macros {
  lassign [microns [$inst getBBox]] mx0 my0 mx1 my1
  foreach row [$block getRows] {
    lassign [microns [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < $mx1 + $halo_x - 1e-3 && $rx1 > $mx0 - $halo_x + 1e-3 && $ry0 < $my1 + $halo_y - 1e-3 && $ry1 > $my0 - $halo_y + 1e-3} {
      incr intrusions
    }
  }
}
verdict [expr {$intrusions == 0}] keep-outs "$intrusions rows inside the $halo_x by $halo_y um halo of [llength $macros] macros"

# pin sides
set sides {
  west {cpl_* lnk5_clk lnk4_clk rate_sel eng_rst_n pause_req pause_ack}
  north {req_*}
  east {rel_*}
  south {ahb_* fab_clk scan_*}
}
set misplaced {}
set pin_layers {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set actual none
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lassign [microns $box] px0 py0 px1 py1
      dict set pin_layers [[$box getTechLayer] getName] 1
      if {abs($px0 - $die_x0) < 1e-3} { set actual west }
      if {abs($px1 - $die_x1) < 1e-3} { set actual east }
      if {abs($py0 - $die_y0) < 1e-3} { set actual south }
      if {abs($py1 - $die_y1) < 1e-3} { set actual north }
    }
  }
  if {$wanted eq "" || $actual ne $wanted} {
    lappend misplaced "$name ($actual, wanted [expr {$wanted eq "" ? "none" : $wanted}])"
  }
}
verdict [expr {![llength $misplaced]}] pin-sides \
  "[llength [$block getBTerms]] ports, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "none"}]"

# macro orientation: pins of each bank face its partner across a channel, control pins face the centre band
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set wrong {}
set banks 0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  lassign [microns [$inst getBBox]] mx0 my0 mx1 my1
  # kit srams have every pin on their west edge in R0
  set pins_east [expr {$orient in {MY R180}}]
  if {$master eq "fakeram_256x128"} {
    incr banks
    set north [expr {$my0 > $centre_y}]
    if {($north && $orient ni {MX R180}) || (!$north && $orient ni {R0 MY})} {
      lappend wrong "[$inst getName] $orient: control pins away from the centre band"
      continue
    }
    set partner_found 0
    foreach other $macros {
      if {$other eq $inst || [[$other getMaster] getName] ne $master} {
        continue
      }
      lassign [microns [$other getBBox]] ox0 oy0 ox1 oy1
      set other_east [expr {[$other getOrient] in {MY R180}}]
      if {abs($oy0 - $my0) > 1e-3} {
        continue
      }
      if {$pins_east && !$other_east && $ox0 - $mx1 > 6.0 && $ox0 - $mx1 < 10.0} { set partner_found 1 }
      if {!$pins_east && $other_east && $mx0 - $ox1 > 6.0 && $mx0 - $ox1 < 10.0} { set partner_found 1 }
    }
    if {!$partner_found} {
      lappend wrong "[$inst getName] $orient: no mirrored partner across a channel of 6 to 10 um"
    }
  } else {
    set west [expr {$mx1 < ($core_x0 + $core_x1) / 2}]
    if {($west && !$pins_east) || (!$west && $pins_east)} {
      lappend wrong "[$inst getName] $orient: pins face the edge"
    }
    if {$my0 < $core_y0 + 84.0 || $my1 > $core_y1 - 84.0} {
      lappend wrong "[$inst getName]: outside the centre band"
    }
  }
}
verdict [expr {$banks == 16 && [llength $macros] == 18 && ![llength $wrong]}] macros \
  "$banks banks of [llength $macros] macros, faults: [expr {[llength $wrong] ? $wrong : "none"}]"

# routing layers: signals on M1 to M7, pins too
set top [dict get $settings MAX_ROUTING_LAYER]
set high_pins [lsearch -all -inline -regexp [dict keys $pin_layers] {^M[89]$|^Pad$}]
verdict [expr {$top eq "M7" && [dict get $settings MIN_ROUTING_LAYER] in {M1 M2} && ![llength $high_pins]}] routing-layers \
  "flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to $top, pins on [lsort [dict keys $pin_layers]]"

# scan: every flop but the clock mux's own is a scan flop enabled by scan_en
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[scan_twin $name] ne "" && ![stays_plain [$inst getName]]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  }
}
# the scan enable of each flop, traced back through buffers and inverters of the repair
proc enable_source {net} {
  set inversions 0
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] [expr {$inversions % 2}]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINVDC)} [[$driver getMaster] getName] -> kind]} {
      return [list "" 0]
    }
    if {$kind in {INV CKINVDC}} {
      incr inversions
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
set sources {}
set unenabled 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {![dict exists $sources [$net getName]]} {
    dict set sources [$net getName] [enable_source $net]
  }
  if {[dict get $sources [$net getName]] ne {scan_en 0}} {
    incr unenabled
  }
}
verdict [expr {![llength $plain] && $unenabled == 0}] scan-flops \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops left, $unenabled without scan_en"

# scan chains: eight from scan_in to scan_out, balanced within 5%, every scan flop once, lockup latches between trees
proc chain_driver {net} {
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

# clock tree of a clock net, traced back through buffers and clock gates to a scan clock mux
proc chain_tree {net} {
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {[dict exists $::chain_trees $name]} {
    return [dict get $::chain_trees $name]
  }
  set tree none
  set driver [chain_driver $net]
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match u_scan_mux_eng.* [$driver getName]]} {
      set tree eng
    } elseif {[string match u_scan_mux_fab.* [$driver getName]]} {
      set tree fab
    } elseif {[regexp {^(BUF|HB|ICG)} $master]} {
      set tree [chain_tree [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]]
    }
  }
  dict set ::chain_trees $name $tree
  return $tree
}

# synchronizer stage by name: first, later or none; a first stage takes its data from outside its synchronizer
proc chain_sync_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_clk_mux\.u_(rate5|en4|grant)_([ab])$} $name -> source stage]} {
    return [expr {$stage eq "a" ? "first" : "later"}]
  }
  if {![regexp {^(.+)\.stage_q\[[0-9]+\]} $name -> prefix]} {
    return none
  }
  set driver [chain_driver [[$inst findITerm D] getNet]]
  while {$driver ne "" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    set driver [chain_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && [string first "$prefix.stage_q\[" [string map {\\ ""} [$driver getName]]] == 0} {
    return later
  }
  return first
}

# scan elements that a net reaches through buffers and inverters: scan inputs, lockup latch inputs and scan outputs
proc chain_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [$term getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set ::chain_trees {}
set chains {}
set breaks {}
set on_chain {}
for {set index 0} {$index < 8} {incr index} {
  set term [$block findBTerm "scan_in\[$index\]"]
  set elements {}
  set loads [expr {$term eq "NULL" ? {} : [chain_loads [$term getNet]]}]
  while {1} {
    if {[llength $loads] != 1} {
      set last [expr {[llength $elements] ? [[lindex $elements end] getName] : "scan_in\[$index\]"}]
      lappend breaks "chain $index: [llength $loads] scan loads after $last"
      break
    }
    set element [lindex $loads 0]
    if {[string match scan_out* $element]} {
      if {$element ne "scan_out\[$index\]"} {
        lappend breaks "chain $index ends on $element"
      } else {
        lappend chains $index $elements
      }
      break
    }
    if {[dict exists $on_chain [$element getName]]} {
      lappend breaks "chain $index meets [$element getName] of chain [dict get $on_chain [$element getName]] again"
      break
    }
    dict set on_chain [$element getName] $index
    lappend elements $element
    set loads [chain_loads [[$element findITerm [expr {[string match DLL* [[$element getMaster] getName]] ? "Q" : "QN"}]] getNet]]
  }
}
set complete [dict size $chains]
verdict [expr {$complete == 8}] scan-chains \
  "$complete of 8 chains run from scan_in\[i\] to scan_out\[i\], breaks: [expr {[llength $breaks] ? [lrange $breaks 0 7] : "none"}]"

# balance, in flops
set lengths {}
dict for {index elements} $chains {
  lappend lengths [llength [lsearch -all -glob [lmap element $elements { [$element getMaster] getName }] SDF*]]
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
verdict [expr {$complete == 8 && $longest > 0 && ($longest - $shortest) <= 0.05 * $longest}] scan-balance \
  "flops per complete chain: [expr {[llength $lengths] ? $lengths : "none"}], target within 5% of the longest"

# coverage: every scan flop on a chain, and nothing else
set missing 0
set covered 0
foreach inst $scan_flops {
  if {[dict exists $on_chain [$inst getName]]} {
    incr covered
  } else {
    incr missing
  }
}
verdict [expr {$missing == 0 && $covered == [llength $scan_flops]}] scan-coverage \
  "$covered of [llength $scan_flops] scan flops on a chain, $missing on none"

# lockups: a latch open on the low phase of the launching flop's tree, exactly where the tree changes
set crossings 0
set latches 0
set wrong {}
dict for {index elements} $chains {
  set launching ""
  set between {}
  foreach element $elements {
    set master [[$element getMaster] getName]
    set tree [chain_tree [[$element findITerm CLK] getNet]]
    if {$tree eq "none"} {
      lappend wrong "[$element getName] has no scan clock"
    }
    if {[string match DLL* $master]} {
      incr latches
      lappend between [list [$element getName] $tree]
      continue
    }
    if {$launching ne ""} {
      set launching_tree [chain_tree [[$launching findITerm CLK] getNet]]
      if {$launching_tree ne $tree} {
        incr crossings
        if {[llength $between] != 1 || [lindex $between 0 1] ne $launching_tree} {
          lappend wrong "chain $index, [$launching getName] ($launching_tree) to [$element getName] ($tree) through [llength $between] latches on [expr {[llength $between] ? [lmap latch $between { lindex $latch 1 }] : "no tree"}]"
        }
      } elseif {[llength $between]} {
        lappend wrong "chain $index, latch [lindex $between 0 0] inside the $tree tree"
      }
    }
    set launching $element
    set between {}
  }
}
verdict [expr {$complete == 8 && ![llength $wrong]}] scan-lockups \
  "$crossings tree crossings and $latches lockup latches in $complete complete chains, faults: [expr {[llength $wrong] ? [lrange $wrong 0 7] : "none"}]"

# ends: no chain ends on a synchronizer's first stage
set first_stage_ends {}
set later_stage_ends {}
dict for {index elements} $chains {
  set end [lindex $elements end]
  switch [chain_sync_stage $end] {
    first { lappend first_stage_ends "chain $index on [$end getName]" }
    later { lappend later_stage_ends "chain $index on [$end getName]" }
  }
}
verdict [expr {$complete == 8 && ![llength $first_stage_ends]}] scan-ends \
  "$complete complete chains, ends on a synchronizer first stage: [expr {[llength $first_stage_ends] ? $first_stage_ends : "none"}], on a later stage: [expr {[llength $later_stage_ends] ? $later_stage_ends : "none"}]"

puts "$::passed passed, $::failed failed"
exit [expr {$::failed ? 1 : 0}]
