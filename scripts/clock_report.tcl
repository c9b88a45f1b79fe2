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
# The SRAM clock pins lead the registers by about 0.6 ns, which takes up most of the inputs' hold at the
# slow corner. A lead under 0.4 ns would leave the hold repair hundreds of SRAM inputs.
set least_lead 0.40

# clock power of each instance from a sign-off power table (instance, cell, internal, switching, leakage, total)
set power_file ""
if {[info exists ::env(CLOCK_POWER)] && $::env(CLOCK_POWER) ne ""} {
    set power_file [file normalize $::env(CLOCK_POWER)]
}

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

# register pins behind a predictor stage's clock gate (u_predictor.u_e1_gate for e1)
proc stage_pins {stage pin} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[string match "u_predictor.u_${stage}_gate.*" [$inst getName]] && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != 1} {
        error "[llength $gates] clock gates found for predictor stage $stage"
    }
    set pins {}
    set pending [list [[[lindex $gates 0] findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                lappend pins [get_pins "[$inst getName]/$pin"]
            } elseif {[lib_cell_is $master is_buffer] || [lib_cell_is $master is_inverter]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $pins
}

# clock cells of a clock by level from its port, each a list of name, cell, kind (buffer, leaf or gate) and the
# sinks that a leaf drives
# A leaf is a buffer whose loads are only registers, clock gates or SRAM clock pins.
proc tree_levels {clock} {
    set levels [dict create]
    set pending [list [[$::block findBTerm $clock] getNet] 1]
    while {[llength $pending]} {
        set pending [lassign $pending net level]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
                continue
            }
            if {[$master findMTerm GCLK] ne "NULL"} {
                dict lappend levels $level [list [$inst getName] [$master getName] gate 0]
                lappend pending [[$inst findITerm GCLK] getNet] [expr {$level + 1}]
                continue
            }
            if {[$master isSequential]} {
                continue
            }
            set out [[$inst getFirstOutput] getNet]
            set sinks 0
            set inner 0
            foreach load [$out getITerms] {
                set other [[$load getInst] getMaster]
                if {![$load isInputSignal] || [$other getName] eq "sg13g2_antennanp"} {
                    continue
                }
                if {[$other isBlock] || [$other isSequential] || [$other findMTerm GCLK] ne "NULL"} {
                    incr sinks
                } else {
                    incr inner
                }
            }
            set kind [expr {$inner == 0 && $sinks > 0 ? "leaf" : "buffer"}]
            dict lappend levels $level [list [$inst getName] [$master getName] $kind $sinks]
            lappend pending $out [expr {$level + 1}]
        }
    }
    return $levels
}

proc per_leaf {sinks leaves} {
    if {!$leaves} {
        return -
    }
    format %.2f [expr {double($sinks) / $leaves}]
}

proc milliwatts {power watts} {
    if {![llength $power]} {
        return -
    }
    format %.3f [expr {$watts * 1e3}]
}

