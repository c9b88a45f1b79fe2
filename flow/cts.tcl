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

# the clock port and the buffers of the free tree, before any clock gate, with their arrival and place
# The port's own net is a tap too, because a feed from the root buffer's output to the far corner of the
# core can miss the 2P lead by about the root buffer's delay.
proc tree_taps {clock} {
    set port [$::block findBTerm $clock]
    set taps [list [list [$port getNet] [slow_arrival [get_ports $clock]] [centre_of [list $port]]]]
    set pending [list [$port getNet]]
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
# Each SRAM gets its own buffer beside its clock pins, fed across the core by a feed buffer that sits
# at the clock port or at a buffer of the free tree, so that its pins lead the register mean at the slow
# corner. The feed buffer keeps the long wire off the tree, which would otherwise slow every register
# below the tap.
# A 2P read takes 6.95 ns with the derate, longer than the period, so a 2P macro (one with a B_CLK
# pin) leads by 1.0 to 1.05 ns and the step fails below 0.90. A 1P macro keeps about 0.6 ns, because
# an earlier CF clock would take the small margin of CF2 A_MEN. The delay from a tap is only guessed
# from the distance, so the twelve taps that the guess ranks best are each tried, the latest one that
# is not late is kept, and delay cells ahead of the SRAM buffer take up the rest.
set lead_2p 1.0
set least_lead_2p 0.90
set lead_1p 0.57
set band 0.05
set trials 12
set ::clock_tree_built 1
set taps [tree_taps $sram_clock]

proc lead_of {inst} {
    expr {[$inst findITerm B_CLK] ne "NULL" ? $::lead_2p : $::lead_1p}
}

# flops that capture a macro's read word
proc capture_clocks {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {[$load isInputSignal] && [[$other getMaster] isSequential]} {
                lappend pins [pin_of [$other findITerm CLK]]
            }
        }
    }
    return $pins
}

# time by which an SRAM's clock pins are ahead of their target, negative when late
# A 2P read is timed to its earliest capture flop, which can lie 0.2 ns ahead of the register mean,
# so a 2P macro leads that flop by the same time wherever it is clocked before the mean.
proc early_of {inst} {
    set reference [mean_clock_arrival $::sram_clock slow]
    if {[$inst findITerm B_CLK] ne "NULL"} {
        foreach pin [dict get $::capture_pins $inst] {
            set reference [expr {min($reference, [slow_arrival $pin])}]
        }
    }
    set pin [pin_of [lindex [dict get $::sram_pins $inst] 0]]
    expr {$reference - [lead_of $inst] - [slow_arrival $pin]}
}

proc connect_input {inst net} {
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

set sram_buffers [dict create]
set feeds [dict create]
set candidates [dict create]
set register_mean [mean_clock_arrival $sram_clock slow]
set capture_pins [dict create]
dict for {inst iterms} $sram_pins {
    dict set capture_pins $inst [capture_clocks $inst]
    set target [expr {$register_mean - [lead_of $inst]}]
    lassign [centre_of $iterms] x y
    set index [dict size $sram_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [clock_net sram_clock_net_$index]
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    dict set sram_buffers $inst $buffer

    set feed [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_feed_$index]
    $feed setPlacementStatus PLACED
    [$feed findITerm X] connect [clock_net sram_clock_feed_net_$index]
    connect_input $buffer [[$feed findITerm X] getNet]
    dict set feeds $inst $feed

    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival place
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        set length [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($dbu)}]
        set guess [expr {$arrival + 0.25 + 0.0003 * $length}]
        lappend ranked [list [expr {abs($guess - $target) + 0.0002 * $length}] $net $place]
    }
    dict set candidates $inst [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
        lrange $item 1 2
    }]
}

# the feed buffer stands at its tap's driver
proc feed_from {feed tap} {
    lassign $tap net place
    $feed setLocation {*}$place
    connect_input $feed $net
}

# tap trials, where a tap that is too early can still be trimmed but a late one cannot
set results_of [dict create]
for {set trial 0} {$trial < $trials} {incr trial} {
    dict for {inst feed} $feeds {
        set tap [lindex [dict get $candidates $inst] $trial]
        if {$tap ne ""} {
            feed_from $feed $tap
        }
    }
    estimate_parasitics -placement
    dict for {inst feed} $feeds {
        set early [early_of $inst]
        set miss [expr {$early >= 0 ? $early : 10.0 - $early}]
        dict lappend results_of $inst [list $miss [lindex [dict get $candidates $inst] $trial]]
    }
}

# the best tap of each SRAM that still has room for one more load under the fanout limit of 8
dict for {inst feed} $feeds {
    [$feed findITerm A] disconnect
}
dict for {inst feed} $feeds {
    set chosen ""
    foreach result [lsort -real -index 0 [dict get $results_of $inst]] {
        set tap [lindex $result 1]
        if {[llength [[lindex $tap 0] getITerms]] <= 8} {
            set chosen $tap
            break
        }
    }
    if {$chosen eq ""} {
        error "no tap with room for the clock feed of [$inst getName]"
    }
    feed_from $feed $chosen
}

# delay trims ahead of each SRAM buffer, the longest cell first and a shorter one wherever it overshoots
set trims {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set trial_trim [dict create]
set finished [dict create]
set count 0
for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {inst buffer} $sram_buffers {
        if {[dict exists $finished $inst]} {
            continue
        }
        set early [early_of $inst]
        if {[dict exists $trial_trim $inst]} {
            lassign [dict get $trial_trim $inst] trim size
            dict unset trial_trim $inst
            if {$early < 0} {
                set changed 1
                if {$size + 1 < [llength $trims]} {
                    incr size
                    $trim swapMaster [[ord::get_db] findMaster [lindex $trims $size]]
                    dict set trial_trim $inst [list $trim $size]
                } else {
                    set output [[$trim findITerm X] getNet]
                    connect_input $buffer [[$trim findITerm A] getNet]
                    odb::dbInst_destroy $trim
                    odb::dbNet_destroy $output
                    dict set finished $inst 1
                }
                continue
            }
        }
        if {$early <= $band} {
            dict set finished $inst 1
            continue
        }
        set trim [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $trims 0]] sram_clock_trim_$count]
        $trim setLocation {*}[$buffer getLocation]
        $trim setPlacementStatus PLACED
        connect_input $trim [[$buffer findITerm A] getNet]
        set net [clock_net sram_clock_trim_net_$count]
        [$trim findITerm X] connect $net
        connect_input $buffer $net
        dict set trial_trim $inst [list $trim 0]
        incr count
        set changed 1
    }
    if {!$changed} {
        break
    }
}

estimate_parasitics -placement
set mean [mean_clock_arrival $sram_clock slow]
set short {}
dict for {inst iterms} $sram_pins {
    foreach iterm $iterms {
        set arrival [slow_arrival [pin_of $iterm]]
        puts [format "cts: %-45s %+.3f ns from the register mean at the slow corner" \
            "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$arrival - $mean}]]
        if {[$inst findITerm B_CLK] ne "NULL" && $mean - $arrival < $least_lead_2p} {
            lappend short [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $short]} {
    error "2P clock pins lead the registers by less than $least_lead_2p ns: $short"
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
