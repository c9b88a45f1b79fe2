source [file join [file dirname [info script]] .. flow setup.tcl]

set def $results/final.def
if {[info exists ::env(CLOCK_DEF)]} {
    set def [file normalize $::env(CLOCK_DEF)]
}
set report $results/reports/clock_report.rpt
if {[info exists ::env(CLOCK_REPORT)]} {
    set report [file normalize $::env(CLOCK_REPORT)]
}
set corners {slow fast}

proc lib_cell_is {master property} {
    set cells [get_lib_cells -quiet */[$master getName]]
    expr {[llength $cells] && [get_property [lindex $cells 0] $property]}
}

# clock pins reached from a clock port through buffers, inverters and clock gates, by kind
proc clock_sinks {clock} {
    set bterm [$::block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on the clock port $clock"
    }
    set root [$bterm getNet]
    set sinks [dict create register {} gated {} gate {} macro {}]
    set buffers 0
    set pending [list $root 0]
    while {[llength $pending]} {
        set pending [lassign $pending net behind_gate]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$master isBlock]} {
                dict lappend sinks macro $pin
            } elseif {[$master findMTerm GCLK] ne "NULL"} {
                dict lappend sinks gate $pin
                lappend pending [[$inst findITerm GCLK] getNet] 1
            } elseif {[$master isSequential]} {
                dict lappend sinks [expr {$behind_gate ? "gated" : "register"}] $pin
            } elseif {[lib_cell_is $master is_buffer] || [lib_cell_is $master is_inverter]} {
                if {$net eq $root} {
                    incr buffers
                }
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out $behind_gate
                }
            }
        }
    }
    # an antenna diode on the port net is no sink
    set direct 0
    foreach iterm [$root getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr direct
        }
    }
    set direct [expr {$direct - $buffers}]
    if {$buffers == 0 || $direct > 0} {
        error "$clock has no clock tree: its port net drives $direct sinks directly and $buffers buffers"
    }
    if {[llength [dict get $sinks register]] + [llength [dict get $sinks gated]] == 0} {
        error "$clock reaches no register"
    }
    return $sinks
}

# rising-edge arrival at a clock pin, midway between early and late, as the timer reports it
proc arrival {clock corner name} {
    set pin [get_pins $name]
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $name in the $corner corner"
    }
    expr {($early + $late) / 2.0}
}

proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

proc measure {} {
    global block corners def report

    read_libraries
    read_physical_libraries
    read_def $def
    set block [ord::get_db_block]

    # constraints with the tree built, so that clocks are propagated and port budgets follow it
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]

    # extracted wires where the design is routed, estimates from the placement otherwise
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
        set wires "extracted wires"
    } else {
        estimate_parasitics -placement
        set wires "placement estimates"
    }

    set lines {}
    lappend lines "Clock arrivals at the slow and fast corners, midway between early and late, in ns, on $wires of"
    lappend lines "[file tail $def]. Offsets are taken from the mean of all registers of the clock."
    lappend lines ""
    lappend lines [format "%-8s %-5s %-16s %5s %7s %7s %7s %7s %7s" clock corner sinks count min mean max spread offset]
    foreach clock {pix_clk hclk} {
        set sinks [clock_sinks $clock]
        foreach corner $corners {
            set times [dict create]
            dict for {kind pins} $sinks {
                dict set times $kind [lmap pin $pins { arrival $clock $corner $pin }]
            }
            set registers [concat [dict get $times register] [dict get $times gated]]
            set reference [lindex [statistics $registers] 2]
            set groups [list "all registers" $registers "free registers" [dict get $times register] \
                "gated registers" [dict get $times gated] "clock gates" [dict get $times gate] \
                "SRAM clock pins" [dict get $times macro]]
            foreach {label values} $groups {
                if {![llength $values]} {
                    continue
                }
                lassign [statistics $values] count low mean high
                lappend lines [format "%-8s %-5s %-16s %5d %7.3f %7.3f %7.3f %7.3f %+7.3f" $clock $corner $label \
                    $count $low $mean $high [expr {$high - $low}] [expr {$mean - $reference}]]
            }
        }
    }
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

if {[catch measure message]} {
    puts "clock report of $def: FAIL, $message"
    exit 1
}
puts "clock report of $def: written to $report"
exit 0
