set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(CHECK_LEVEL)
set peak_share 0.56
set failures 0
set checked 0

proc result {item passed text} {
  global failures checked
  incr checked
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# Each supply net's segment currents at peak load, from a drop analysis of the routed layout,
# against the technology LEF's DC limit of every wire and via. 56% at peak is 70% at 1.25
# times peak, since the currents scale with the load.
if {[catch {
  source flow/current_density.tcl
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  read_kit_layers
  foreach net {VDD VSS} {
    set currents $::env(CHECK_$net)
    puts "$net currents from $currents"
    set ratios [current_density [$block findNet $net] $currents]
    if {[dict size $ratios] == 0} {
      error "no segment of $net in $currents"
    }
    puts [format "left out: %d pieces of %s inside standard cells' supply pins, at most %.3g A each" \
      $::cell_pieces $net $::cell_current]
    foreach layer [lsort -command compare_numbers [dict keys $ratios]] {
      lassign [dict get $ratios $layer] ratio place
      result "$net $layer" [expr {$ratio <= $peak_share}] [format "%.1f%% of the DC limit at peak, %.1f%% at 1.25 times peak, worst at %s" \
        [expr {100 * $ratio}] [expr {125 * $ratio}] $place]
    }
  }
} message]} {
  puts "FAIL the check could not run: $message"
  exit 2
}
puts "$level: $checked layers and nets, $failures over [expr {round(100 * $peak_share)}]% of the limit at peak"
exit [expr {$failures > 0}]
