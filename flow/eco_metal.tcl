source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/fill_procs.tcl

# the routed layout, copied into this folder as start.odb, is never written back
# The whole change file is read and its spares chosen before the first edit, so that a refused line leaves
# the layout untouched.
set ::clock_tree_built 1
open_stage start.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $results/reports

set change_file [file normalize $::env(ECO_CHANGE)]
set change_name [file tail $change_file]

proc refuse {number message} {
    error "eco_metal: $::change_name:$number: $message"
}

# names as the netlist prints them, without the DEF escapes that the database keeps
proc plain {name} {
    string map {\\ ""} $name
}

set spare_kinds {inv nand2 nor2 mux2 a21oi a22oi}
set scan_pins {SCD SCE}

# the signal inputs of a spare kind, from the master of its first spare
set spare_insts {}
set kind_inputs [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^spare_(\\d+)_([join $spare_kinds |])\\d+\$" [$inst getName] -> cluster kind]} {
        continue
    }
    lappend spare_insts [list $inst $kind $cluster]
    if {![dict exists $kind_inputs $kind]} {
        set pins {}
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                lappend pins [$mterm getName]
            }
        }
        dict set kind_inputs $kind $pins
    }
}

proc is_spare_or_tie {inst} {
    regexp {^spare_\d+_} [$inst getName]
}

