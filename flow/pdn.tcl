# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: cell rails on M1 and M2, straps on M5 and M6, a mesh on M8 and M9 whose straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# the read buses cross the banks on M6, so its straps are narrowed to 0.16 um to leave them more tracks
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so sparse M7 straps join them
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0

# the default via arrays above M6 break the cut spacing of V6, V7 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# srams: M5 straps cross each macro and reach its M4 supply pins, the core M6 straps pass over
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
# the core straps stop at the macro grid's halo, and a strap's first via needs room inside the strap; with the
# rows' halo of 1 um the bottom rail of the band's first row above the south banks lies 1.05 um from them and
# got no via to any M5 strap, so the halo above and below the macros leaves 0.2 um more than the nearest rail
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_gap 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$row_box yMin] >= [$box yMax]} {
      set rail_gap [expr {min($rail_gap, [$row_box yMin] - [$box yMax])}]
    } elseif {[$row_box yMax] <= [$box yMin]} {
      set rail_gap [expr {min($rail_gap, [$box yMin] - [$row_box yMax])}]
    }
  }
}
set halo_y [expr {min($::env(MACRO_ROWS_HALO_Y), $rail_gap / double($dbu) - 0.2)}]
puts [format "power grid: rails from %.3f um of the macros, macro grid halo %.3f um above and below" \
  [expr {$rail_gap / double($dbu)}] $halo_y]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -grid_over_boundary \
  -halo [list $::env(MACRO_ROWS_HALO_X) $halo_y $::env(MACRO_ROWS_HALO_X) $halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
