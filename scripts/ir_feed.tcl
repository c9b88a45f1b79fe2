source [file join [file dirname [info script]] .. flow setup.tcl]

read_physical_libraries
read_def $results/final.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# sheet and cut resistances of the kit's technology LEF
# a database written by the flow holds its wire-estimate values instead, up to ten times the kit's on Metal1
set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer_name ""
set resistances [dict create]
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    } elseif {$layer_name ne "" && ![dict exists $resistances $layer_name]
              && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
        dict set resistances $layer_name $ohms
    }
}
close $lef
foreach layer_name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    if {![dict exists $resistances $layer_name]} {
        error "no resistance for $layer_name in the technology LEF"
    }
}
dict for {layer_name ohms} $resistances {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && $layer ne ""} {
        $layer setResistance $ohms
    }
}

set supply_volts 1.2
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# workload power of every instance
# names are compared without escapes, because the power report writes them plain
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set total_watts 0.0
set missing 0
set channel [open $results/instances.tsv]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
    error "instances.tsv: unexpected header '$header'"
}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "instances.tsv: unparsed line '$line'"
    }
    lassign $fields name cell internal switching leakage watts
    if {![dict exists $instances $name]} {
        incr missing
        continue
    }
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
    set total_watts [expr {$total_watts + $watts}]
}
close $channel
if {$missing > 0} {
    error "power report instances missing from the layout: $missing"
}
set total_mw [expr {$total_watts * 1e3}]
set expected_mw $::env(IR_POWER_MW)
if {![string is double -strict $expected_mw]} {
    error "no recorded power figure, IR_POWER_MW is '$expected_mw'"
}
if {abs($total_mw - $expected_mw) > 0.001 * $expected_mw} {
    error [format "instance powers add up to %.3f mW, the sign-off recorded %.3f mW" $total_mw $expected_mw]
}
puts [format "power: %.3f mW over %d instances" $total_mw [dict size $instances]]

# TopMetal1 strap centres of a net
proc strap_centres {net} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
        }
    }
    return [lsort -real -unique $centres]
}

# feed rows of a net, the centres of its TopMetal2 straps over the block
# N pairs are spread at a pitch of the die height over N with the outer pairs half a pitch inside the
# edges, the farthest that a chip grid of that pitch may leave them
set pair_spacing 8.0
set edge_margin 6.0
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
proc feed_rows {case net_name} {
    set offset [expr {$net_name eq "VDD" ? -$::pair_spacing / 2 : $::pair_spacing / 2}]
    set rows {}
    switch -- $case {
        along {
            for {set y 0.0} {$y <= $::die_height} {set y [expr {$y + $::row_height}]} {
                lappend rows $y
            }
            return $rows
        }
        ends {
            set centres [list $::edge_margin [expr {$::die_height - $::edge_margin}]]
        }
        south {
            set centres [list $::edge_margin]
        }
        default {
            if {![string is integer -strict $case] || $case < 1} {
                error "unknown feed case '$case'"
            }
            set centres {}
            for {set k 0} {$k < $case} {incr k} {
                lappend centres [expr {($k + 0.5) * $::die_height / $case}]
            }
        }
    }
    foreach centre $centres {
        lappend rows [expr {$centre + $offset}]
    }
    return $rows
}

# worst pin of a voltage file
proc worst_pin {path net} {
    set channel [open $path]
    gets $channel header
    if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
        error "$path: unexpected header '$header'"
    }
    set worst -1.0
    set pins 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields 5]
        if {[llength $fields] != 6 || ![string is double -strict $volts]} {
            error "$path: unparsed line '$line'"
        }
        if {$net eq "VDD"} {
            set drop [expr {$::supply_volts - $volts}]
        } else {
            set drop $volts
        }
        if {$drop > $worst} {
            set worst $drop
            set place [lrange $fields 0 4]
        }
        incr pins
    }
    close $channel
    if {$pins == 0} {
        error "$path lists no pins"
    }
    return [list [expr {$worst * 1e3}] {*}$place]
}

# one analysis a case and net, with sources where the TopMetal2 straps cross the net's straps
set cases $::env(IR_CASES)
set drops {}
foreach case $cases {
    foreach net_name {VDD VSS} {
        set rows [feed_rows $case $net_name]
        set net [$block findNet $net_name]
        set straps [strap_centres $net]
        if {[llength $straps] == 0} {
            error "$net_name has no TopMetal1 straps"
        }
        set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
        set stem $results/${net_name}_$case
        set channel [open $stem.vsrc w]
        foreach y $rows {
            foreach x $straps {
                puts $channel [format "%.3f, %.3f, 2.2, %g" $x $y $volts]
            }
        }
        close $channel
        file delete $stem.voltage.csv
        analyze_power_grid -net $net_name -vsrc $stem.vsrc -voltage_file $stem.voltage.csv
        lassign [worst_pin $stem.voltage.csv $net_name] drop_mv instance terminal layer x y
        if {[string is integer -strict $case]} {
            set pitch [format %.1f [expr {$die_height / $case}]]
        } elseif {[llength $rows] > 1} {
            set pitch [format %.1f [expr {([lindex $rows end] - [lindex $rows 0]) / ([llength $rows] - 1)}]]
        } else {
            set pitch -
        }
        set feeds [expr {[llength $rows] * [llength $straps]}]
        lappend drops [list $case $net_name [llength $rows] $pitch $feeds $drop_mv $instance $x $y]
    }
}

# summary with the feed plan judged
set lines [list [format "%-6s %-4s %5s %8s %5s %8s %8s %7s %7s  %s" \
    case net rows pitch_um feeds drop_mv drop_pct x_um y_um instance]]
set limit_mv $::env(IR_LIMIT_MV)
set plan [lindex $cases 0]
set failed 0
foreach drop $drops {
    lassign $drop case net_name rows pitch feeds drop_mv instance x y
    set verdict ""
    if {$case eq $plan} {
        set verdict [expr {$drop_mv <= $limit_mv ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
    }
    lappend lines [format "%-6s %-4s %5d %8s %5d %8.2f %8.3f %7.1f %7.1f  %s %s" $case $net_name $rows $pitch \
        $feeds $drop_mv [expr {$drop_mv / 10.0 / $supply_volts}] $x $y $instance $verdict]
}
lappend lines [format "plan %s: limit %.1f mV, %d nets over it" $plan $limit_mv $failed]
set channel [open $results/ir_feed.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed > 0} {
    exit 1
}
