# check_setup lists two kinds of endpoint as unconstrained that are not: an input port that
# drives nothing, which the timer takes as an endpoint of itself, and a pin that only a
# set_max_delay from an unclocked input bounds (a reset crossing), which report_checks times
# against that bound. Returns the endpoints left, then the others with their reason.
proc split_unconstrained {names} {
  set left {}
  set explained {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      set net [get_nets -quiet -of_objects $port]
      if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
        lappend explained "$name (an input that drives nothing)"
        continue
      }
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
      lappend explained "$name (bounded by a path delay only)"
      continue
    }
    lappend left $name
  }
  return [list $left $explained]
}
