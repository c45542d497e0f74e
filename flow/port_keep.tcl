# the port buffers and inverters that placement put in stay, so that every switching port keeps one through the
# repairs, which can otherwise fold a port inverter into the gate behind it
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
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    lappend kept [$inst getName]
  }
}
set_dont_touch [get_cells $kept]
puts "port buffers kept: [llength $kept]"
