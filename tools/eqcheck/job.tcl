set liberty [lassign $argv top clocks budget_seconds threads]

proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

puts "input_paths:"
puts {  - ['in/ref.v', 'in/ref.v.boxes']}
puts {  - ['in/net.v', 'in/ref.v.boxes']}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $liberty]"
puts "mode: replace"
# The reference writes x where no case item matches and for reads past the end of an array.
# Synthesis may give those any value, so they are taken as don't-care.
puts "golden_x: dont_care"
puts "coarse_cells: true"
puts "clock_gates: as_enables"
puts "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}
puts "constants: {scan_en: 0, test_mode: 0}"
puts {hints: ['in/stages']}
puts {report_json: 'report.json'}
puts {log_file: 'eqcheck.log'}
puts "budget_wall_s: $budget_seconds"
puts "threads: $threads"
