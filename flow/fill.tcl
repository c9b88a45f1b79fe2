source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/fill_procs.tcl

set ::clock_tree_built 1
open_stage 9_recover.odb
set reports $results/reports

set start [clock milliseconds]
place_fill
report_fill [expr {([clock milliseconds] - $start) / 1000.0}]

# the placement check counts fill over a cell as a blockage
check_placement -verbose
set antennas [check_antennas -report_file $reports/antenna_filled.rpt]
if {$antennas > 0} {
    error "fill left $antennas antenna violations"
}
save_stage 10_fill.odb
write_def $results/10_fill.def
