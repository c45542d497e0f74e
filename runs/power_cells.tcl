# power of every cell of one routed layout under the workload activity, set up exactly as flow/measure_power.tcl
# sets it up, then the flops again with their clock pins stopped and with their data and scan pins stopped too;
# run from the repository root in openroad with the environment of make measure-power and POWER_OUT

# measure_power.tcl applies the activity of each run in turn and exits at its end; with the workload in both
# runs the workload activity stays applied, and its exit is caught here
set out $::env(POWER_OUT)
set ::env(IDLE_SAIF) $::env(WORKLOAD_SAIF)
rename exit measure_exit
proc exit {{code 0}} {
  return -code error "measure_power.tcl exit $code"
}
catch {source flow/measure_power.tcl} message
rename exit {}
rename measure_exit exit
puts "measure_power.tcl ended: $message"
if {![info exists power] || ![dict exists $power workload]} {
  puts "FAIL power-cells: measure_power.tcl stopped before the workload power"
  exit 1
}
set scene [sta::cmd_scene]

proc activity_of {pin} {
  if {$pin eq ""} {
    return {- -}
  }
  lassign [get_property $pin activity] density duty
  return [list [format %.6g $density] [format %.4g $duty]]
}

set phases [expr {[info exists ::env(POWER_PHASES)] ? $::env(POWER_PHASES) : "cells flops"}]

# the bank macros' inputs at the activity that the bench recorded on the sram wrapper's nets, in place of the
# activity that the power tool propagates to them through the logic in front
if {"macro_inputs" in $phases} {
  set names {wd_in wdata addr_in addr we_in we ce_in ce}
  set wanted [dict create]
  set bindings {}
  foreach inst [get_cells -filter "ref_name==fakeram_256x128" *] {
    set wrapper [string range [get_full_name $inst] 0 end-[string length .u_ram]]
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      set lib_pin [get_property $pin lib_pin_name]
      if {![regexp {^([a-z_]+)(\[\d+\])?$} $lib_pin -> base bit] || ![dict exists $names $base]} {
        continue
      }
      set key $wrapper.[dict get $names $base]$bit
      dict set wanted $key 1
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      lappend bindings $driver $key
    }
  }
  lassign [read_activity $::env(WORKLOAD_SAIF) $wanted] duration activity unparsed
  # every propagated figure is read before the first pin is set, since each setting starts the propagation anew
  set missing 0
  set propagated {}
  foreach {driver key} $bindings {
    if {![dict exists $activity $key] || $driver eq ""} {
      incr missing
      continue
    }
    lappend propagated [lindex [get_property $driver activity] 0]
  }
  if {$missing || ![llength $bindings]} {
    puts "FAIL power-cells: $missing of [expr {[llength $bindings] / 2}] bank macro inputs without recorded activity"
    exit 1
  }
  set channel [open $out/macro_inputs.txt w]
  foreach {driver key} $bindings before $propagated {
    lassign [dict get $activity $key] toggles low high
    set_power_activity -pins $driver -density [expr {$toggles / $duration * $scale}] \
      -duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    puts $channel [list [get_full_name $driver] $key $before [expr {$toggles / $duration}]]
  }
  close $channel
  lassign [sta::design_power $scene] internal switching leakage total \
    sequential_internal sequential_switching sequential_leakage sequential \
    combinational_internal combinational_switching combinational_leakage combinational \
    clock_internal clock_switching clock_leakage clock macro_internal macro_switching macro_leakage macro
  puts [format "power-cells: bank macro inputs at their recorded activity (%d pins): sequential %.3f, combinational %.3f (internal %.3f, switching %.3f, leakage %.3f), clock tree %.3f, macros %.3f mW" \
    [expr {[llength $bindings] / 2}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] \
    [expr {$combinational_internal * 1e3}] [expr {$combinational_switching * 1e3}] \
    [expr {$combinational_leakage * 1e3}] [expr {$clock * 1e3}] [expr {$macro * 1e3}]]
  set out $out/macro_inputs
  file mkdir $out
}

# clock tree cells of each branch as measure_power.tcl found them
set channel [open $out/branches.txt w]
foreach name [dict keys $branches] {
  foreach cell [lindex [dict get $branches $name] 0] {
    puts $channel "$name [get_full_name $cell]"
  }
}
close $channel

# every cell: power, and the activity of its outputs
if {"cells" ni $phases && "macro_inputs" ni $phases} {
  exit 0
}
set channel [open $out/cells.txt w]
set count 0
foreach inst [get_cells *] {
  set cell [get_lib_cells -of_objects $inst]
  if {$cell eq ""} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set outputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    lappend outputs [get_property $pin lib_pin_name] {*}[activity_of $pin]
  }
  puts $channel [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $total $outputs]
  incr count
}
close $channel
puts "power-cells: $count cells written"

# flops: activity and slew at their inputs
if {"flops" ni $phases} {
  exit 0
}
set flops [get_cells -filter "ref_name=~*DFF*||ref_name=~SDF*" *]
set channel [open $out/flops.txt w]
foreach inst $flops {
  set line [list [get_full_name $inst]]
  foreach name {CLK D SI SE} {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name==$name"]
    set slew -
    if {$pin ne ""} {
      catch {set slew [get_property $pin slew_max]}
    }
    lappend line $name {*}[activity_of $pin] $slew
  }
  puts $channel $line
}
close $channel
puts "power-cells: [llength $flops] flops"

# the same flops with no clock edge, then with no data or scan input toggles either
proc stop_pins {flops names} {
  foreach inst $flops {
    foreach name $names {
      set pin [get_pins -of_objects $inst -filter "lib_pin_name==$name"]
      if {$pin ne ""} {
        set_power_activity -pins $pin -density 0 -duty 0
      }
    }
  }
}
foreach {label names} {clock_stopped {CLK} inputs_stopped {D SI SE}} {
  stop_pins $flops $names
  set channel [open $out/flops_$label.txt w]
  foreach inst $flops {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set clock [lindex [get_property [get_pins -of_objects $inst -filter "lib_pin_name==CLK"] activity] 0]
    puts $channel [list [get_full_name $inst] $internal $switching $leakage $total $clock]
  }
  close $channel
  puts "power-cells: flops with $names stopped written"
}
exit 0
