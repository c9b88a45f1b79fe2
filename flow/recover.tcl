source [file join [file dirname [info script]] setup.tcl]

# sizing recovery on the routed layout, ahead of the fill and the repair rounds
set start_stage 9_route.odb
set stage 9_recover
set reports $results/reports
set report_file $reports/recover.rpt

# margins
# Recovery keeps the rounds' setup target of 0.07 ns plus what the fill costs the worst 150 MHz path, because a
# path left at +0.03 ns would end below zero once filled and the rounds would size it up again. The fill cost
# 55 ps on release 1.4 and 0.12 ns on the gated layout (0.143 ns before the fill, 0.022 ns after, predictor
# e0 to e1), so the margin is 0.19 ns. Hold keeps the rounds' target.
set setup_margin 0.19
set hold_margin 0.035

source $flow_dir/eco_session.tcl

proc worst_setup {} {
    tcl::mathfunc::min {*}[lmap scene $::slow_scenes { worst_slack -max -scene $scene }]
}

proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap scene $::fast_scenes { worst_slack -min -scene $scene }]
}

set before [class_figures]
set paths_before [list [worst_paths max func_slow 5] [worst_paths min func_fast 5]]
set setup_before [worst_setup]

# downsizing off the critical paths, sizes only, with the clock tree and the placement kept
set recover_args {}
if {[info exists ::env(RECOVER_ARGS)]} {
    set recover_args $::env(RECOVER_ARGS)
}
begin_changes
repair_timing -recover_power 100 -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal {*}$recover_args

# Paths that the router left below the margin are sized up to it here. From -0.08 ns after the fill, the first
# round reached only +0.067 ns on the predictor's bank to e1 paths and the flow stopped.
set setup_recovered [worst_setup]
if {$setup_recovered < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp
}
if {[worst_hold] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
set changes [finish_changes 0]

set after {}
if {$markers == 0} {
    read_parasitics
    set after [class_figures]
}

# report
set channel [open $report_file w]
puts $channel "sizing recovery from $start_stage"
puts $channel [format "margins: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" $setup_margin \
    $hold_margin]
puts $channel [format "worst setup on the router's view: %.4f ns before, %.4f ns after recovery alone" $setup_before \
    $setup_recovered]
puts $channel ""
puts $channel [format "%-12s %-6s %12s %12s %7s %12s %12s %7s" class unit "worst before" "total before" below \
    "worst after" "total after" below]
foreach {class unit} {slew ns capacitance pF fanout loads setup ns hold ns} {
    lassign [dict get $before $class] worst total count
    set line [format "%-12s %-6s %12.4f %12.4f %7d" $class $unit $worst $total $count]
    if {[llength $after]} {
        lassign [dict get $after $class] worst total count
        append line [format " %12.4f %12.4f %7d" $worst $total $count]
    }
    puts $channel $line
}
puts $channel ""
foreach {name count} $changes {
    puts $channel [format "%-20s %d" $name $count]
}
puts $channel [format "%-20s %d" "routing markers" $markers]
puts $channel [format "%-20s %d" "antenna violations" $antennas]
set kinds [dict create]
foreach name $resized {
    dict incr kinds "resized [lindex [dict get $cells_before $name] 0] to [lindex [dict get $cells_after $name] 0]"
}
foreach name $added {
    dict incr kinds "added [lindex [dict get $cells_after $name] 0]"
}
dict for {kind count} $kinds {
    puts $channel [format "%-60s %d" $kind $count]
}
puts $channel ""
foreach {title side scene index} {"worst setup, func slow" max func_slow 0 "worst hold, func fast" min func_fast 1} {
    puts $channel "$title, before:"
    puts $channel [join [lindex $paths_before $index] \n]
    if {[llength $after]} {
        puts $channel "$title, after:"
        puts $channel [join [worst_paths $side $scene 5] \n]
    }
}

set reasons {}
if {$markers > 0} {
    lappend reasons "$markers routing markers"
}
if {$antennas > 0} {
    lappend reasons "$antennas antenna violations"
}
if {[llength $after]} {
    lassign [dict get $after setup] worst
    if {$worst < min($setup_before, $setup_margin) - 1e-4} {
        lappend reasons [format "setup %.4f ns below the margin" $worst]
    }
    lassign [dict get $after hold] worst
    if {$worst < $hold_margin} {
        lappend reasons [format "hold %.4f ns below the margin" $worst]
    }
}
puts $channel [expr {[llength $reasons] ? "result: FAIL, [join $reasons {, }]" : "result: pass"}]
close $channel
set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
write_resized $reports/resized_$stage.tsv

if {[llength $reasons]} {
    error "recovery failed: [join $reasons {, }]"
}
save_stage $stage.odb
