source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/fill_procs.tcl

# one repair round on the filled layout, from the database of the stage before
set start_stage $::env(ECO_START)
set round $::env(ECO_ROUND)
set stage 10_eco_$round
set reports $results/reports
set report_file $reports/eco_$round.rpt

# targets
# Hold is aimed at 0.035 ns at the fast corner. This session's own extraction reads the hold slack of near-critical
# endpoints up to 29 ps higher than sign-off does, and flat timing at the top reads a block's hold up to 6 ps worse.
# Setup is aimed at 0.07 ns at the slow corner. At 120 MHz the SRAM capture paths read up to 72 ps better here than
# at sign-off, and 0.08 was kept. At 150 MHz the 2P clock pins lead by about 1 ns, and on the first layout closed at
# that period this session read the worst setup slack 41 ps lower than sign-off (+0.074 against +0.115 ns).
set hold_margin 0.035
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_margin 0.07
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}

source $flow_dir/eco_session.tcl

set before [class_figures]
set paths_before [list [worst_paths max func_slow 5] [worst_paths min func_fast 5]]
set failing [failing_classes $before]
set changes {}
set markers 0
set antennas 0

if {![llength $failing]} {
    # The database is taken as it is. The copy keeps the date of its source, so it is dated now, or make
    # would find it older than its stamp and run the stage again.
    file copy -force $results/$start_stage $results/$stage.odb
    file mtime $results/$stage.odb [clock seconds]
    set after $before
} else {
    begin_changes

    # repairs by class, sizing and buffering only
    if {[llength [failing_classes [dict filter $before key slew capacitance fanout]]]} {
        repair_design
    }
    if {[tcl::mathfunc::min {*}[lmap scene $slow_scenes { worst_slack -max -scene $scene }]] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
            -skip_last_gasp
    }
    if {[tcl::mathfunc::min {*}[lmap scene $fast_scenes { worst_slack -min -scene $scene }]] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }

    set changes [finish_changes 1]

    # extraction refuses shorts, so the figures after the repairs need clean routing
    set after {}
    if {$markers == 0} {
        read_parasitics
        set after [class_figures]
    }
}

# report
set failed [expr {[llength $after] ? [failing_classes $after] : {}}]
set channel [open $report_file w]
puts $channel "repair round $round from $start_stage"
puts $channel [format "targets: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner, slew, capacitance\
    and fanout within their limits at the slow corner" $setup_margin $hold_margin]
puts $channel ""
puts $channel [format "%-12s %-6s %12s %12s %7s %12s %12s %7s" class unit "worst before" "total before" below \
    "worst after" "total after" below]
foreach {class unit} {slew ns capacitance pF fanout loads setup ns hold ns} {
    lassign [dict get $before $class] worst total count
    set line [format "%-12s %-6s %12.4f %12.4f %7d" $class $unit $worst $total $count]
    if {[llength $after]} {
        lassign [dict get $after $class] worst total count
        append line [format " %12.4f %12.4f %7d" $worst $total $count]
    } else {
        append line [format " %12s %12s %7s" - - -]
    }
    puts $channel $line
}
puts $channel ""
if {![llength $failing]} {
    puts $channel "no class is below its target, so nothing was changed and $stage.odb is a copy of $start_stage"
} else {
    puts $channel "repaired: [join $failing {, }]"
    foreach {name count} $changes {
        puts $channel [format "%-20s %d" $name $count]
    }
    puts $channel [format "%-20s %d" "routing markers" $markers]
    puts $channel [format "%-20s %d" "antenna violations" $antennas]
    set kinds [dict create]
    foreach name $added {
        dict incr kinds "added [lindex [dict get $cells_after $name] 0]"
    }
    foreach name $resized {
        dict incr kinds "resized [lindex [dict get $cells_before $name] 0] to [lindex [dict get $cells_after $name] 0]"
    }
    dict for {kind count} $kinds {
        puts $channel [format "%-60s %d" $kind $count]
    }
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
set reasons [lmap class $failed { string cat "$class below target" }]
if {$markers > 0} {
    lappend reasons "$markers routing markers"
}
if {$antennas > 0} {
    lappend reasons "$antennas antenna violations"
}
if {[llength $reasons]} {
    puts $channel "result: FAIL, [join $reasons {, }]"
} else {
    puts $channel "result: pass"
}
close $channel
set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
write_resized $reports/resized_$stage.tsv

if {[llength $reasons]} {
    error "ECO failed: [join $reasons {, }]"
}
if {[llength $failing]} {
    save_stage $stage.odb
}
write_def $results/$stage.def