proc read_power {file} {
    set channel [open $file]
    set header [split [gets $channel] \t]
    if {[lrange $header 0 1] ne {instance cell} || [lsearch $header total_w] < 0} {
        close $channel
        error "$file is no power table of instances"
    }
    set column [lsearch $header total_w]
    set power [dict create]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set power [lindex $fields 0] [lindex $fields $column]
    }
    close $channel
    return $power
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
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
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

    # SRAM clock pins ahead of the register mean
    set failed 0
    set sinks [clock_sinks pix_clk]
    set registers [concat [dict get $sinks register] [dict get $sinks gated]]
    set mean [lindex [statistics [lmap pin $registers { arrival pix_clk slow $pin }]] 2]
    set leads 0
    lappend lines ""
    lappend lines [format "pix_clk register mean %.4f ns at the slow corner" $mean]
    lappend lines ""
    lappend lines [format "SRAM clock pins ahead of the pix_clk register mean at the slow corner, at least %.2f ns:" \
        $::least_lead]
    foreach pin [dict get $sinks macro] {
        incr leads
        set lead [expr {$mean - [arrival pix_clk slow $pin]}]
        set pass [expr {$lead >= $::least_lead}]
        if {!$pass} {
            incr failed
        }
        lappend lines [format "%-4s %-50s %.3f ns" [expr {$pass ? "pass" : "FAIL"}] $pin $lead]
    }
    if {!$leads} {
        incr failed
        lappend lines "FAIL no SRAM clock pin on the pix_clk tree"
    }

    # clock cells by level, with the sign-off power of each level where a power table is given
    set power {}
    if {$::power_file ne ""} {
        set power [read_power $::power_file]
    }
    foreach clock {pix_clk hclk} {
        lappend lines ""
        lappend lines "Clock cells of $clock by level from the port, sinks per leaf buffer[expr {[llength $power] ?
            ", and total power in mW from $::env(CLOCK_POWER)" : ""}]:"
        lappend lines [format "%5s %7s %6s %6s %5s %8s  %s" level buffers leaves sinks gates power cells]
        set totals {0 0 0 0 0.0}
        set missing 0
        dict for {level cells} [tree_levels $clock] {
            set buffers 0
            set leaves 0
            set sinks 0
            set gates 0
            set watts 0.0
            set kinds [dict create]
            foreach cell $cells {
                lassign $cell name master kind count
                if {$kind eq "gate"} {
                    incr gates
                } else {
                    incr buffers
                    dict incr kinds $master
                }
                if {$kind eq "leaf"} {
                    incr leaves
                    incr sinks $count
                }
                if {[llength $power]} {
                    set key [string map {\\ ""} $name]
                    if {[dict exists $power $key]} {
                        set watts [expr {$watts + [dict get $power $key]}]
                    } else {
                        incr missing
                    }
                }
            }
            set totals [lmap total $totals value [list $buffers $leaves $sinks $gates $watts] { expr {$total + $value} }]
            set kinds [join [lmap {master count} [lsort -stride 2 -index 0 $kinds] {
                string cat "[regsub ^sg13g2_ $master {}] $count"
            }] ", "]
            lappend lines [format "%5d %7d %6d %6s %5d %8s  %s" $level $buffers $leaves [per_leaf $sinks $leaves] \
                $gates [milliwatts $power $watts] $kinds]
        }
        lassign $totals buffers leaves sinks gates watts
        lappend lines [format "%5s %7d %6d %6s %5d %8s" all $buffers $leaves [per_leaf $sinks $leaves] $gates \
            [milliwatts $power $watts]]
        if {$missing} {
            incr failed
            lappend lines "FAIL $missing clock cells of $clock have no row in $::power_file"
        }
    }

    # predictor loop stages, each the latest path into a stage's registers from the stage before
    # The five stages share five periods less setup, so clock skew between them only moves slack
    # from one stage to another and the loop total stays.
    lappend lines ""
    lappend lines "Predictor loop, worst setup slack of each stage at the slow corner:"
    set stages {bank e1 e2 e3 e4}
    set total 0.0
    foreach from $stages to [concat [lrange $stages 1 end] [lindex $stages 0]] {
        set launch [stage_pins $from CLK]
        set capture [stage_pins $to D]
        set paths [find_timing_paths -path_delay max -scenes slow -from $launch -to $capture]
        if {![llength $launch] || ![llength $capture] || ![llength $paths]} {
            incr failed
            lappend lines [format "FAIL %-5s to %-5s no timed path" $from $to]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        if {$slack < 0} {
            incr failed
        }
        lappend lines [format "%-4s %-5s to %-5s %+.3f ns, %s to %s" [expr {$slack < 0 ? "FAIL" : "pass"}] $from $to \
            $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    lappend lines [format "     loop total %+.3f ns" $total]

    # BIST clock pins on the nets of the functional clock pins
    set macros [find_macros $block]
    lappend lines ""
    lappend lines "SRAM clock pins by port, each BIST clock pin on the net of its port's functional clock pin:"
    dict for {role inst} $macros {
        foreach port {A B} {
            set functional [$inst findITerm ${port}_CLK]
            if {$functional eq "NULL"} {
                continue
            }
            set nets {}
            foreach name [list ${port}_CLK ${port}_BIST_CLK] {
                set iterm [$inst findITerm $name]
                lappend nets [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
            }
            lassign $nets clock_net bist_net
            set same [expr {$clock_net ne "none" && $clock_net eq $bist_net}]
            if {!$same} {
                incr failed
            }
            lappend lines [format "%-4s %-4s %s_CLK on %s, %s_BIST_CLK on %s" [expr {$same ? "pass" : "FAIL"}] $role \
                $port $clock_net $port $bist_net]
        }
    }

    # BIST enable endpoints, which only their own set_max_delay times
    set paths {}
    lappend lines ""
    lappend lines "BIST enable pins, latest path at the slow corner:"
    dict for {role inst} $macros {
        foreach name {A_BIST_EN B_BIST_EN} {
            if {[$inst findITerm $name] eq "NULL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/$name"]
            set ends [find_timing_paths -to $pin -path_delay max -scenes slow]
            if {![llength $ends]} {
                incr failed
                lappend lines [format "FAIL %-4s %s/%s unconstrained, no timed path ends here" $role [$inst getName] $name]
                continue
            }
            set slack [get_property [lindex $ends 0] slack]
            if {$slack < 0} {
                incr failed
            }
            lappend lines [format "%-4s %-4s %s/%s slack %.3f ns from %s" [expr {$slack < 0 ? "FAIL" : "pass"}] $role \
                [$inst getName] $name $slack [get_full_name [get_property [lindex $ends 0] startpoint]]]
            with_output_to_variable text {report_checks -to $pin -path_delay max -scenes slow -digits 3}
            lappend paths $text
        }
    }

    set channel [open $report w]
    puts $channel [join $lines \n]
    puts $channel ""
    puts $channel [join $paths \n]
    close $channel
    puts [join $lines \n]
    return $failed
}

if {[catch measure failed]} {
    puts "clock report of $def: FAIL, $failed"
    exit 1
}
if {$failed} {
    puts "clock report of $def: FAIL, $failed checks failed, written to $report"
    exit 1
}
puts "clock report of $def: written to $report"
exit 0
