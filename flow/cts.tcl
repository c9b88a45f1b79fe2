source [file join [file dirname [info script]] setup.tcl]

open_stage 6_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the SRAM clock pins leave the tree, which would balance them with the registers
# Each BIST clock pin must stay on the net of its port's functional clock pin, because the macro's
# read arcs start only at A_CLK. A BIST read is then timed from the right arrival.
set sram_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach {name bist_name} {A_CLK A_BIST_CLK} {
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

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# clock gates beside their registers
# Placement leaves a gate near its enable logic, up to about 660 um from the registers that it clocks. The
# tree treats each gate as a branch point, so every gate is moved to the centre of its own clock pins first,
# and the subtree below it starts among its registers. The gates stay FIRM while the tree is built, because
# the tree builder otherwise moved them up to 500 um back toward the trunk.
proc gated_pins {gate} {
    set pins {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
                lappend pins $iterm
            } elseif {[$master getName] ne "sg13g2_antennanp"} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $pins
}

proc distance_to {inst x y} {
    set box [$inst getBBox]
    expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($::dbu)}
}

set gate_moves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [$inst isFixed]} {
        continue
    }
    set pins [gated_pins $inst]
    if {![llength $pins]} {
        continue
    }
    lassign [centre_of $pins] x y
    lappend gate_moves $inst $x $y [distance_to $inst $x $y]
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
}
detailed_placement
foreach {inst x y before} $gate_moves {
    puts [format "cts: clock gate %-55s %6.1f um from the centre of its registers, %5.1f um after the move" \
        [$inst getName] $before [distance_to $inst $x $y]]
    $inst setPlacementStatus FIRM
}

# clock trees, with leaves of sg13g2_buf_2 and clusters of up to 8 sinks within 100 um (see the specification)
estimate_parasitics -placement
set cts_args {-sink_clustering_size 8 -sink_clustering_max_diameter 100 -sink_clustering_buffer sg13g2_buf_2
    -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args
foreach {inst x y before} $gate_moves {
    $inst setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::clock_tree_built 1

# root buffers of the fabric clock
# With gates on hclk, the tree builder leaves the port driving its first-level buffers and some gates
# directly, across the block and up to 10 loads against the fanout limit of 8, which no later repair touches
# on a clock net. The port's loads are therefore moved behind root buffers, at most 8 on each, split west to
# east.
foreach clock_port [list hclk] {
    set port_net [[$block findBTerm $clock_port] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads [list [lindex [centre_of [list $iterm]] 0] $iterm]
        }
    }
    set loads [lmap item [lsort -integer -index 0 $loads] { lindex $item 1 }]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set index 0} {$index < $groups} {incr index} {
        set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] root_buffer_${clock_port}_$index]
        set net [clock_net root_buffer_net_${clock_port}_$index]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $root setLocation {*}[centre_of $group]
        $root setPlacementStatus PLACED
        [$root findITerm A] connect $port_net
        [$root findITerm X] connect $net
        puts "cts: root buffer [$root getName] for [llength $group] loads of $clock_port"
    }
}
estimate_parasitics -placement

# arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# the clock port and the buffers of the free tree, before any clock gate, with their arrival and place
# The port's own net is a tap too, because a feed from the root buffer's output to the far corner of the
# core can miss the lead by about the root buffer's delay.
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
# A 1P read takes 5.46 ns with the derate, so every macro leads by about 0.6 ns. The lead takes up most
# of the hold that its inputs need at the slow corner (0.95 ns at A_DIN) and leaves the read 1.2 ns at
# 6.667 ns, while an earlier CF clock would take the small margin of CF2 A_MEN. The delay from a tap is only guessed
# from the distance, so the twelve taps that the guess ranks best are each tried, the latest one that
# is not late is kept, and delay cells ahead of the SRAM buffer take up the rest.
# With buf_2 leaves the placement estimate reads the register mean 0.127 ns later than the extracted
# routed layout does, while the SRAM feeds agree within 6 ps, so the lead is aimed 0.12 ns higher here.
set estimate_offset 0.12
set lead [expr {0.57 + $estimate_offset}]
set band 0.05
set trials 12
set taps [tree_taps $sram_clock]

# time by which an SRAM's clock pins are ahead of their target, negative when late
proc early_of {inst} {
    set pin [pin_of [lindex [dict get $::sram_pins $inst] 0]]
    expr {[mean_clock_arrival $::sram_clock slow] - $::lead - [slow_arrival $pin]}
}

proc connect_input {inst net} {
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

set sram_buffers [dict create]
set feeds [dict create]
set candidates [dict create]
set register_mean [mean_clock_arrival $sram_clock slow]
dict for {inst iterms} $sram_pins {
    set target [expr {$register_mean - $lead}]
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
dict for {inst iterms} $sram_pins {
    foreach iterm $iterms {
        puts [format "cts: %-45s %+.3f ns from the register mean at the slow corner" \
            "[$inst getName]/[[$iterm getMTerm] getName]" [expr {[slow_arrival [pin_of $iterm]] - $mean}]]
    }
}
puts [format "cts: pix_clk register mean %.3f ns at the slow corner" $mean]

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
