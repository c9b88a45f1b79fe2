source [file join [file dirname [info script]] .. flow setup.tcl]

set def $results/6_place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def [file normalize $::env(CHECK_DEF)]
}

# targets
set target_utilization 54.0
set utilization_tolerance 1.0
set target_aspect 1.5
set margin_sites 21
set margin_rows 3
set halo 20.0
set channel_range {120.0 160.0}
set bank_corridor 60.0
set west_pin_reach 100.0
set layout {
    LB  {MX south west}
    CF0 {R0 north west}
    CF1 {MX north west}
    CF2 {R0 north west}
    CS  {MX south east}
    RL0 {MX south east}
    RL1 {R0 south east}
}
set chains_per_domain {pix_clk 7 hclk 1}

set failures 0
proc result {item passed text} {
    puts [format "%-5s %-12s %s" [expr {$passed ? "pass" : "FAIL"}] $item $text]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {rect {margin 0}} {
    list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
        [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]
}

proc lib_cell_is {master property} {
    set cells [get_lib_cells -quiet */[$master getName]]
    expr {[llength $cells] && [get_property [lindex $cells 0] $property]}
}

proc first_stage {inst} {
    regexp {(^|\.)first_stage($|\$|\[)} [string map {\\ ""} [$inst getName]]
}

# loads and output ports reached from a net through buffers and inverters, each with the
# number of inversions on the way, because repair can move a chain's next flop behind an
# inverter pair
proc reached {net} {
    set iterms {}
    set bterms {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend bterms [list $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[lib_cell_is $master is_buffer] && [$inst getFirstOutput] ne "NULL"} {
                lappend pending [[$inst getFirstOutput] getNet] $inversions
            } elseif {[lib_cell_is $master is_inverter] && [$inst getFirstOutput] ne "NULL"} {
                lappend pending [[$inst getFirstOutput] getNet] [expr {$inversions + 1}]
            } else {
                lappend iterms [list $iterm $inversions]
            }
        }
    }
    list $iterms $bterms
}

proc check_design {} {
    global block dbu halo

    read_libraries
    read_physical_libraries
    read_def $::def
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [box [$block getCoreArea]]
    set die [box [$block getDieArea]]
    set core_width [microns [expr {[lindex $core 2] - [lindex $core 0]}]]
    set core_height [microns [expr {[lindex $core 3] - [lindex $core 1]}]]

    # outline and utilization
    set aspect [expr {$core_width / $core_height}]
    result outline [expr {abs($aspect - $::target_aspect) <= 0.01}] \
        [format "core %.2f x %.2f um, %.3f:1 against %.1f:1" $core_width $core_height $aspect $::target_aspect]
    set die_width [microns [expr {[lindex $die 2] - [lindex $die 0]}]]
    set die_height [microns [expr {[lindex $die 3] - [lindex $die 1]}]]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    set sites [expr {double([lindex $core 2] - [lindex $core 0]) / $site}]
    set rows [expr {double([lindex $core 3] - [lindex $core 1]) / $row_pitch}]
    set margins [list [expr {double([lindex $core 0] - [lindex $die 0]) / $site}] \
        [expr {double([lindex $die 2] - [lindex $core 2]) / $site}] \
        [expr {double([lindex $core 1] - [lindex $die 1]) / $row_pitch}] \
        [expr {double([lindex $die 3] - [lindex $core 3]) / $row_pitch}]]
    set whole [expr {abs($sites - round($sites)) < 1e-6 && abs($rows - round($rows)) < 1e-6}]
    foreach margin $margins expected [list $::margin_sites $::margin_sites $::margin_rows $::margin_rows] {
        if {abs($margin - $expected) > 1e-6} {
            set whole 0
        }
    }
    result outline $whole [format "core of %.2f sites by %.2f rows in a die of %.2f x %.2f um, margins {%s} against %d sites and %d rows" \
        $sites $rows $die_width $die_height [join [lmap margin $margins { format %.2f $margin }]] \
        $::margin_sites $::margin_rows]
    set netlist_area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set placed_area [expr {$placed_area + $area}]
        if {[$inst getSourceType] ne "TIMING"} {
            set netlist_area [expr {$netlist_area + $area}]
        }
    }
    set core_area [expr {$core_width * $core_height}]
    set starting [expr {100.0 * $netlist_area / $core_area}]
    result utilization [expr {abs($starting - $::target_utilization) <= $::utilization_tolerance}] \
        [format "%.2f%% of the core in netlist cells and macros against %.0f%%, %.2f%% with the cells the flow added" \
            $starting $::target_utilization [expr {100.0 * $placed_area / $core_area}]]

    # macros: orientation, quadrant, edges and channels
    set macros [find_macros $block]
    set core_mid_x [expr {([lindex $core 0] + [lindex $core 2]) / 2}]
    set core_mid_y [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
    set row [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    foreach {role expected} $::layout {
        lassign $expected orientation vertical horizontal
        set inst [dict get $macros $role]
        set b($role) [box [$inst getBBox]]
        lassign $b($role) x0 y0 x1 y1
        set found_vertical [expr {($y0 + $y1) / 2 > $core_mid_y ? "north" : "south"}]
        set found_horizontal [expr {($x0 + $x1) / 2 > $core_mid_x ? "east" : "west"}]
        set inside [expr {$x0 >= [lindex $core 0] && $y0 >= [lindex $core 1] &&
                          $x1 <= [lindex $core 2] && $y1 <= [lindex $core 3]}]
        result macro [expr {[$inst getOrient] eq $orientation && $found_vertical eq $vertical &&
                            $found_horizontal eq $horizontal && $inside}] \
            [format "%-4s %s %s, %s-%s%s" $role [$inst getName] [$inst getOrient] $found_vertical \
                $found_horizontal [expr {$inside ? "" : ", outside the core"}]]
    }
    foreach {role edge} {CF0 north LB south RL0 south} {
        set gap [expr {$edge eq "north" ? [lindex $core 3] - [lindex $b($role) 3] : [lindex $b($role) 1] - [lindex $core 1]}]
        result macro [expr {[microns $gap] < $row}] [format "%-4s %.2f um from the %s core edge" $role [microns $gap] $edge]
    }
    set site_um [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    foreach {role edge offset} [list LB west 0 CF0 west $::bank_corridor CF1 west $::bank_corridor CF2 west $::bank_corridor \
            CS east 0 RL0 east 0 RL1 east 0] {
        set gap [microns [expr {$edge eq "west" ? [lindex $b($role) 0] - [lindex $core 0] : [lindex $core 2] - [lindex $b($role) 2]}]]
        result macro [expr {$gap >= $offset && $gap < $offset + $site_um}] \
            [format "%-4s %.2f um from the %s core edge against %.0f um" $role $gap $edge $offset]
    }
    foreach {upper lower} {CF0 CF1 RL1 RL0} {
        set gap [microns [expr {[lindex $b($upper) 1] - [lindex $b($lower) 3]}]]
        lassign $::channel_range low high
        result channel [expr {$gap >= $low && $gap <= $high}] \
            [format "%s to %s %.2f um, pins facing, against %.0f to %.0f um" $lower $upper $gap $low $high]
    }
    set gap [microns [expr {[lindex $b(CF1) 1] - [lindex $b(CF2) 3]}]]
    result channel [expr {$gap >= 0 && $gap < $halo}] [format "CF2 back to back under CF1, %.2f um apart" $gap]
    set gap [microns [expr {[lindex $b(CS) 1] - [lindex $b(RL1) 3]}]]
    result channel [expr {$gap >= 0 && $gap < $halo}] [format "CS back to back over RL1, %.2f um apart" $gap]
    set roles [dict keys $macros]
    foreach role $roles {
        foreach other [lrange $roles [expr {[lsearch $roles $role] + 1}] end] {
            if {[overlaps $b($role) $b($other)]} {
                result macro 0 "$role overlaps $other"
            }
        }
    }

    # halos: no row and no standard cell within 20 um of a macro
    set keepouts [lmap role $roles { box [[dict get $macros $role] getBBox] [expr {round($halo * $dbu) - 1}] }]
    set rows_in 0
    foreach row_object [$block getRows] {
        foreach keepout $keepouts {
            if {[overlaps [box [$row_object getBBox]] $keepout]} {
                incr rows_in
            }
        }
    }
    set cells_in 0
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        foreach keepout $keepouts {
            if {[overlaps [box [$inst getBBox]] $keepout]} {
                incr cells_in
            }
        }
    }
    result halo [expr {$rows_in == 0 && $cells_in == 0 && $unplaced == 0}] \
        "$rows_in rows and $cells_in cells within [format %.0f $halo] um of a macro, $unplaced cells unplaced"

    # pins by edge, on signal layers, clear of the macros along that edge
    set top_layer [lindex [split $::signal_layers -] 1]
    set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
    set lb_top [lindex $b(LB) 3]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set side ""
        foreach {candidate patterns} $::pin_sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set side $candidate
                }
            }
        }
        set pins [$bterm getBPins]
        if {$side eq "" || [llength $pins] != 1} {
            result pins 0 "$name has [llength $pins] pins and side '$side'"
            continue
        }
        set shapes [[lindex $pins 0] getBoxes]
        set pin [box [lindex $shapes 0]]
        set layer [[lindex $shapes 0] getTechLayer]
        lassign $pin x0 y0 x1 y1
        set found [expr {$x0 <= [lindex $die 0] ? "west" : $x1 >= [lindex $die 2] ? "east" :
                         $y1 >= [lindex $die 3] ? "north" : $y0 <= [lindex $die 1] ? "south" : "inside"}]
        set pin_at($name) [list $found $x0 $x1]
        set problems {}
        if {$found ne $side} {
            lappend problems "on the $found edge, not $side"
        }
        if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $top_level} {
            lappend problems "on [$layer getName]"
        }
        foreach role $roles {
            lassign [box [[dict get $macros $role] getBBox] [expr {round($halo * $dbu)}]] mx0 my0 mx1 my1
            set blocked [expr {$side in {north south} ? ($x1 > $mx0 && $x0 < $mx1) : ($y1 > $my0 && $y0 < $my1)}]
            set near [expr {($side eq "north" && $my1 >= [lindex $core 3]) || ($side eq "south" && $my0 <= [lindex $core 1]) ||
                            ($side eq "west" && $mx0 <= [lindex $core 0]) || ($side eq "east" && $mx1 >= [lindex $core 2])}]
            if {$blocked && $near} {
                lappend problems "behind $role"
            }
        }
        if {$side eq "west" && ($y0 < $lb_top || [microns [expr {$y1 - $lb_top}]] > $::west_pin_reach)} {
            lappend problems [format "%.1f um above LB" [microns [expr {$y0 - $lb_top}]]]
        }
        if {[llength $problems]} {
            result pins 0 "$name: [join $problems {, }]"
        } else {
            incr placed($side)
        }
    }
    foreach side {west east north south} {
        result pins [info exists placed($side)] "[expr {[info exists placed($side)] ? $placed($side) : 0}] ports on the $side edge as planned"
    }

    # memory test pins on the south edge, among the scan pins
    set scan_x {}
    foreach name [array names pin_at scan_*] {
        lassign $pin_at($name) found x0 x1
        lappend scan_x $x0 $x1
    }
    set problems {}
    foreach name {mbist_start mbist_done mbist_fail} {
        if {![info exists pin_at($name)]} {
            lappend problems "no port $name"
            continue
        }
        lassign $pin_at($name) found x0 x1
        if {$found ne "south"} {
            lappend problems "$name on the $found edge"
        } elseif {![llength $scan_x] || $x0 < [tcl::mathfunc::min {*}$scan_x] || $x1 > [tcl::mathfunc::max {*}$scan_x]} {
            lappend problems "$name outside the scan pins"
        }
    }
    result pins [expr {![llength $problems]}] \
        "mbist_start, mbist_done and mbist_fail on the south edge among the scan pins[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"

    # supply pins on TopMetal1, TopMetal2 free; the fill's net has no pins and only fill shapes
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set layers {}
        set types {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    lappend layers [[$shape getTechLayer] getName]
                }
                lappend types [$shape getWireShapeType]
            }
        }
        if {![llength [$net getBTerms]] && ![llength [$net getITerms]] && [lsort -unique $types] eq "DRCFILL"} {
            result fill [expr {"TopMetal2" ni $layers}] \
                "[$net getName]: [llength $types] fill shapes on {[lsort -unique $layers]}, no pins"
            continue
        }
        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    lappend pin_layers [[$shape getTechLayer] getName]
                }
            }
        }
        set pin_layers [lsort -unique $pin_layers]
        result supply [expr {$pin_layers eq "TopMetal1" && "TopMetal2" ni $layers}] \
            "[$net getName] pins on {$pin_layers}, grid on {[lsort -unique $layers]}"
    }

    # routing layers of the flow against the specification's top layer
    set limits [open $::root/signoff/reindeer_det.limits.toml]
    set text [read $limits]
    close $limits
    if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $text -> limit_layer]} {
        error "no \[routing\] top_layer in the limits"
    }
    result layers [expr {$top_layer eq $limit_layer}] "signals on $::signal_layers, top layer $limit_layer"

    # scan chains
    set domain_of [dict create]
    foreach clock [dict keys $::chains_per_domain] {
        set pending [list [[$block findBTerm $clock] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock]} {
                    continue
                }
                if {[$master findMTerm SCD] ne "NULL"} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        dict lappend domain_of $inst $clock
                    }
                } elseif {[$master findMTerm GCLK] ne "NULL" || [lib_cell_is $master is_buffer] || [lib_cell_is $master is_inverter]} {
                    set out [[$inst getFirstOutput] getNet]
                    if {$out ne "NULL"} {
                        lappend pending $out
                    }
                }
            }
        }
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm D] ne "NULL"} {
            result scan 0 "[$inst getName] is no scan flop"
        }
    }
    set chained [dict create]
    set lengths [dict create]
    set index 0
    while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
        set chain {}
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set end ""
        set inverted 0
        while {1} {
            lassign [reached $net] iterms bterms
            set next {}
            foreach item $iterms {
                lassign $item iterm inversions
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next [$iterm getInst]
                    set step $inversions
                }
            }
            set outputs {}
            foreach item $bterms {
                lassign $item bterm inversions
                if {[string match scan_out* [$bterm getName]]} {
                    lappend outputs [$bterm getName]
                    set step $inversions
                }
            }
            if {[llength $next] == 0 && [llength $outputs] == 1} {
                set end [lindex $outputs 0]
                incr inverted [expr {$step % 2}]
                break
            }
            if {[llength $next] != 1 || [llength $outputs] != 0 || [dict exists $chained $next]} {
                set end "a fork or loop after [llength $chain] flops"
                break
            }
            incr inverted [expr {$step % 2}]
            dict set chained $next $index
            lappend chain $next
            set net [[$next findITerm Q] getNet]
            if {$net eq "NULL"} {
                set end "an open Q after [llength $chain] flops"
                break
            }
        }
        set domains {}
        foreach inst $chain {
            if {[dict exists $domain_of $inst]} {
                lappend domains {*}[dict get $domain_of $inst]
            } else {
                lappend domains none
            }
        }
        set domains [lsort -unique $domains]
        set pure [expr {[llength $domains] == 1 && [lindex $domains 0] in [dict keys $::chains_per_domain]}]
        set ends_well [expr {[llength $chain] > 0 && ![first_stage [lindex $chain end]]}]
        result scan [expr {$end eq "scan_out\[$index\]" && $pure && $ends_well}] \
            [format "chain %d: %d flops on {%s}, %d inverting links, ends at %s%s" $index [llength $chain] \
                $domains $inverted $end [expr {$ends_well ? "" : " after a synchronizer's first stage"}]]
        if {$pure} {
            dict lappend lengths [lindex $domains 0] [llength $chain]
        }
        incr index
    }
    set loose [expr {[llength $flops] - [dict size $chained]}]
    result scan [expr {$loose == 0}] "[dict size $chained] of [llength $flops] scan flops in $index chains"

    # memory test collars' flops, each on a chain
    dict for {role inst} $macros {
        set collar [collar_prefix $inst]
        set collar_flops {}
        foreach cell [named_collar_cells $block $inst] {
            set master [$cell getMaster]
            if {[$master findMTerm SCD] ne "NULL" || ([$master isSequential] && [$master findMTerm D] ne "NULL")} {
                lappend collar_flops $cell
            }
        }
        set off {}
        set on {}
        foreach cell $collar_flops {
            if {[dict exists $chained $cell]} {
                lappend on [dict get $chained $cell]
            } else {
                lappend off [$cell getName]
            }
        }
        result scan [expr {[llength $collar_flops] && ![llength $off]}] \
            [format "collar %-4s %s: %d flops, %d on chains {%s}%s" $role $collar [llength $collar_flops] [llength $on] \
                [lsort -unique -integer $on] [expr {[llength $off] ? ", off the chains: [join $off {, }]" : ""}]]
    }
    foreach {clock count} $::chains_per_domain {
        set found [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
        set spread [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] : 0}]
        result scan [expr {[llength $found] == $count && $spread <= 1}] \
            "$clock: [llength $found] chains against $count, lengths {$found}"
    }
}

if {[catch check_design message]} {
    result read 0 $message
}
puts "floorplan check of $def: $failures failed"
exit [expr {$failures ? 1 : 0}]
