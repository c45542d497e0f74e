# pins by edge, each interface in bit order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x0 [expr {[$die xMin] / double($dbu)}]
set ::die_y0 [expr {[$die yMin] / double($dbu)}]
set ::die_x1 [expr {[$die xMax] / double($dbu)}]
set ::die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# bits of a port in index order, or the scalar port itself
proc bits {name} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      return [list $name]
    }
    if {[string first "$name\[" $term_name] == 0 && [regexp {\[([0-9]+)\]$} $term_name -> index]} {
      lappend found [list $index $term_name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 911 "no port $name"
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc half {name part} {
  set all [bits $name]
  set middle [expr {[llength $all] / 2}]
  if {$part eq "low"} {
    return [lrange $all 0 [expr {$middle - 1}]]
  }
  lrange $all $middle end
}

# spreads pins evenly from one coordinate to another along an edge
proc place_edge {edge layer pins from to} {
  set step [expr {($to - $from) / double([llength $pins])}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    switch $edge {
      west { set location [list $::die_x0 $position] }
      east { set location [list $::die_x1 $position] }
      south { set location [list $position $::die_y0] }
      north { set location [list $position $::die_y1] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# the west and east pins face the centre band between the bank rows
set bank_h 0
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster fakeram_256x128]
  if {$master ne "NULL"} {
    set bank_h [expr {[$master getHeight] / double($dbu)}]
  }
}
set band_y0 [expr {$core_y0 + $bank_h + 4}]
set band_y1 [expr {$core_y1 - $bank_h - 4}]
set centre_x [expr {($::die_x0 + $::die_x1) / 2}]

# ingress and link clocks, west
set west [concat \
  [half cpl_data low] [half cpl_hdr low] \
  [bits cpl_valid] [bits cpl_sop] [bits cpl_eop] \
  [bits eng_rst_n] [bits rate_sel] [bits lnk5_clk] [bits lnk4_clk] [bits pause_req] [bits pause_ack] \
  [half cpl_hdr high] [half cpl_data high]]
place_edge west M4 $west $band_y0 $band_y1

# release, east
set east [concat \
  [half rel_data low] \
  [bits rel_ready] [bits rel_valid] [bits rel_sop] [bits rel_eop] [bits rel_err] \
  [bits rel_last] [bits rel_tag] [bits rel_stream] \
  [half rel_data high]]
place_edge east M4 $east $band_y0 $band_y1

# tag port, north
set north [concat \
  [bits req_valid] [bits req_stream] [bits req_addr] [bits req_len] [bits req_ready] [bits req_tag]]
place_edge north M5 $north [expr {$centre_x - 12}] [expr {$centre_x + 12}]

# ahb-lite and scan, south
set south [concat \
  [bits scan_in] [bits scan_mode] [bits scan_en] [bits scan_clk] \
  [bits fab_clk] [bits ahb_hresetn] [bits ahb_hsel] [bits ahb_htrans] [bits ahb_hwrite] [bits ahb_hsize] \
  [bits ahb_hready] [bits ahb_haddr] [bits ahb_hwdata] [bits ahb_hrdata] [bits ahb_hreadyout] [bits ahb_hresp] \
  [bits scan_out]]
place_edge south M5 $south [expr {$centre_x - 30}] [expr {$centre_x + 30}]

# every port has its place
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$term getBPins]]} {
    utl::error FLW 912 "port [$term getName] has no edge"
  }
}