# an instance pin INSTANCE/PIN, or an error with the file's line
proc find_pin {number target} {
    set split [string last / $target]
    if {$split <= 0} {
        refuse $number "'$target' is no INSTANCE/PIN"
    }
    set inst [$::block findInst [string range $target 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        refuse $number "no instance [string range $target 0 [expr {$split - 1}]]"
    }
    set iterm [$inst findITerm [string range $target [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        refuse $number "instance [plain [$inst getName]] has no pin [string range $target [expr {$split + 1}] end]"
    }
    return $iterm
}

# a pin that the change moves onto a new net: a signal input on a net, of no spare or tie cell, and never a scan
# flop's scan data or scan enable pin, whose chain would change in shift while the functional check still passes
proc movable_pin {number target} {
    set iterm [find_pin $number $target]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {$pin in $::scan_pins && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        set role [expr {$pin eq "SCD" ? "scan data" : "scan enable"}]
        refuse $number "refused: $target is the $role pin ($pin) of scan flop [plain [$inst getName]]\
            ([$master getName]); a metal-only change must leave the scan chains as they are"
    }
    if {$pin in $::scan_pins} {
        refuse $number "refused: $target is a scan pin ($pin) of [$master getName]"
    }
    if {![$iterm isInputSignal]} {
        refuse $number "$target is no signal input"
    }
    if {[is_spare_or_tie $inst]} {
        refuse $number "$target is on a spare or tie cell, which the change wires only through its own lines"
    }
    if {[$iterm getNet] eq "NULL"} {
        refuse $number "$target is on no net"
    }
    return $iterm
}

proc free_net_name {number name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        refuse $number "the new net's name $name is taken by a net or a cell of the layout"
    }
}

# read the file into spare blocks, each a dict, in the file's order
set channel [open $change_file]
set lines [split [read $channel] \n]
close $channel
set blocks {}
set labels [dict create]
set moved [dict create]
set current ""
set invert_index 0
set number 0
foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} {
        continue
    }
    set text [string trim $line]
    set first [lindex $words 0]
    if {$first eq "invert"} {
        lassign $words action kind target
        if {[llength $words] != 3 || $kind ni {port pin}} {
            refuse $number "cannot read '$text': expected 'invert port NAME' or 'invert pin INSTANCE/PIN'"
        }
        set label invert$invert_index
        set block_data [dict create label $label kind inv line $number invert $kind target $target \
            inputs [dict create] loads {} output eco_metal_$invert_index]
        if {$kind eq "port"} {
            set sink [$block findBTerm $target]
            if {$sink eq "NULL" || [$sink getIoType] ne "OUTPUT"} {
                refuse $number "no output port $target"
            }
            if {[$sink getNet] eq "NULL"} {
                refuse $number "$target is on no net"
            }
            lassign [$sink getFirstPinLocation] found x y
            # the driver and every other pin of the port's net move to the new net, which feeds the spare
            set loads {}
            foreach iterm [[$sink getNet] getITerms] {
                lappend loads $iterm
            }
            dict set block_data near [list $x $y]
            dict set block_data sink $sink
            dict set block_data port_pins $loads
        } else {
            set sink [movable_pin $number $target]
            if {[dict exists $moved $sink]} {
                refuse $number "$target is moved twice (line [dict get $moved $sink])"
            }
            dict set moved $sink $number
            lassign [$sink getAvgXY] found x y
            dict set block_data near [list $x $y]
            dict set block_data sink $sink
            dict set block_data inputs A [list net [$sink getNet]]
            dict set block_data loads [list [list $sink $number]]
        }
        free_net_name $number eco_metal_$invert_index
        dict set labels $label [llength $blocks]
        lappend blocks $block_data
        set current ""
        incr invert_index
        continue
    }
    if {$first eq "spare"} {
        lassign $words - label kind word
        if {[llength $words] < 5 || $word ne "near"} {
            refuse $number "cannot read '$text': expected 'spare LABEL KIND near INSTANCE/PIN',\
                'near port NAME' or 'near spare LABEL'"
        }
        if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $label]} {
            refuse $number "cannot read '$text': a label is a letter and then letters, digits or '_'"
        }
        if {[dict exists $labels $label]} {
            refuse $number "label $label is given twice"
        }
        if {$kind ni $spare_kinds} {
            refuse $number "cannot read '$text': no spare kind $kind (kinds: $spare_kinds)"
        }
        if {![dict exists $kind_inputs $kind]} {
            refuse $number "the layout has no spare of kind $kind"
        }
        set place [lrange $words 4 end]
        if {[llength $place] == 1} {
            lassign [[find_pin $number [lindex $place 0]] getAvgXY] found x y
            set near [list $x $y]
        } elseif {[llength $place] == 2 && [lindex $place 0] eq "port"} {
            set port [$block findBTerm [lindex $place 1]]
            if {$port eq "NULL"} {
                refuse $number "no port [lindex $place 1]"
            }
            lassign [$port getFirstPinLocation] found x y
            set near [list $x $y]
        } elseif {[llength $place] == 2 && [lindex $place 0] eq "spare"} {
            if {![dict exists $labels [lindex $place 1]]} {
                refuse $number "near spare [lindex $place 1]: no such label in an earlier block"
            }
            set near [list spare [lindex $place 1]]
        } else {
            refuse $number "cannot read '$text': expected 'near INSTANCE/PIN', 'near port NAME' or 'near spare LABEL'"
        }
        free_net_name $number eco_$label
        dict set labels $label [llength $blocks]
        set current [llength $blocks]
        lappend blocks [dict create label $label kind $kind line $number invert "" near $near \
            inputs [dict create] loads {} output eco_$label]
        continue
    }
    if {$current eq ""} {
        refuse $number "cannot read '$text': a pin or load line belongs under a 'spare' line"
    }
    set block_data [lindex $blocks $current]
    set label [dict get $block_data label]
    if {$first eq "load"} {
        if {[llength $words] != 2} {
            refuse $number "cannot read '$text': expected 'load INSTANCE/PIN'"
        }
        set sink [movable_pin $number [lindex $words 1]]
        if {[dict exists $moved $sink]} {
            refuse $number "[lindex $words 1] is moved twice (line [dict get $moved $sink])"
        }
        dict set moved $sink $number
        dict lappend block_data loads [list $sink $number]
    } else {
        set pin $first
        set inputs [dict get $kind_inputs [dict get $block_data kind]]
        if {$pin ni $inputs} {
            refuse $number "cannot read '$text': [dict get $block_data kind] has inputs $inputs, and a line\
                is 'PIN net NAME', 'PIN spare LABEL', 'PIN low' or 'load INSTANCE/PIN'"
        }
        if {[dict exists $block_data inputs $pin]} {
            refuse $number "input $pin of $label is given twice"
        }
        set source [lrange $words 1 end]
        if {$source eq "low"} {
            dict set block_data inputs $pin low
        } elseif {[llength $source] == 2 && [lindex $source 0] eq "net"} {
            set net [$block findNet [lindex $source 1]]
            if {$net eq "NULL"} {
                refuse $number "no net [lindex $source 1]"
            }
            if {[$net getSigType] in {POWER GROUND} || [regexp {^spare_\d+_low\d+$} [$net getName]]} {
                refuse $number "net [lindex $source 1] is a supply or tie net; use 'PIN low'"
            }
            dict set block_data inputs $pin [list net $net]
        } elseif {[llength $source] == 2 && [lindex $source 0] eq "spare"} {
            dict set block_data inputs $pin [list spare [lindex $source 1] $number]
        } else {
            refuse $number "cannot read '$text': expected 'PIN net NAME', 'PIN spare LABEL' or 'PIN low'"
        }
    }
    lset blocks $current $block_data
}
if {![llength $blocks]} {
    error "eco_metal: $change_name holds no change"
}

