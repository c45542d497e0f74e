# the port buffers that placement put in stay, so that every switching port keeps a buffer through the repairs
set kept {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {[$term getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    lappend kept [$inst getName]
  }
}
set_dont_touch [get_cells $kept]
puts "port buffers kept: [llength $kept]"
