# outline of 1.6:1, long edges west and east, sized for the target utilization
source flow/scan_cells.tcl

# the timing repair of this step must keep to the flow's cells too
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area with every flop counted as the scan flop that replaces it, and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![stays_plain [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# the target holds for the routed layout, whose clock tree, repair buffers and taps add to the netlist's cells
set core_area [expr {($cell_area * $::env(CRE_CELL_GROWTH) + $macro_area) / ($::env(CRE_UTILIZATION) / 100.0)}]

# die of width w and height 1.6 w, core inset by the margin on every side
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CRE_CORE_MARGIN)
set aspect $::env(CRE_ASPECT_RATIO)
set b [expr {2 * $margin * (1 + $aspect)}]
set c [expr {4 * $margin * $margin - $core_area}]
set die_w [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set die_w [expr {ceil($die_w / $site_w) * $site_w}]
set die_h [expr {ceil($aspect * $die_w / $row_h) * $row_h}]

set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
puts [format "floorplan: cells %.1f um2 as scan flops, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_w $die_h]