# every input named, every label known, no loop through the new spares, and every output used
set feeds [dict create]
foreach block_data $blocks {
    set label [dict get $block_data label]
    if {[dict get $block_data invert] ne ""} {
        continue
    }
    foreach pin [dict get $kind_inputs [dict get $block_data kind]] {
        if {![dict exists $block_data inputs $pin]} {
            refuse [dict get $block_data line] "input $pin of spare $label is not named (net, spare or low)"
        }
        set source [dict get $block_data inputs $pin]
        if {[lindex $source 0] eq "spare"} {
            lassign $source - from line
            if {![dict exists $labels $from]} {
                refuse $line "no spare labelled $from"
            }
            if {[dict get [lindex $blocks [dict get $labels $from]] invert] ne ""} {
                refuse $line "spare $from is an 'invert' line, whose output is not for other spares"
            }
            dict lappend feeds $from $label
        }
    }
}
proc reaches {from to seen} {
    if {$from eq $to} {
        return 1
    }
    if {[dict exists $seen $from] || ![dict exists $::feeds $from]} {
        return 0
    }
    dict set seen $from 1
    foreach next [dict get $::feeds $from] {
        if {[reaches $next $to $seen]} {
            return 1
        }
    }
    return 0
}
foreach block_data $blocks {
    set label [dict get $block_data label]
    if {[dict exists $feeds $label]} {
        foreach next [dict get $feeds $label] {
            if {[reaches $next $label {}]} {
                refuse [dict get $block_data line] "spare $label feeds itself through the new spares"
            }
        }
    }
    if {[dict get $block_data invert] eq "" && ![llength [dict get $block_data loads]] && ![dict exists $feeds $label]} {
        refuse [dict get $block_data line] "spare $label has no load and feeds no other spare"
    }
}

# The spares are chosen in the file's order: each takes the free spare of its kind nearest to its pin. A spare
# is free while its output is on no net.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {inst x y} {
    lassign [center $inst] cx cy
    expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}
}
set taken [dict create]
set chosen [dict create]
foreach block_data $blocks {
    set label [dict get $block_data label]
    set kind [dict get $block_data kind]
    set near [dict get $block_data near]
    if {[lindex $near 0] eq "spare"} {
        set near [center [dict get $chosen [lindex $near 1]]]
    }
    lassign $near x y
    set ranked {}
    foreach item $spare_insts {
        lassign $item inst spare_kind cluster
        if {$spare_kind ne $kind || [dict exists $taken $inst] || [[$inst getFirstOutput] getNet] ne "NULL"} {
            continue
        }
        lappend ranked [list [distance $inst $x $y] [$inst getName] $inst]
    }
    if {![llength $ranked]} {
        refuse [dict get $block_data line] "no free spare $kind is left for $label"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] length name spare
    dict set taken $spare $label
    dict set chosen $label $spare
}
puts "eco_metal: $change_name read and checked, [llength $blocks] spares chosen; no edit has been made yet"

