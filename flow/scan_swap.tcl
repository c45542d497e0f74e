# every flop but the clock mux's own becomes a scan flop; chains are stitched after placement
source flow/scan_cells.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq "" || [stays_plain [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # until the chains are stitched, the scan input repeats the data input
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
