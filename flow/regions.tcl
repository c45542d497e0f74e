# the tag allocator's registers sit in the gap of the north bank row, under the tag port pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# north banks, west to east, and the widest gap between them
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [[$inst getBBox] yMin] > $centre_y} {
    lappend north [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set north [lsort -integer -index 0 $north]
set gap {0 0}
for {set i 1} {$i < [llength $north]} {incr i} {
  set west_end [lindex $north [expr {$i - 1}] 1]
  set east_start [lindex $north $i 0]
  if {$east_start - $west_end > [lindex $gap 1] - [lindex $gap 0]} {
    set gap [list $west_end $east_start]
  }
}

# the top 40 um of the gap, so that the stream selection behind req_ready sits at the pins; the
# request copy (alloc_*) stays free, because it feeds the metadata copies at both ends of the band
set depth [expr {int(40.0 * [$block getDbUnitsPerMicron])}]
set region [odb::dbRegion_create $block tag_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [lindex $gap 0] [expr {[$core yMax] - $depth}] [lindex $gap 1] [$core yMax]
set group [odb::dbGroup_create $region tag_port]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_tag_alloc.*" [$inst getName]] && ![string match "u_tag_alloc.alloc_*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "regions: $members tag allocator registers in the tag port region"

# the clock root at the core centre: glitch-free mux with its synchronizers, scan mux, root gates and their enable registers
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set half_w [expr {int(6.0 * [$block getDbUnitsPerMicron])}]
set half_h [expr {int(3.0 * [$block getDbUnitsPerMicron])}]
set region [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half_w}] [expr {$centre_y - $half_h}] [expr {$centre_x + $half_w}] [expr {$centre_y + $half_h}]
set group [odb::dbGroup_create $region clock_root]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_clk_mux.*" $name] || [string match "u_scan_mux_eng.*" $name] || [string match "u_gate_*" $name] ||
      [regexp {^en_[a-z]+_q} $name]} {
    $group addInst $inst
    incr members
  }
}
puts "regions: $members clock root cells at the core centre"
