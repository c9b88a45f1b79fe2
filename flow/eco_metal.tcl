source [file join [file dirname [info script]] setup.tcl]

# the routed layout, copied into this folder as start.odb, is never written back
set ::clock_tree_built 1
open_stage start.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $results/reports

# change file: one change a line, "invert port NAME" or "invert pin INSTANCE/PIN"
set change_file [file normalize $::env(ECO_CHANGE)]
set channel [open $change_file]
set lines [split [read $channel] \n]
close $channel
set changes {}
set number 0
foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} {
        continue
    }
    lassign $words action kind target
    if {[llength $words] != 3 || $action ne "invert" || $kind ni {port pin}} {
        error "$change_file:$number: expected 'invert port NAME' or 'invert pin INSTANCE/PIN', not '$line'"
    }
    if {$kind eq "port"} {
        set sink [$block findBTerm $target]
        if {$sink eq "NULL" || [$sink getIoType] ne "OUTPUT"} {
            error "$change_file:$number: no output port $target"
        }
        lassign [$sink getFirstPinLocation] found x y
    } else {
        set split [string last / $target]
        set inst [$block findInst [string range $target 0 [expr {$split - 1}]]]
        set sink [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $target [expr {$split + 1}] end]]}]
        if {$sink eq "NULL" || ![$sink isInputSignal]} {
            error "$change_file:$number: no input pin $target"
        }
        lassign [$sink getAvgXY] found x y
    }
    if {[$sink getNet] eq "NULL"} {
        error "$change_file:$number: $target is on no net"
    }
    lappend changes [list $kind $target $sink $x $y]
}
if {![llength $changes]} {
    error "$change_file holds no change"
}

# a spare is free while its output is on no net
proc free_spares {kind} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match "spare_*_$kind*" [$inst getName]] && [[$inst getFirstOutput] getNet] eq "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc distance {inst x y} {
    set box [$inst getBBox]
    expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($::dbu)}
}

# Global routing is opened before the edits, so that only the touched nets get new guides.
# Spares and their tie nets are dont_touch, which refuses any new connection, so the flag is
# lifted around each edit and set again. A port keeps its own net, and so its name in the netlist,
# SPEF and SDC, while its driver and any other loads move to the new net.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set touched {}
set used {}
set index 0
foreach change $changes {
    lassign $change kind target sink x y
    set net [$sink getNet]
    set ranked [lsort -real -index 0 [lmap inst [free_spares inv] { list [distance $inst $x $y] $inst }]]
    if {![llength $ranked]} {
        error "no free spare inverter is left for $target"
    }
    lassign [lindex $ranked 0] length spare
    set input [$spare findITerm A]
    set tie_net [$input getNet]

    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $input disconnect
    set added [odb::dbNet_create $block eco_metal_$index]
    if {$kind eq "port"} {
        foreach terminal [concat [$net getITerms] [$net getBTerms]] {
            if {$terminal ne $sink} {
                $terminal disconnect
                $terminal connect $added
            }
        }
        $input connect $added
        [$spare getFirstOutput] connect $net
        set from $added
        set to $net
    } else {
        $input connect $net
        [$spare getFirstOutput] connect $added
        $sink disconnect
        $sink connect $added
        set from $net
        set to $added
    }
    $spare setDoNotTouch 1
    $tie_net setDoNotTouch 1

    lappend touched $net $added $tie_net
    lappend used [list $target [$spare getName] $length [$from getName] [$to getName]]
    incr index
}

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt
detailed_route -output_drc $reports/eco_metal_drc.rpt -droute_end_iter 64 -verbose 1

# new diodes would be new cells, so any marker or antenna violation stops the change
set channel [open $reports/eco_metal_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/eco_metal_antenna.rpt]

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set channel [open $reports/eco_metal.rpt w]
puts $channel "metal-only ECO of [file tail $change_file] on start.odb"
puts $channel [format "%-20s %-24s %10s  %s" change spare "distance" "nets"]
foreach item $used {
    lassign $item target spare length from to
    puts $channel [format "%-20s %-24s %7.1f um  %s -> %s" $target $spare $length $from $to]
}
puts $channel "nets rerouted: [llength [lsort -unique $touched]]"
puts $channel "routing markers: $markers"
puts $channel "antenna violations: $antennas"
foreach item $used {
    set spare [lindex $item 1]
    with_output_to_variable text {
        report_checks -path_delay max -scene slow -through [get_pins $spare/Y] -format end -digits 3
    }
    puts $channel "setup through $spare, slow corner:"
    puts $channel [string trim $text]
    with_output_to_variable text {
        report_checks -path_delay min -scene fast -through [get_pins $spare/Y] -format end -digits 3
    }
    puts $channel "hold through $spare, fast corner:"
    puts $channel [string trim $text]
}
close $channel
set channel [open $reports/eco_metal.rpt]
puts -nonewline [read $channel]
close $channel

if {$markers > 0 || $antennas > 0} {
    error "the ECO left $markers routing markers and $antennas antenna violations"
}

write_db $results/eco_metal.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_*} $results/final.v
write_sdc $results/final.sdc
