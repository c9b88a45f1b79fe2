source [file join [file dirname [info script]] setup.tcl]

# one corner a session, because with both loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
if {![dict exists $libraries $corner]} {
    error "VIEW_CORNER must be slow or fast, not $corner"
}
lassign [dict get $libraries $corner] cell_library sram_corner
define_corners $corner
read_liberty -corner $corner $cell_library
foreach cell $sram_cells {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${cell}_$sram_corner.lib
}
read_db $results/10_final.odb
set views $results/views

# the functional constraints without set_driving_cell, whose slow-corner buffer would be counted
# into every arc of the model
set constraints $results/view_constraints
file mkdir $constraints
foreach name {func.sdc crossings.sdc} {
    set channel [open $root/constraints/$name]
    set text [read $channel]
    close $channel
    set channel [open $constraints/$name w]
    puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text ""]
    close $channel
}
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

read_spef $views/reindeer_det_$corner.spef
write_timing_model -library_name reindeer_det_$corner -cell_name reindeer_det $views/reindeer_det_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $views/reindeer_det.lef
}
