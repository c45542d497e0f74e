# one hand-off view of the routed block per session: the abstract, a mode's constraints or a timing model
set view $::env(VIEW)
set output $::env(VIEW_OUTPUT)
file delete -force $output

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "view input $path is missing or empty"
  }
}

# libraries of the corners that the view is written for
set corners $::env(VIEW_CORNERS)
if {[llength $corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
      need_file $lib
      read_liberty -corner $corner $lib
    }
  }
}

need_file $::env(VIEW_ODB)
read_db $::env(VIEW_ODB)

# abstract, and the port list that the other views are checked against
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  set ports [open $::env(VIEW_PORTS) w]
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    puts $ports "$port [get_property [get_ports $port] direction]"
  }
  close $ports
  exit
}

# the constraints see the tree as built, so clocks are propagated and the port budgets count from the mean
# arrival at the registers
set ::clock_tree_built 1
need_file $::env(VIEW_SDC)
read_sdc $::env(VIEW_SDC)
need_file $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

if {$view eq "sdc"} {
  write_sdc -digits 3 $output
} elseif {$view eq "lib"} {
  report_clock_latency -include_internal_latency -digits 1
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [current_design] $output
} else {
  error "no view named $view"
}
