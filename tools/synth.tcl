set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# libraries, slow corner
set cells $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view $env(SYNTH_VIEWS) {
    read_liberty $view
}
read_liberty $srams/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef $srams/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# cells left out
# Scan flip-flops, the lockup latch and hold delay cells are placed by the layout flow. The kit calls sg13g2_sdfbbp_1 obsolete.
# Registers take the Q-only sg13g2_dfrbpq family, whose scan twins sg13g2_sdfrbpq are the same cells with a scan mux.
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
set_reset_inputs $env(SYNTH_RESETS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# sources
foreach module $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$env(SYNTH_RTL)
if {[llength $env(SYNTH_KEEP)]} {
    set_keep_hierarchy -in_place {*}$env(SYNTH_KEEP)
}

# functional mode
foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# synthesis keeps a late derate 5% over that of layout, as room for what placement and the clock tree lose
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort high -stages $out/stages

# netlist, records and the guide for equivalence
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
write_hints $out/stages

# reports
report_results > $out/$top.results.rpt
report_cell_usage > $out/$top.cells.rpt
report_estimate -path_count 4 > $out/$top.estimate.rpt
report_checks -path_count 20 -digits 3 > $out/$top.paths.rpt
report_check_types -digits 3 > $out/$top.rules.rpt
report_self_check > $out/$top.proof.rpt

# counts
set logic 0
set area 0.0
set flops 0
set gates 0
set macros {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} {
        lappend macros $master
        continue
    }
    incr logic
    set area [expr {$area + [get_property $cell area]}]
    if {[string match sg13g2_dfrbpq_* $master]} {
        incr flops
    }
    if {[string match sg13g2_slgcp_* $master]} {
        incr gates
    }
}
set counts [open $out/$top.counts.txt w]
puts $counts "design $top"
puts $counts "cells $logic"
puts $counts "area_um2 [format %.1f $area]"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
foreach master [lsort -unique $macros] {
    puts $counts "macro $master [llength [lsearch -all -exact $macros $master]]"
}
close $counts