# Nothing here may change a base layer: sizing, buffering, repair and diode insertion are refused outright.
foreach command {repair_timing repair_design repair_antennas repair_routed_timing repair_tie_fanout repair_clock_nets
    repair_clock_inverters repair_clock_tree repair_detours repair_macro_clock_slew insert_buffer buffer_ports
    remove_buffers size_placement detailed_placement filler_placement place_inst} {
    if {[info commands ::$command] ne ""} {
        rename ::$command ::eco_metal_refused_$command
        proc ::$command {args} "error {eco_metal: $command would change a base layer and is refused}"
    }
}

# the cells of the start, to be found unchanged after routing
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}
set start_places [cell_places]

# Global routing is opened before the edits, so that only the touched nets get new guides. Spares, tie nets and
# any other dont_touch object refuse a new connection, so the flag is lifted around the edits and set again.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set touched [dict create]
set kept_flags {}
proc lift {object} {
    if {[$object isDoNotTouch]} {
        lappend ::kept_flags $object
        $object setDoNotTouch 0
    }
}
proc touch {net} {
    dict set ::touched $net 1
    lift $net
}

# the new output nets first, so that one spare's input can take another's output
set output_nets [dict create]
foreach block_data $blocks {
    set label [dict get $block_data label]
    set spare [dict get $chosen $label]
    lift $spare
    set net [odb::dbNet_create $block [dict get $block_data output]]
    dict set output_nets $label $net
    touch $net
}
foreach block_data $blocks {
    set label [dict get $block_data label]
    set spare [dict get $chosen $label]
    set added [dict get $output_nets $label]
    set output [$spare getFirstOutput]
    if {[dict get $block_data invert] eq "port"} {
        # the port keeps its own net, and so its name in the netlist, SPEF and SDC
        set sink [dict get $block_data sink]
        set net [$sink getNet]
        touch $net
        foreach iterm [dict get $block_data port_pins] {
            lift [$iterm getInst]
            $iterm disconnect
            $iterm connect $added
        }
        set input [$spare findITerm A]
        touch [$input getNet]
        $input disconnect
        $input connect $added
        $output connect $net
        continue
    }
    dict for {pin source} [dict get $block_data inputs] {
        if {$source eq "low"} {
            continue
        }
        set input [$spare findITerm $pin]
        touch [$input getNet]
        $input disconnect
        if {[lindex $source 0] eq "net"} {
            set net [lindex $source 1]
        } else {
            set net [dict get $output_nets [lindex $source 1]]
        }
        touch $net
        $input connect $net
    }
    $output connect $added
    foreach item [dict get $block_data loads] {
        set sink [lindex $item 0]
        lift [$sink getInst]
        touch [$sink getNet]
        $sink disconnect
        $sink connect $added
    }
}
foreach object $kept_flags {
    $object setDoNotTouch 1
}

# fill off the touched nets, as in the repair rounds, and drawn again once they are routed
lassign [clear_fill_for_routing {} [lmap net [dict keys $touched] { $net getName }]] cleared fill_removed

foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt
detailed_route -output_drc $reports/eco_metal_drc.rpt -droute_end_iter 64 -verbose 1
set fill_added [refill_after_routing $cleared]

# new diodes would be new cells, so any marker or antenna violation stops the change, as does any cell that is
# not where it stood, and any touched net with two pins or more that has no wire
set markers 0
if {[file exists $reports/eco_metal_drc.rpt]} {
    set channel [open $reports/eco_metal_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
set antennas [check_antennas -report_file $reports/eco_metal_antenna.rpt]
set end_places [cell_places]
set changed {}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $end_places $name] ne $place} {
        lappend changed "$name changed from {$place} to {[dict get $end_places $name]}"
    }
}
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        lappend changed "$name added"
    }
}
set unrouted {}
foreach net [dict keys $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [plain [$net getName]]
    }
}

