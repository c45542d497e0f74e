# endpoints that no check times; the timer also lists the first stages behind
# asynchronous pins, which their set_max_delay times, so those are left out
proc unconstrained_endpoints {} {
  sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set found {}
  set listed 0
  foreach line [split $report "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listed 1
      continue
    }
    if {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
      set name [string map {[ \\[ ] \\]} $pin]
      set endpoint [concat [get_pins -quiet $name] [get_ports -quiet $name]]
      if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
        lappend found $pin
      }
    } else {
      set listed 0
    }
  }
  return $found
}
