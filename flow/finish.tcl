source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage $::env(FINISH_START)
set_propagated_clock [all_clocks]
set reports $results/reports

# routing must be clean before anything is handed off
set channel [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/antenna_final.rpt]
if {$markers > 0 || $antennas > 0} {
    error "routing left $markers markers and $antennas antenna violations"
}

# timing on extracted wires, in the sign-off's functional mode with scan_en held low
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_checks -path_delay max -scene slow -group_path_count 5 -digits 3 > $reports/final_timing.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 3 >> $reports/final_timing.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage 11_final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_*} $results/final.v
write_sdc $results/final.sdc
