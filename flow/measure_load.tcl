# routed layout at the slow corner with the constraints of one mode, clocks propagated
set results $::env(RESULTS)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set mode $::env(MODE)

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL input: $path is missing or empty"
    exit 1
  }
}

set def $results/$stage.def
need_file $def
source flow/views.tcl
read_def $def
foreach lib $::env(MEASURE_LIBS) {
  need_file $lib
  read_liberty $lib
}

# the constraints read the tree as built, and each file they source counts from the repository root
set sdc constraints/cre_$mode.sdc
need_file $sdc
set ::clock_tree_built 1
read_sdc $sdc

# parasitics: the flow's own extraction, else one made here from the routed wires
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set spef $results/$stage.spef
if {$parasitics eq "spef" && [file exists $spef]} {
  need_file $spef
  read_spef $spef
  set parasitics_source $spef
} elseif {$parasitics in {spef extract}} {
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  need_file $rules
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $rules
  file mkdir $::env(MEASURE_BUILD)
  set parasitics_source $::env(MEASURE_BUILD)/$stage.spef
  write_spef $parasitics_source
} elseif {$parasitics eq "placement"} {
  # unrouted stages only: wire parasitics estimated from the placement
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics_source "placement estimate"
} else {
  puts "FAIL input: parasitics '$parasitics' is none of spef, extract and placement"
  exit 1
}
puts "layout $def, mode $mode, slow corner, parasitics from $parasitics_source"
