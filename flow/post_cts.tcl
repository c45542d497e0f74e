# every sram clock pin hangs on the register tree below a root clock gate, not on a tree of its own
set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set root ""
  set trace {}
  for {set level 0} {$level < 20 && $root eq "" && $net ne "NULL"} {incr level} {
    set driver_inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      }
    }
    if {$driver_inst eq ""} {
      break
    }
    lappend trace [$driver_inst getName]
    if {[string match "u_gate_*" [$driver_inst getName]]} {
      set root [$driver_inst getName]
      break
    }
    set net NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  if {$root eq ""} {
    lappend faults "[$inst getName] (through [join $trace { }])"
  }
}
if {[llength $faults]} {
  utl::error FLW 931 "sram clock pins off the register tree: [join $faults {, }]"
}
puts "clock tree: every sram clock pin hangs below a root clock gate"

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
