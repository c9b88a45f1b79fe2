source [file join [file dirname [info script]] .. flow setup.tcl]

# one corner a session, as the sign-off times them
set corner $::env(FILL_CORNER)
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
if {![dict exists $libraries $corner]} {
    error "FILL_CORNER must be slow or fast, not $corner"
}
lassign [dict get $libraries $corner] cell_library sram_corner
define_corners $corner
read_liberty -corner $corner $cell_library
foreach cell $sram_cells {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${cell}_$sram_corner.lib
}

read_physical_libraries
read_def $results/final.def
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set spef [file normalize $::env(FILL_SPEF)]
read_spef $spef

set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "fill_timing: %s %s setup %+.3f hold %+.3f" $corner [file tail $spef] $setup $hold]
puts $line
set channel [open $::env(FILL_OUT) w]
puts $channel $line
close $channel
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
