# the ingress's bank write registers (bw_data) sit in one cluster west of the centre, where the write data of all
# sixteen banks leaves for the bank regions; packed there, one M4 edge among their nets overflowed at global route.
# Two sites of padding on each side give their pins and wires room.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_ingress.bw_data*} [$inst getName]]} {
    lappend padded [$inst getName]
  }
}
set_placement_padding -instances [get_cells $padded] -left 2 -right 2
puts "placement padding: [llength $padded] bank write registers"
