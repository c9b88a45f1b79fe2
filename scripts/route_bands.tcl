source [file join [file dirname [info script]] .. flow setup.tcl]

# the congestion map's two hot bands, from the placed macros: the east end of the CF stack and the
# west end of the RL1 and CS stack, each reaching 150 um into the logic and 100 um over the macros
proc macro_box {macros roles} {
    set box {}
    foreach role $roles {
        set bbox [[dict get $macros $role] getBBox]
        set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq ""} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            lassign $corners a0 b0 a1 b1
            set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
    return $box
}

proc bands {block} {
    set dbu [$block getDefUnits]
    set macros [find_macros $block]
    set reach [expr {150 * $dbu}]
    set overlap [expr {100 * $dbu}]
    set margin [expr {40 * $dbu}]
    lassign [macro_box $macros {CF0 CF1 CF2}] x0 y0 x1 y1
    set result [dict create "CF east end" [list [expr {$x1 - $overlap}] [expr {$y0 - $margin}] \
        [expr {$x1 + $reach}] [expr {$y1 + $margin}]]]
    lassign [macro_box $macros {RL1 CS}] x0 y0 x1 y1
    dict set result "RL1/CS west end" [list [expr {$x0 - $reach}] [expr {$y0 - $margin}] \
        [expr {$x0 + $overlap}] [expr {$y1 + $margin}]]
    return $result
}

proc band_of {bands x y} {
    dict for {name box} $bands {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return "rest of the block"
}

# band that a route's bounding box reaches into
proc wire_band {bands wire} {
    set box [$wire getBBox]
    dict for {name band} $bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return $name
        }
    }
    return "rest of the block"
}

set step $::env(BANDS_STEP)
set out $::env(BANDS_OUT)
set report [open $out w]

if {$step eq "violations"} {
    # detailed routing as the route stage runs it, with the same thread count since the passes differ with
    # it. The router writes no markers of its first pass, so they are counted from the second on.
    set ::clock_tree_built 1
    open_stage 8_grt.odb
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set_global_routing_layer_adjustment Metal2 0.6
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.05
    set_global_routing_layer_adjustment Metal5 0.15
    set markers_file [file rootname $out]_passes.rpt
    foreach old [glob -nocomplain $markers_file-*.rpt] {
        file delete $old
    }
    detailed_route -output_drc $markers_file -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

    set bands [bands $block]
    dict for {name box} $bands {
        puts $report [format "band %-18s %.1f %.1f %.1f %.1f um" $name {*}[lmap value $box {expr {$value / double($dbu)}}]]
    }
    set pass 1
    while {[file exists $markers_file-$pass.rpt]} {
        set channel [open $markers_file-$pass.rpt]
        set text [read $channel]
        close $channel
        set counts [dict create]
        set total 0
        foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
            set type [string trim [lindex [split $entry \n] 0]]
            if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                    $entry -> x0 y0 x1 y1 layer]} {
                error "unread marker: $entry"
            }
            set band [band_of $bands [expr {($x0 + $x1) / 2.0 * $dbu}] [expr {($y0 + $y1) / 2.0 * $dbu}]]
            dict incr counts "$band|$layer $type"
            incr total
        }
        puts $report "after pass [expr {$pass + 1}]: $total markers"
        foreach key [lsort [dict keys $counts]] {
            lassign [split $key |] band kind
            puts $report [format "    %-18s %-22s %5d" $band $kind [dict get $counts $key]]
        }
        incr pass
    }
    if {$pass == 1} {
        error "no report of a routing pass beside $markers_file"
    }
} elseif {$step eq "detours"} {
    # routed length of each two-pin signal net against the half perimeter of its pins
    open_stage 11_final.odb
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set bands [bands $block]
    set stats [dict create]
    set worst {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set points {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $points] != 2} {
            continue
        }
        lassign $points first second
        set hpwl [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
        if {$hpwl < 20 * $dbu} {
            continue
        }
        set wire [$net getWire]
        set length [$wire getLength]
        set band [wire_band $bands $wire]
        set ratio [expr {double($length) / $hpwl}]
        dict incr stats "$band|nets"
        dict set stats "$band|ratio" [expr {[dict exists $stats "$band|ratio"] ? [dict get $stats "$band|ratio"] + $ratio : $ratio}]
        set excess [expr {($length - $hpwl) / double($dbu)}]
        if {$ratio > 1.5 && $excess > 20} {
            dict incr stats "$band|detours"
            lappend worst [list $excess $ratio $band [$net getName]]
        }
    }
    if {![dict exists $stats "rest of the block|nets"]} {
        error "no two-pin routed net found"
    }
    puts $report "two-pin signal nets of at least 20 um, routed length against the half perimeter of the pins,"
    puts $report "by the band that the route's bounding box reaches into"
    puts $report "a detour is a net longer than 1.5 times that and by more than 20 um"
    puts $report [format "%-18s %6s %10s %8s" band nets "mean ratio" detours]
    foreach band [concat [dict keys $bands] [list "rest of the block"]] {
        set nets [expr {[dict exists $stats "$band|nets"] ? [dict get $stats "$band|nets"] : 0}]
        set detours [expr {[dict exists $stats "$band|detours"] ? [dict get $stats "$band|detours"] : 0}]
        set mean [expr {$nets ? [dict get $stats "$band|ratio"] / $nets : 0}]
        puts $report [format "%-18s %6d %10.3f %8d" $band $nets $mean $detours]
    }
    puts $report "longest detours"
    foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
        lassign $item excess ratio band name
        puts $report [format "  %7.1f um over, ratio %5.2f, %-18s %s" $excess $ratio $band $name]
    }
} else {
    error "BANDS_STEP must be violations or detours, not $step"
}
close $report
