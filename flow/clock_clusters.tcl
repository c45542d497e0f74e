# engine tree top level: an always-on stage beside the root gates, and one driver for each region of every
# branch's sinks; the tree builder then builds below each driver
source flow/clock_regions.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 946 "clock net [$net getName] has no driver"
}

proc clock_centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

proc clock_weight {sinks} {
  set weight 0
  foreach sink $sinks {
    incr weight [lindex $sink 3]
  }
  return $weight
}

proc new_clock_cell {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set scan_mux [$block findInst u_scan_mux_eng.u_mux]
set root_net [[$scan_mux findITerm Y] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_([a-z]+)\.u_icg$} [$inst getName] -> branch]} {
    dict set gates $branch $inst
  }
}
if {[dict size $gates] != 6} {
  utl::error FLW 945 "expected six root clock gates, found [dict size $gates]"
}

# the root gate is a stage of every gated branch, so the always-on sinks get a buffer of about its delay
# beside the gates
set gate_x 0
set gate_y 0
dict for {branch inst} $gates {
  lassign [$inst getLocation] x y
  incr gate_x $x
  incr gate_y $y
}
set gate_x [expr {$gate_x / 6}]
set gate_y [expr {$gate_y / 6}]
set aon_master [$db findMaster $::env(CRE_AON_STAGE)]
set aon_stage [new_clock_cell $aon_master clk_aon_stage $root_net $gate_x $gate_y]
set aon_net [[$aon_stage findITerm Y] getNet]
set moved 0
foreach iterm [clock_sinks $root_net] {
  set inst [$iterm getInst]
  if {$inst eq $aon_stage || [lsearch -exact [dict values $gates] $inst] >= 0} {
    continue
  }
  $iterm disconnect
  $iterm connect $aon_net
  incr moved
}
puts "clock clusters: always-on stage [$aon_master getName] takes $moved sinks"

# the scan mux drives one strong root buffer beside it, so that it sees one load
set eng_root_net $root_net
if {$::env(CRE_ROOT_BUFFER)} {
  set top_master [$db findMaster $::env(CRE_TOP_BUFFER)]
  lassign [$scan_mux getLocation] mux_x mux_y
  set root_buffer [new_clock_cell $top_master clk_eng_root $root_net $mux_x $mux_y]
  set eng_root_net [[$root_buffer findITerm Y] getNet]
  foreach iterm [clock_sinks $root_net] {
    if {[$iterm getInst] ne $root_buffer} {
      $iterm disconnect
      $iterm connect $eng_root_net
    }
  }
}
set top_nets [list [$eng_root_net getName]]
set branches [dict create aon $aon_net]
dict for {branch inst} $gates {
  dict set branches $branch [[$inst findITerm GCLK] getNet]
}

