# sixteen banks in a north and a south row of mirrored pairs, metadata copies at the ends of the centre band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# site grid, so that rows and macros line up
set site [lindex [$block getRows] 0]
set site_w [expr {[[$site getSite] getWidth] / double($dbu)}]
set row_h [expr {[[$site getSite] getHeight] / double($dbu)}]
proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# banks by the number in their name
set banks {}
set metadata {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> number
    dict set banks $number $inst
    set bank_w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set bank_h [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  } elseif {$master eq "fakeram7_256x32"} {
    lappend metadata $inst
  }
}
if {[dict size $banks] != 16 || [llength $metadata] != 2} {
  utl::error FLW 901 "expected 16 data banks and 2 metadata macros, found [dict size $banks] and [llength $metadata]"
}

# a pair shares one channel for the pins of both banks; widths in whole sites
set bank_sites [expr {int(ceil($bank_w / $site_w - 1e-6))}]
set channel_sites [expr {int(round(8.0 / $site_w))}]
set pair_sites [expr {2 * $bank_sites + $channel_sites}]
# the back edges of neighbouring pairs keep their M4 pins and obstructions apart
set split_sites [expr {int(round(0.54 / $site_w))}]
set core_sites [expr {int(floor(($core_x1 - $core_x0) / $site_w + 1e-6))}]
set gap_sites [expr {$core_sites - 4 * $pair_sites - 2 * $split_sites}]
if {$gap_sites * $site_w < 14} {
  utl::error FLW 902 "core too narrow for four bank pairs: centre gap [format %.1f [expr {$gap_sites * $site_w}]] um"
}

# slot x positions, west to east: two pairs at each side, the gap between them at the centre
set slots {}
foreach pair {0 1 2 3} {
  set pair_start [expr {$pair * $pair_sites + ($pair >= 2 ? $gap_sites + $split_sites : 0) + ($pair % 2) * $split_sites}]
  lappend slots [expr {$core_x0 + $pair_start * $site_w}]
  lappend slots [expr {$core_x0 + ($pair_start + $bank_sites + $channel_sites) * $site_w}]
}

# south row holds banks 0 to 7 west to east, north row 8 to 15 east to west, so that neighbours in bank order stay close
set south_y [snap $core_y0 $core_y0 $row_h]
set north_y [snap [expr {$core_y1 - $bank_h}] $core_y0 $row_h]
for {set slot 0} {$slot < 8} {incr slot} {
  set x [lindex $slots $slot]
  set west_of_channel [expr {$slot % 2 == 0}]
  set south [dict get $banks $slot]
  set north [dict get $banks [expr {15 - $slot}]]
  place_macro -macro_name [$south getName] -location [list $x $south_y] \
    -orientation [expr {$west_of_channel ? "MY" : "R0"}]
  place_macro -macro_name [$north getName] -location [list $x $north_y] \
    -orientation [expr {$west_of_channel ? "R180" : "MX"}]
}

# metadata copies inside the ends of the centre band, pins toward the logic
set end_strip 15.0
foreach inst $metadata {
  set meta_w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set meta_h [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [snap [expr {($core_y0 + $core_y1 - $meta_h) / 2}] $core_y0 $row_h]
  if {[string match "*meta_ing*" [$inst getName]]} {
    place_macro -macro_name [$inst getName] -orientation MY \
      -location [list [snap [expr {$core_x0 + $end_strip}] $core_x0 $site_w] $y]
  } else {
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list [snap [expr {$core_x1 - $end_strip - $meta_w}] $core_x0 $site_w] $y]
  }
}

foreach inst [concat [dict values $banks] $metadata] {
  $inst setPlacementStatus FIRM
}
