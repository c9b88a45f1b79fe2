source [file join [file dirname [info script]] setup.tcl]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc lib_cell_is {master property} {
    get_property [lindex [get_lib_cells */[$master getName]] 0] $property
}

# clock domain of each scan flop, followed from its clock port through buffers and clock gates
# an inverter on the way would need a lockup latch, which the flow does not insert
proc clock_domains {clocks} {
    set domain_of [dict create]
    foreach clock $clocks {
        set pending [list [port_net $clock]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || [$master isBlock]} {
                    continue
                }
                if {[$master findMTerm SCD] ne "NULL" && $pin eq "CLK"} {
                    if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] ne $clock} {
                        error "[$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
                    }
                    dict set domain_of $inst $clock
                } elseif {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
                    lappend pending [pin_net $inst GCLK]
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    continue
                } elseif {[lib_cell_is $master is_buffer]} {
                    lappend pending [[$inst getFirstOutput] getNet]
                } elseif {[lib_cell_is $master is_inverter]} {
                    error "inverted clock at [$inst getName]"
                }
            }
        }
    }
    return $domain_of
}

# a synchronizer's first stage must not end a chain, or the crossing check sees its output
# leave the synchronizer
proc first_stage {inst} {
    regexp {(^|\.)first_stage($|\$|\[)} [string map {\\ ""} [$inst getName]]
}

# a chain ends on a flop with a real reset, so that its scan output is known as soon as the
# reset has acted; a flop without one has its reset pin tied high, possibly through buffers
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} {
        return 0
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc may_end {inst} {
    expr {![first_stage $inst] && [has_reset $inst]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# bands of 20 um, each crossed in turn from alternating sides
proc serpentine {insts direction} {
    set band [expr {20 * [$::block getDefUnits]}]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# a domain is cut into strips of equal count from west to east, and each chain runs up the
# west half of its strip and back down the east half, so that both ends lie to the south
# with the scan pins
proc order_chains {insts count} {
    set keyed [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]
    set by_x [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set total [llength $by_x]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set strip [lrange $by_x [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        lappend chains [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] up] \
            [serpentine [lrange $strip $half end] down]]
    }

    # each chain ends on its last flop that may end one; a strip with none takes the nearest
    # such flop from the middle of another chain
    set ends {}
    for {set i 0} {$i < $count} {incr i} {
        set chain [lindex $chains $i]
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && ![may_end [lindex $chain $last]]} {
            incr last -1
        }
        if {$last >= 0} {
            set tail [lindex $chain $last]
            lset chains $i [linsert [lreplace $chain $last $last] end $tail]
        }
        lappend ends [expr {$last >= 0}]
    }
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $ends $i]} {
            continue
        }
        lassign [centre [lindex $chains $i end]] x0 y0
        set best ""
        for {set j 0} {$j < $count} {incr j} {
            set donor [lindex $chains $j]
            for {set k 0} {$k < [llength $donor] - 1} {incr k} {
                set inst [lindex $donor $k]
                if {![may_end $inst]} {
                    continue
                }
                lassign [centre $inst] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $j $k]
                }
            }
        }
        if {$best eq ""} {
            error "no flop with a reset may end chain $i"
        }
        lassign $best distance j k
        set donor [lindex $chains $j]
        set tail [lindex $donor $k]
        lset chains $j [lreplace $donor $k $k]
        lset chains $i [linsert [lindex $chains $i] end $tail]
    }
    return $chains
}

# cells that drove a scan output before stitching go once they drive nothing
proc remove_dead_driver {net} {
    if {[$net getBTermCount] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set outputs 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                incr outputs
            } else {
                lappend inputs $other
            }
        }
        if {$outputs == 0} {
            odb::dbInst_destroy $inst
            foreach input [lsort -unique $inputs] {
                remove_dead_driver $input
            }
        }
    }
}

set step $::env(SCAN_STEP)
if {$step eq "swap"} {
    # no SDC here: its exceptions would only see the old flops go
    read_libraries
    read_db $results/1_floorplan.odb
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]

    # each plain flop becomes its scan twin under the same name, with SCE on scan_en
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block $twin "${name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan findITerm SCE] connect $scan_enable
        odb::dbInst_destroy $inst
        $scan rename $name
        dict incr swapped [$twin getName]
    }
    dict for {master count} $swapped {
        puts "scan: $count flops now $master"
    }

    save_stage 2_scan.odb
} elseif {$step eq "stitch"} {
    open_stage 4_global.odb
    set block [ord::get_db_block]

    set domain_of [clock_domains {pix_clk hclk}]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        if {![dict exists $domain_of $inst]} {
            error "scan flop [$inst getName] has no clock from pix_clk or hclk"
        }
        lappend flops $inst
    }

    # seven chains on pix_clk (scan_in[0] to scan_in[6]), one on hclk (scan_in[7])
    set chains {}
    foreach {clock count} {pix_clk 7 hclk 1} {
        set members {}
        foreach inst $flops {
            if {[dict get $domain_of $inst] eq $clock} {
                lappend members $inst
            }
        }
        if {[llength $members] < $count} {
            error "$clock has [llength $members] scan flops for $count chains"
        }
        foreach chain [order_chains $members $count] {
            lappend chains [list $clock $chain]
        }
    }

    # the RTL ties each scan output low, and the port moves to the last flop of its chain
    set report [open $results/reports/scan_chains.rpt w]
    set index 0
    foreach item $chains {
        lassign $item clock chain
        set net [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set net [pin_net $inst Q]
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        if {$old ne "NULL"} {
            remove_dead_driver $old
        }
        puts $report [format "chain %d %-8s %5d flops  first %s  last %s" $index $clock \
            [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $report
    puts "scan: [llength $flops] flops in $index chains"

    save_stage 5_stitch.odb
} else {
    error "SCAN_STEP must be swap or stitch, not $step"
}
