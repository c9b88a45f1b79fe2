source [file join [file dirname [info script]] setup.tcl]

open_stage 6_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the SRAM clock pins leave the tree, which would balance them with the registers
# Each BIST clock pin must stay on the net of its port's functional clock pin, because the macro's
# read arcs start only at A_CLK and B_CLK. A BIST read is then timed from the right arrival.
set sram_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach {name bist_name} {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set bist_iterm [$inst findITerm $bist_name]
        if {$bist_iterm eq "NULL" || [$bist_iterm getNet] ne [$iterm getNet]} {
            error "[$inst getName]/$bist_name is not on the net of $name"
        }
        dict lappend sram_pins $inst $iterm $bist_iterm
        set sram_clock [[$iterm getNet] getName]
        $iterm disconnect
        $bist_iterm disconnect
    }
}
if {![dict size $sram_pins] || ![llength [get_clocks -quiet $sram_clock]]} {
    error "no SRAM clock pin found on a clock net"
}

# clock trees, at most 8 sinks a leaf for the kit's fanout limit
estimate_parasitics -placement
set cts_args {-sink_clustering_size 8 -sink_clustering_max_diameter 60}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# buffers of the free tree, before any clock gate, with their output arrival and place
proc tree_taps {clock} {
    set taps {}
    set pending [list [[$::block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] ||
                    [$master findMTerm GCLK] ne "NULL" || [string match sram_clock* [$inst getName]]} {
                continue
            }
            set output [$inst getFirstOutput]
            lappend pending [$output getNet]
            lappend taps [list [$output getNet] [slow_arrival [pin_of $output]] [centre_of [list $output]]]
        }
    }
    return $taps
}

# SRAM clock pins on early taps
# each SRAM gets its own buffer beside its clock pins, fed from a buffer of the free tree, so that
# its pins lead the register mean by about 0.6 ns at the slow corner. That leaves the 6.6 ns read
# room at its capture flop. The delay from a tap to the SRAM is only guessed from the distance,
# so the twelve taps that the guess ranks best are each tried and the measured best is kept.
set lead 0.6
set trials 12
set ::clock_tree_built 1
set target [expr {[mean_clock_arrival $sram_clock slow] - $lead}]
set taps [tree_taps $sram_clock]
set sram_buffers [dict create]
set candidates [dict create]
dict for {inst iterms} $sram_pins {
    lassign [centre_of $iterms] x y
    set index [dict size $sram_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    dict set sram_buffers $inst $buffer

    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival place
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        set length [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($dbu)}]
        set guess [expr {$arrival + 0.13 + 0.0003 * $length}]
        lappend ranked [list [expr {abs($guess - $target) + 0.0002 * $length}] $net]
    }
    dict set candidates $inst [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] { lindex $item 1 }]
}

proc feed {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

# tap trials
set results_of [dict create]
for {set trial 0} {$trial < $trials} {incr trial} {
    dict for {inst buffer} $sram_buffers {
        set net [lindex [dict get $candidates $inst] $trial]
        if {$net ne ""} {
            feed $buffer $net
        }
    }
    estimate_parasitics -placement
    dict for {inst buffer} $sram_buffers {
        set net [[$buffer findITerm A] getNet]
        set miss [expr {abs([slow_arrival [pin_of [lindex [dict get $sram_pins $inst] 0]]] - $target)}]
        dict lappend results_of $inst [list $miss $net]
    }
}

# the best tap of each SRAM that still has room for one more load under the fanout limit of 8
dict for {inst buffer} $sram_buffers {
    [$buffer findITerm A] disconnect
}
dict for {inst buffer} $sram_buffers {
    set chosen ""
    foreach result [lsort -real -index 0 [dict get $results_of $inst]] {
        set net [lindex $result 1]
        if {[llength [$net getITerms]] <= 8} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} {
        error "no tap with room for the clock buffer of [$inst getName]"
    }
    feed $buffer $chosen
}
estimate_parasitics -placement
set mean [mean_clock_arrival $sram_clock slow]
dict for {inst iterms} $sram_pins {
    foreach iterm $iterms {
        set arrival [slow_arrival [pin_of $iterm]]
        puts [format "cts: %-45s %+.3f ns from the register mean at the slow corner" \
            "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$arrival - $mean}]]
    }
}

# port budgets follow the tree from here on
# scan_en is left free so that hold is repaired on the shift paths too, and sign-off holds it by
# case analysis in each of its modes
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
# setup repair keeps the logic and its pin order, so that the routed netlist stays easy to prove
# equal to the RTL, and hold keeps 0.1 ns in hand, which the SRAM inputs at the fast corner need
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

report_clock_skew -scene slow > $results/reports/cts_skew.rpt
report_clock_skew -scene fast >> $results/reports/cts_skew.rpt
report_checks -path_delay max -scene slow -group_path_count 3 -digits 3 > $results/reports/cts_timing.rpt
report_checks -path_delay min -scene fast -group_path_count 3 -digits 3 >> $results/reports/cts_timing.rpt
report_worst_slack -max
report_worst_slack -min

save_stage 7_cts.odb
