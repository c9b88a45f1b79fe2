set fill_net_name FILL
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set fill_rules [file join [file dirname [file normalize [info script]]] fill.json]

# distances in um from fill to clock wires and block pins, and to signal wires by layer as the
# rules give it unless FILL_SIGNAL_SPACE sets it for every metal
set fill_clock_space 2.0
set fill_pin_space 2.0
if {[info exists ::env(FILL_CLOCK_SPACE)]} {
    set fill_clock_space $::env(FILL_CLOCK_SPACE)
}

# Clock wires also keep fill off the metals this many levels above and below them, because fill
# over and under a wire adds more capacitance than fill beside it.
set fill_clock_levels 1
if {[info exists ::env(FILL_CLOCK_LEVELS)]} {
    set fill_clock_levels $::env(FILL_CLOCK_LEVELS)
}

set channel [open $fill_rules]
set fill_rule_lines [split [read $channel] \n]
close $channel
set fill_signal_space [dict create]
set fill_edge_space [dict create]
foreach line $fill_rule_lines {
    if {[regexp {^\s*"(\w+)".*"space_to_outline":\s*([0-9.]+)} $line -> layer space]} {
        dict set fill_edge_space $layer $space
    }
    if {[regexp {^\s*"(\w+)".*"space_to_non_fill":\s*([0-9.]+)} $line -> layer space]} {
        if {[info exists ::env(FILL_SIGNAL_SPACE)] && [string match Metal* $layer]} {
            set space $::env(FILL_SIGNAL_SPACE)
        }
        dict set fill_signal_space $layer $space
    }
}

# MFil.c and TM1Fil.c
dict for {layer space} $fill_signal_space {
    if {$space < ($layer eq "TopMetal1" ? 3.0 : 0.42)} {
        error "fill space $space um to $layer wires is under the kit's minimum"
    }
}

proc fill_rules_file {} {
    set rules {}
    foreach line $::fill_rule_lines {
        if {[regexp {^\s*"(\w+)"} $line -> layer] && [dict exists $::fill_signal_space $layer]} {
            regsub {("space_to_non_fill":\s*)[0-9.]+} $line "\\1[dict get $::fill_signal_space $layer]" line
        }
        lappend rules $line
    }
    set path $::results/fill_rules.json
    set channel [open $path w]
    puts -nonewline $channel [join $rules \n]
    close $channel
    return $path
}

proc fill_net {} {
    set block [ord::get_db_block]
    set net [$block findNet $::fill_net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $::fill_net_name]
        $net setSpecial
        $net setSigType GROUND
    } elseif {[llength [$net getITerms]] || [llength [$net getBTerms]] || [$net getSigType] ne "GROUND"} {
        error "net $::fill_net_name is taken by a net that is not fill"
    }
    return $net
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDefUnits])}
}

proc bloat {box distance} {
    list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
        [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]
}

proc bloat_rects {rects distance} {
    lmap rect $rects {
        lassign $rect x1 y1 x2 y2
        list [expr {$x1 - $distance}] [expr {$y1 - $distance}] [expr {$x2 + $distance}] [expr {$y2 + $distance}]
    }
}

# rectangles by layer name, in database units, of the wires and vias of the nets
proc net_shapes {nets} {
    set block [ord::get_db_block]
    set shapes [dict create]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net $nets {
        if {![string match *_p_odb__dbNet $net]} {
            set net [$block findNet $net]
        }
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {![$shape isVia]} {
                    dict lappend shapes [[$shape getTechLayer] getName] [bloat $shape 0]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        dict lappend shapes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict lappend shapes [[$box getTechLayer] getName] [bloat $box 0]
                }
            }
        }
    }
    return $shapes
}

proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Areas that the placer must treat as wires, by layer in database units. The placer keeps the signal
# distance from them, so each is bloated by what the wider distance adds. Macros keep their whole
# outline on every layer that they obstruct.
proc fill_keepouts {} {
    set block [ord::get_db_block]
    set keepouts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set layers [dict create]
        foreach obstruction [$master getObstructions] {
            dict set layers [[$obstruction getTechLayer] getName] 1
        }
        foreach layer [dict keys $layers] {
            if {$layer in $::fill_layers} {
                dict lappend keepouts $layer [bloat [$inst getBBox] 0]
            }
        }

    }

    # the placer comes closer to the die edge than its space_to_outline, so the edge is drawn as a ring
    set die [$block getDieArea]
    set outside [dbu 1.0]
    foreach layer $::fill_layers {
        set width [dbu [expr {max(0.0, [dict get $::fill_edge_space $layer] - [dict get $::fill_signal_space $layer])}]]
        set x1 [expr {[$die xMin] - $outside}]
        set y1 [expr {[$die yMin] - $outside}]
        set x2 [expr {[$die xMax] + $outside}]
        set y2 [expr {[$die yMax] + $outside}]
        dict lappend keepouts $layer \
            [list $x1 $y1 $x2 [expr {[$die yMin] + $width}]] [list $x1 [expr {[$die yMax] - $width}] $x2 $y2] \
            [list $x1 $y1 [expr {[$die xMin] + $width}] $y2] [list [expr {[$die xMax] - $width}] $y1 $x2 $y2]
    }

    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer in $::fill_layers} {
                    set extra [expr {max(0.0, $::fill_pin_space - [dict get $::fill_signal_space $layer])}]
                    dict lappend keepouts $layer [bloat $box [dbu $extra]]
                }
            }
        }
    }

    dict for {layer rects} [net_shapes [clock_nets]] {
        set level [lsearch $::fill_layers $layer]
        if {$level < 0} {
            continue
        }
        set first [expr {max(0, $level - $::fill_clock_levels)}]
        foreach other [lrange $::fill_layers $first [expr {$level + $::fill_clock_levels}]] {
            set extra [expr {max(0.0, $::fill_clock_space - [dict get $::fill_signal_space $other])}]
            dict lappend keepouts $other {*}[bloat_rects $rects [dbu $extra]]
        }
    }
    return $keepouts
}

# The keep-outs are drawn as a temporary special net for the placer to see. The placer fills on a
# lattice that starts at the corner of its area, so it runs again from shifted corners to use the
# channels that the first lattice misses. Its fill is moved into special wiring after each pass,
# because extraction ignores dbFill shapes, and move_fill is the only place that gives fill its form.
set fill_offsets {{0 0} {1.2 1.4} {2.0 0.6}}

proc place_fill {{area {}}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    if {[llength [$block getFills]]} {
        error "the block already holds [llength [$block getFills]] dbFill shapes"
    }

    set keepout_net [odb::dbNet_create $block FILL_KEEPOUT]
    if {$keepout_net eq "NULL"} {
        error "net FILL_KEEPOUT exists already"
    }
    $keepout_net setSpecial
    set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
    dict for {layer rects} [fill_keepouts] {
        set tech_layer [$tech findLayer $layer]
        foreach rect $rects {
            odb::dbSBox_create $keepout_wire $tech_layer {*}$rect BLOCKAGEWIRE
        }
    }

    if {![llength $area]} {
        set die [$block getDieArea]
        set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
            expr {double($value) / [$block getDefUnits]}
        }]
    }
    set rules [fill_rules_file]
    lassign $area x1 y1 x2 y2
    try {
        foreach offset $::fill_offsets {
            lassign $offset dx dy
            density_fill -rules $rules -area [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] $x2 $y2]
            move_fill
        }
    } finally {
        odb::dbNet_destroy $keepout_net
    }
}

# Fill is written with the shape type DRCFILL, not FILLWIRE, because the placement check takes FILLWIRE wiring
# on Metal1 or Metal2 over a cell as a blockage of that cell, although the cells draw nothing above Metal1.
proc move_fill {} {
    set block [ord::get_db_block]
    set net [fill_net]
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] DRCFILL
        odb::dbFill_destroy $fill
    }
}

