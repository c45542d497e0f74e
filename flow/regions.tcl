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

# each bank's write side sits in the band right above its bank: its two write buffer entries and the cells that
# drive its write data pins. Left to the placer, those of the east banks sat by the ingress, and their write data
# crossed the pin edges of the banks between on M6. The read data registers of the pair at the west end of each
# row sit there too, because the release stands at the east edge and that read data otherwise crossed the pin
# edges of the next pair on M6. Other read data registers stay free, since at the channel mouths they brought the
# read buses into the band beside the release. The valid bits and pointers stay free, because the release's
# arbiter takes the busy bits from them in the same cycle.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set fill 0.45
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

set members {}
set read_data {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank_array\.g_bank\\?\[([0-9]+)\\?\]\.u_buf[01]\.} [$inst getName] -> number]} {
    dict lappend members $number $inst
  } elseif {[regexp {^u_bank_array\.br_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict lappend read_data [expr {$bit / 128}] $inst
  }
}

# the write data drivers: the cell on each pin and the cell before it, where each drives that net alone
proc sole_driver {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] eq "NULL"} {
      return [$iterm getInst]
    }
  }
  return ""
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  regexp {\[([0-9]+)\\?\]} [$inst getName] -> number
  foreach iterm [$inst getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [sole_driver [$iterm getNet]]
    if {$driver eq ""} {
      continue
    }
    dict lappend members $number $driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set before [sole_driver [$input getNet]]
        if {$before ne ""} {
          dict lappend members $number $before
        }
      }
    }
  }
  set box [$inst getBBox]
  lappend banks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $number]
}

foreach row {south north} {
  set row_banks {}
  foreach bank $banks {
    if {([lindex $bank 2] < $centre_y) == ($row eq "south")} {
      lappend row_banks $bank
    }
  }
  set row_banks [lsort -integer -index 0 $row_banks]
  for {set i 0} {$i < [llength $row_banks]} {incr i 2} {
    lassign [lindex $row_banks $i] west_x0 west_x1 y0 y1 west
    lassign [lindex $row_banks [expr {$i + 1}]] east_x0 east_x1 y0 y1 east
    foreach number [list $west $east] x0 [list $west_x0 $east_x0] x1 [list $west_x1 $east_x1] {
      set cells [dict get $members $number]
      # the west end pair
      if {$i == 0} {
        lappend cells {*}[dict get $read_data $number]
      }
      set cells [lsort -unique $cells]
      set area 0.0
      foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      }
      set depth [expr {int(ceil($area / $fill / ($x1 - $x0) / $row_h)) * $row_h}]
      if {$row eq "south"} {
        set box [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $depth}]]
      } else {
        set box [list $x0 [expr {$y0 - $halo - $depth}] $x1 [expr {$y0 - $halo}]]
      }
      set region [odb::dbRegion_create $block bank_$number]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region {*}$box
      set group [odb::dbGroup_create $region bank_$number]
      foreach inst $cells {
        $group addInst $inst
      }
      puts [format "regions: %d cells of bank %s in %.1f x %.1f um at (%.1f %.1f)" [llength $cells] $number \
        [expr {($x1 - $x0) / double($dbu)}] [expr {$depth / double($dbu)}] \
        [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]]
    }
  }
}
