lassign $argv source copy chain

set file [open $source r]
set text [read $file]
close $file

# cell instances: master, name and pin connections, with the offset of each statement
set statements [split $text ";"]
set index 0
foreach statement $statements {
  if {[regexp {^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name connections]} {
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      dict set pins $pin [string trim $net]
    }
    set cell($name) [list $master $pins $index]
    foreach pin {X Y Q Q_N} {
      if {[dict exists $pins $pin]} {
        set driver([dict get $pins $pin]) $name
      }
    }
  } elseif {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source_net]} {
    set alias($target) $source_net
  }
  incr index
}

# back from the scan output through buffers, inverters and scan registers to the scan input
set net "scan_out\[$chain\]"
set registers {}
set inverters 0
while {$net ne "scan_in\[$chain\]"} {
  if {[info exists alias($net)]} {
    set net $alias($net)
    continue
  }
  if {![info exists driver($net)]} {
    error "chain $chain: net $net has no driver"
  }
  set name $driver($net)
  lassign $cell($name) master pins
  switch -regexp -- $master {
    {^sg13g2_(buf|dlygate)} { set net [dict get $pins A] }
    {^sg13g2_inv_} {
      incr inverters
      set net [dict get $pins A]
    }
    {^sg13g2_sdfrbpq?_} {
      lappend registers $name
      set net [dict get $pins SCD]
    }
    default { error "chain $chain passes through $master $name" }
  }
}
set length [llength $registers]
puts "chain $chain: $length registers and $inverters inverters traced from scan_out\[$chain\] back to scan_in\[$chain\]"

# open the scan data input halfway along
set position [expr {$length / 2}]
set name [lindex $registers $position]
set statement_index [lindex $cell($name) 2]
set statement [lindex $statements $statement_index]
regsub {\.SCD\([^()]*\)} $statement {.SCD(scan_break)} statement
lset statements $statement_index $statement
set text [join $statements ";"]
set header_end [string first ");" $text]
set text "[string range $text 0 [expr {$header_end + 1}]]\n wire scan_break;[string range $text [expr {$header_end + 2}] end]"

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "opened the scan data input of $name, $position registers before scan_out\[$chain\], in $copy"