# Removes every fill shape that overlaps one of the rectangles, given by layer in database units.
# Rectangles are sorted into 20 um bins first, because a repair round can pass tens of thousands.
proc remove_fill {keepouts} {
    set bin 20000
    array set bins {}
    dict for {layer rects} $keepouts {
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
                for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                    lappend bins($layer,$column,$row) $rect
                }
            }
        }
    }

    set removed 0
    set net [[ord::get_db_block] findNet $::fill_net_name]
    if {$net eq "NULL"} {
        return 0
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [[$box getTechLayer] getName]
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            set hit 0
            for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin && !$hit} {incr column} {
                for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin && !$hit} {incr row} {
                    if {![info exists bins($layer,$column,$row)]} {
                        continue
                    }
                    foreach rect $bins($layer,$column,$row) {
                        lassign $rect left bottom right top
                        if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    return $removed
}

# repair rounds, with rectangles as {x1 y1 x2 y2} in um, on every fill layer unless layers are given
proc remove_fill_in_rects {rects distance {layers {}}} {
    if {![llength $layers]} {
        set layers $::fill_layers
    }
    set keepouts [dict create]
    foreach rect $rects {
        set box [lmap value $rect { dbu $value }]
        foreach layer $layers {
            dict lappend keepouts $layer {*}[bloat_rects [list $box] [dbu $distance]]
        }
    }
    remove_fill $keepouts
}

proc remove_fill_near_nets {nets distance} {
    set keepouts [dict create]
    dict for {layer rects} [net_shapes $nets] {
        dict set keepouts $layer [bloat_rects $rects [dbu $distance]]
    }
    remove_fill $keepouts
}

# Repair rounds and metal-only changes take the fill off the given cells and off the pin boxes of the nets to
# be routed again, on the routing layers, and draw it again there once the nets are routed. Nets that leave
# their box route round the fill that stays. Returns the cleared rectangles in um and the shapes removed.
set fill_reroute_space 2.0
set fill_routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc clear_fill_for_routing {inst_names net_names} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set boxes [concat [lmap name $inst_names { [$block findInst $name] getBBox }] \
        [lmap name $net_names { [$block findNet $name] getTermBBox }]]
    set cleared [lmap box $boxes {
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }
    }]
    list $cleared [remove_fill_in_rects $cleared $::fill_reroute_space $::fill_routing_layers]
}

proc refill_after_routing {cleared} {
    refill_rects [lmap rect $cleared { lmap value $rect sign {-1 -1 1 1} {
        expr {$value + $sign * $::fill_reroute_space} } }]
}

# Fill that stays is special wiring, so the placer keeps the signal distance from it as from any wire.
proc refill_rects {rects} {
    set before [fill_shape_count]
    foreach rect $rects {
        place_fill $rect
    }
    expr {[fill_shape_count] - $before}
}

proc fill_shape_count {} {
    set count 0
    foreach swire [[fill_net] getSWires] {
        incr count [llength [$swire getWires]]
    }
    return $count
}

proc report_fill {seconds} {
    set block [ord::get_db_block]
    set area [dict create]
    set shapes [dict create]
    foreach layer $::fill_layers {
        dict set area $layer 0
        dict set shapes $layer 0
    }
    foreach swire [[fill_net] getSWires] {
        foreach box [$swire getWires] {
            set layer [[$box getTechLayer] getName]
            dict incr shapes $layer
            dict set area $layer [expr {[dict get $area $layer] + double([$box getDX]) * [$box getDY]}]
        }
    }
    set units [expr {double([$block getDefUnits]) ** 2}]
    set die [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / $units}]
    puts [format "%-10s %8s %12s %7s %7s" layer shapes "area um2" "die %" "space"]
    foreach layer $::fill_layers {
        set microns [expr {[dict get $area $layer] / $units}]
        puts [format "%-10s %8d %12.0f %7.2f %7.2f" $layer [dict get $shapes $layer] $microns \
            [expr {100.0 * $microns / $die_area}] [dict get $::fill_signal_space $layer]]
    }
    puts [format "fill: clock space %.2f um, pin space %.2f um, %.1f s" $::fill_clock_space $::fill_pin_space $seconds]
}