# timing on extracted wires, as the finish stage times it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_metal.spef
read_spef $reports/eco_metal.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# slew, capacitance and fanout limits of the Liberty: a violation on a touched net stops the change too, since
# a new load can take a driver over its fanout or capacitance limit
set touched_names [lmap net [dict keys $touched] { plain [$net getName] }]
with_output_to_variable electrical {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical_faults {}
foreach line [split $electrical \n] {
    set first [lindex [regexp -inline {^\S+} $line] 0]
    if {$first eq "" || ![llength [set pins [get_pins -quiet $first]]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] && [plain [get_full_name $net]] in $touched_names} {
        lappend electrical_faults [string trim $line]
    }
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
set channel [open $reports/eco_metal.rpt w]
puts $channel "metal-only ECO of $change_name on start.odb"
puts $channel ""
puts $channel "spares used: [llength $blocks]"
foreach block_data $blocks {
    set label [dict get $block_data label]
    set spare [dict get $chosen $label]
    regexp {^spare_(\d+)_} [$spare getName] -> cluster
    lassign [center $spare] x y
    puts $channel [format "%-12s %-6s %-18s cluster %-3s at %.2f %.2f um, output net %s" $label \
        [dict get $block_data kind] [$spare getName] $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [plain [[[$spare getFirstOutput] getNet] getName]]]
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            puts $channel [format "    input %-3s <- %s" [[$iterm getMTerm] getName] [plain [[$iterm getNet] getName]]]
        }
    }
    foreach iterm [[[$spare getFirstOutput] getNet] getITerms] {
        if {$iterm eq [$spare getFirstOutput]} {
            continue
        }
        lassign [$iterm getAvgXY] found px py
        puts $channel [format "    load  %-40s %7.1f um" [pin_name $iterm] [distance $spare $px $py]]
    }
    foreach bterm [[[$spare getFirstOutput] getNet] getBTerms] {
        lassign [$bterm getFirstPinLocation] found px py
        puts $channel [format "    load  %-40s %7.1f um" "port [$bterm getName]" [distance $spare $px $py]]
    }
}
puts $channel ""
set rerouted [lsort [lmap net [dict keys $touched] { plain [$net getName] }]]
puts $channel "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
    puts $channel "    $name"
}
puts $channel "fill shapes removed: $fill_removed"
puts $channel "fill shapes added: $fill_added"
puts $channel "routing markers: $markers"
puts $channel "antenna violations: $antennas"
puts $channel "cells added, removed or moved: [llength $changed]"
foreach line [lrange $changed 0 19] {
    puts $channel "    $line"
}
puts $channel "touched nets left without wires: [llength $unrouted] $unrouted"
puts $channel "slew, capacitance or fanout violations on touched nets: [llength $electrical_faults]"
foreach line $electrical_faults {
    puts $channel "    $line"
}
foreach block_data $blocks {
    set spare [[dict get $chosen [dict get $block_data label]] getName]
    foreach {delay scene word} {max slow setup min fast hold} {
        with_output_to_variable text {
            report_checks -path_delay $delay -scene $scene -through [get_pins $spare/Y] -format end -digits 3
        }
        puts $channel "$word through $spare, $scene corner, nominal wires:"
        puts $channel [string trim $text]
    }
}
close $channel
set channel [open $reports/eco_metal.rpt]
puts -nonewline [read $channel]
close $channel

if {$markers > 0 || $antennas > 0 || [llength $changed] || [llength $unrouted] || [llength $electrical_faults]} {
    error "eco_metal: the ECO left $markers routing markers, $antennas antenna violations,\
        [llength $changed] changed cells, [llength $unrouted] unrouted nets and [llength $electrical_faults]\
        slew, capacitance or fanout violations on touched nets; nothing is written"
}

# the outputs of the finish stage
file rename -force $reports/eco_metal.spef $results/final.spef
save_stage 11_final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_*} $results/final.v
write_sdc $results/final.sdc
