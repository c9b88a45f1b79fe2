source [file join [file dirname [info script]] setup.tcl]

set density 0.60

set step $::env(PLACE_STEP)
if {$step eq "global"} {
    # a first placement that serves only to stitch the scan chains by location
    open_stage 3_pdn.odb
    source $flow_dir/collars.tcl
    if {[info exists ::env(LOOP_REGION)] && $::env(LOOP_REGION)} {
        source $flow_dir/loop_region.tcl
    }
    global_placement -density $density
    save_stage 4_global.odb
} elseif {$step eq "final"} {
    open_stage 5_stitch.odb

    # every endpoint constrained, with the chains stitched
    # check_setup counts an endpoint that only an asynchronous input reaches as unconstrained, even where
    # a set_max_delay bounds it (the start synchronizer behind mbist_start), so such an endpoint is taken
    # as constrained when that bound times a path to it.
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
        > $results/reports/check_setup.rpt
    set channel [open $results/reports/check_setup.rpt]
    set findings [split [string trim [read $channel]] \n]
    close $channel
    set open_ends {}
    set section ""
    foreach line $findings {
        if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
            set section unconstrained
        } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {![llength $pin] || ![llength [find_timing_paths -to $pin -path_delay max]]} {
                lappend open_ends $name
            } else {
                puts "place: $name is bounded by a set_max_delay alone"
            }
        } elseif {$line ne ""} {
            set section ""
            lappend open_ends $line
        }
    }
    if {[llength $open_ends]} {
        error "the constraints leave paths open, see reports/check_setup.rpt"
    }

    # Spare gates for metal-only changes are fixed on their grid before the timing-driven placement,
    # which then places the logic around them. Legalized after it instead, they moved by up to 27 um.
    source $flow_dir/spares.tcl

    global_placement -timing_driven -density $density
    save_stage 6_1_global.odb

    estimate_parasitics -placement
    buffer_ports
    repair_design
    save_stage 6_2_repair.odb

    detailed_placement
    improve_placement
    check_placement -verbose
    global_connect
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $results/reports/power_grid_placed_$net.rpt
    }

    # collars against their macros' pins
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set macros [find_macros $block]
    set report [open $results/reports/collars.rpt w]
    set collars 0
    foreach group [$block getGroups] {
        if {![regexp {^collar_(.+)$} [$group getName] -> role]} {
            continue
        }
        incr collars
        lassign [pin_edge [dict get $macros $role]] side pin_x pin_y
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set total 0.0
        set outside 0
        foreach inst [$group getInsts] {
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            set total [expr {$total + hypot($x - $pin_x, $y - $pin_y) / $dbu}]
            if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] ||
                    [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
                incr outside
            }
        }
        set count [llength [$group getInsts]]
        set line [format "collar %-4s %4d cells in (%.2f %.2f) to (%.2f %.2f) um, %d outside, mean %.1f um from the pin centre (%.2f %.2f) on the %s edge" \
            $role $count [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $outside \
            [expr {$count ? $total / $count : 0.0}] [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] $side]
        puts $report $line
        puts $line
    }
    close $report
    if {$collars != [dict size $macros]} {
        error "$collars collar regions for [dict size $macros] macros"
    }
    save_stage 6_place.odb
    write_def $results/6_place.def
    write_verilog $results/6_place.v
} else {
    error "PLACE_STEP must be global or final, not $step"
}
