# laypnr: the candidate netlist for eqcheck, without the scan outputs that only the layout drives
read_db $::env(CRE_ODB)
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(CRE_NET)
