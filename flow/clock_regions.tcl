# regions of the eng_clk sinks, by root gate: the bank rows and their pairs, the metadata copies, and the west
# and east halves of the core for the other branches
set clock_core [[ord::get_db_block] getCoreArea]
set clock_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::clock_x0 [expr {[$clock_core xMin] / double($clock_dbu)}]
set ::clock_x1 [expr {[$clock_core xMax] / double($clock_dbu)}]
set ::clock_y0 [expr {[$clock_core yMin] / double($clock_dbu)}]
set ::clock_y1 [expr {[$clock_core yMax] / double($clock_dbu)}]

proc clock_region {root name x y} {
  set centre_x [expr {($::clock_x0 + $::clock_x1) / 2}]
  set centre_y [expr {($::clock_y0 + $::clock_y1) / 2}]
  set side [expr {$x < $centre_x ? "west" : "east"}]
  switch $root {
    bank {
      set row [expr {$y < $centre_y ? "south" : "north"}]
      set pair [expr {min(3, int(4 * ($x - $::clock_x0) / ($::clock_x1 - $::clock_x0)))}]
      return $row$pair
    }
    meta {
      if {[regexp {g_copy\[([01])\]} $name -> copy]} {
        return [expr {$copy ? "east_copy" : "west_copy"}]
      }
      return $side
    }
    default {
      return $side
    }
  }
}
