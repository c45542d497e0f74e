# Leaves of the engine clock whose registers take the edge far ahead of the latest register get one more
# buffer ahead of their leaf driver, on the routed design. The tree builder leaves the bank rows and the
# west end of the band up to 40 ps ahead of the east end, and the skew limit counts the latest late
# arrival against the earliest early arrival, so each leaf is judged by its early arrival at the slow
# corner, with the wires as extracted. Only the slow corner's libraries are read, so that early arrivals
# are that corner's.
set results $::env(RESULTS_DIR)
read_db $results/5_2_route.odb
foreach lib $::env(CRE_BALANCE_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/cre_full.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# registers and macros at most this far from the latest arrival are left alone; the skew limit is 80 ps
set balance_aim 75.0

# the added buffer delays a leaf by 20 to 26 ps late; a leaf that then ends past the latest arrival of the
# routed tree loses its buffer again
set buffer_delay 20.0
set buffer_cell BUFx4_ASAP7_75t_SL

proc extract_wires {} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_clock_balance.spef
  read_spef $::env(RESULTS_DIR)/5_2_clock_balance.spef
}

# latest late arrival and, per leaf net, the latest late and earliest early arrival of its sinks
proc eng_clk_leaves {} {
  set latest 0.0
  set leaves {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    if {"eng_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      utl::error FLW 936 "[get_full_name $pin]: no eng_clk arrival"
    }
    set latest [expr {max($latest, $late)}]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $leaves $net]} {
      lassign [dict get $leaves $net] net_late net_early
      set late [expr {max($late, $net_late)}]
      set early [expr {min($early, $net_early)}]
    }
    dict set leaves $net [list $late $early]
  }
  return [list $latest $leaves]
}

proc report_skew {label latest leaves} {
  set earliest [lindex [lsort -real [lmap item [dict values $leaves] { lindex $item 1 }]] 0]
  puts [format "clock balance: %s, latest late arrival %.1f ps, earliest early arrival %.1f ps, skew %.1f ps" \
    $label $latest $earliest [expr {$latest - $earliest}]]
}

# placement, routing and extraction after a set of edits
proc finish_edits {} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_clock_balance_drc.rpt -verbose 1
  extract_wires
}

extract_wires
lassign [eng_clk_leaves] latest leaves
report_skew "routed" $latest $leaves
set ceiling $latest

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
set tried {}
for {set round 1} {$round <= 4} {incr round} {
  set picked {}
  dict for {net arrivals} $leaves {
    lassign $arrivals late early
    if {$early < $ceiling - $balance_aim && $late + $buffer_delay <= $ceiling && ![dict exists $tried $net]} {
      lappend picked $net
    }
  }
  puts "clock balance: round $round, [llength $picked] leaves to move up"
  if {![llength $picked]} {
    break
  }

  global_route -start_incremental
  set buffers {}
  foreach net $picked {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::error FLW 937 "$net: no single leaf driver"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 938 "[$inst getName]: leaf driver without a clock input"
    }
    lassign [$inst getLocation] x y
    incr added
    set buffer [insert_buffer -net [[$input getNet] getName] -load_pins [list "[$inst getName]/[[$input getMTerm] getName]"] \
      -buffer_cell $buffer_cell -buffer_name clkbal_$added -net_name clkbal_net_$added \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    dict set buffers $net [get_full_name $buffer]
    dict set tried $net 1
  }
  finish_edits
  lassign [eng_clk_leaves] latest leaves

  # buffers that made their leaf the latest are taken out again
  set undone {}
  dict for {net buffer} $buffers {
    if {[lindex [dict get $leaves $net] 0] > $ceiling} {
      lappend undone $buffer
    }
  }
  if {[llength $undone]} {
    global_route -start_incremental
    remove_buffers [get_cells $undone]
    finish_edits
    lassign [eng_clk_leaves] latest leaves
  }
  report_skew "round $round, [expr {[dict size $buffers] - [llength $undone]}] buffers kept, [llength $undone] taken out" $latest $leaves
}

write_db $results/5_2_route_balanced.odb
