# spoiled copies of the top's hand-off views, each of which the read-back must reject:
#   liberty  the late clock-to-output arc of m_axis_tvalid 10% slower
#   lef      the pins of lane0_rx_data and the VSS taps left out
#   sdc      the output delays of m_axis_tvalid left out
lassign $argv kind input output
set source [open $input]
set lines [split [read $source] \n]
close $source
set result {}
set changed 0

switch $kind {
  liberty {
    set in_pin 0
    set early 0
    set in_delay 0
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set in_pin [expr {$name eq "m_axis_tvalid"}]
      }
      if {[regexp {^\s*timing\(\)} $line]} {
        set early 0
        set in_delay 0
      }
      if {[regexp {sdf_cond} $line]} {
        set early 1
      }
      if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        set in_delay [expr {$in_pin && !$early}]
      } elseif {[regexp {_transition\(} $line]} {
        set in_delay 0
      }
      if {$in_delay && [regexp {^(\s*(?:values\()?")([^"]+)(".*)$} $line -> head values tail]} {
        set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value * 1.1}]}] ,]$tail
        incr changed
      }
      lappend result $line
    }
  }
  lef {
    set skipping 0
    foreach line $lines {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && ([string match {lane0_rx_data\[*\]} $name] || $name eq "VSS")} {
        set skipping 1
        set pin $name
        incr changed
      }
      if {!$skipping} {
        lappend result $line
      }
      if {$skipping && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set skipping 0
      }
    }
  }
  sdc {
    foreach line $lines {
      if {[regexp {^set_output_delay .*\[get_ports \{m_axis_tvalid\}\]$} $line]} {
        incr changed
        continue
      }
      lappend result $line
    }
  }
  default {
    error "no spoiled view of kind $kind"
  }
}

if {$changed == 0} {
  error "$input has nothing to spoil for $kind"
}
set target [open $output w]
puts -nonewline $target [join $result \n]
close $target
puts "$kind: $changed items changed in $output"