# sinks by region, leaf gates apart from registers and srams since a leaf gate and its buffer are one stage
set min_sinks $::env(CRE_CLUSTER_MIN_SINKS)
set cluster_master [$db findMaster $::env(CRE_CLUSTER_DRIVER)]
set cluster_nets {}
dict for {branch net} $branches {
  if {$branch ni $::env(CRE_CLUSTER_BRANCHES)} {
    continue
  }
  set clusters {}
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set kind [expr {[string match *.u_gate.u_icg [$inst getName]] && $::env(CRE_CLUSTER_KINDS) ? "gates" : "registers"}]
    set region [clock_region $branch [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set weight 1
    if {$kind eq "gates"} {
      set weight [llength [clock_sinks [[$inst findITerm GCLK] getNet]]]
    }
    dict lappend clusters "$region $kind" [list $iterm $x $y $weight]
  }

  # a cluster below the minimum joins the nearest larger one of its branch
  set large [dict filter $clusters script {key sinks} { expr {[clock_weight $sinks] >= $min_sinks} }]
  if {![dict size $large]} {
    set large $clusters
  }
  dict for {key sinks} $clusters {
    if {[dict exists $large $key]} {
      continue
    }
    lassign [clock_centroid $sinks] x y
    set nearest ""
    dict for {other other_sinks} $large {
      lassign [clock_centroid $other_sinks] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    dict set large $nearest [concat [dict get $large $nearest] $sinks]
  }

  dict for {key sinks} $large {
    lassign $key region kind
    lassign [clock_centroid $sinks] x y
    set driver [new_clock_cell $cluster_master clkroot_${branch}_${region}_${kind} $net $x $y]
    set cluster_net [[$driver findITerm Y] getNet]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $cluster_net
    }
    if {$kind eq "registers" || [llength $sinks] > $::env(CRE_GATES_DIRECT)} {
      lappend cluster_nets [$cluster_net getName]
    } else {
      lappend top_nets [$cluster_net getName]
    }
    puts [format "clock clusters: %s %s %s, %d sinks, %d registers, at (%.1f, %.1f) um" $branch $region $kind [llength $sinks] \
      [clock_weight $sinks] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

if {$::env(CRE_TREE_MODE) eq "whole"} {
  if {$::env(CRE_ROOT_BUFFER)} {
    set_dont_touch [get_nets [list [$root_net getName] [$eng_root_net getName]]]
    set_dont_touch [get_cells clk_eng_root]
  }
  set_dont_touch [get_cells {clk_aon_stage clkroot_*}]
  puts "clock clusters: [llength $cluster_nets] clusters, the tree builder builds the whole tree"
  return
}

# clusters beyond the reach of their root cell are driven through one buffer for each quarter around it,
# placed halfway between the root cell and the drivers of that quarter
set reach [expr {$::env(CRE_TOP_REACH) * $dbu}]
set quarter_master [$db findMaster $::env(CRE_CLUSTER_DRIVER)]
set top_nets [concat $top_nets [lmap net [dict values $branches] { $net getName }]]

dict for {branch net} $branches {
  set root [clock_driver_inst $net]
  lassign [$root getLocation] root_x root_y
  set quarters {}
  foreach iterm [clock_sinks $net] {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) > $reach} {
      set quarter [expr {$y < $root_y ? "south" : "north"}][expr {$x < $root_x ? "west" : "east"}]
      dict lappend quarters $quarter [list $iterm $x $y 1]
    }
  }
  dict for {quarter sinks} $quarters {
    lassign [clock_centroid $sinks] x y
    set x [expr {($x + $root_x) / 2}]
    set y [expr {($y + $root_y) / 2}]
    set buffer [new_clock_cell $quarter_master clkquarter_${branch}_${quarter} $net $x $y]
    set quarter_net [[$buffer findITerm Y] getNet]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $quarter_net
    }
    lappend top_nets [$quarter_net getName]
    puts [format "clock clusters: %s %s quarter buffer for %d drivers at (%.1f, %.1f) um" $branch $quarter \
      [llength $sinks] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

# a leaf gate and one buffer behind it make a leaf stage: the buffer sits at the slice's registers
set leaf_count 0
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match *.u_gate.u_icg [$inst getName]]} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [clock_sinks $gate_net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y 1]
  }
  if {![llength $sinks]} {
    continue
  }
  set master [$db findMaster [expr {[llength $sinks] > $::env(CRE_LEAF_SMALL) ? $::env(CRE_LEAF_BUFFER) : $::env(CRE_LEAF_BUFFER_SMALL)}]]
  lassign [clock_centroid $sinks] x y
  incr leaf_count
  set buffer [new_clock_cell $master clkleaf_$leaf_count $gate_net $x $y]
  set leaf_net [[$buffer findITerm Y] getNet]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend leaf_nets [$gate_net getName] [$leaf_net getName]
}
puts "clock clusters: $leaf_count leaf gates with a buffer each"

# the top level and the leaf stages stay as built; trees go on the clusters and the fabric tree
set_dont_touch [get_nets [concat [list [$root_net getName]] $top_nets $leaf_nets]]
set_dont_touch [get_cells {clk_eng_root clk_aon_stage clkroot_* clkquarter_* clkleaf_*}]
set tree_nets [concat $cluster_nets [list [[[[$block findInst u_scan_mux_fab.u_mux] findITerm Y] getNet] getName]]]
append ::env(CTS_ARGS) " -clk_nets {$tree_nets}"
puts "clock clusters: [llength $cluster_nets] clusters, trees on [llength $tree_nets] nets"
