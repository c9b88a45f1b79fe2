# libraries of both corners, each scene taking its own
set corner_libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        {*}[lmap cell $sram_cells { string cat $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib }]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        {*}[lmap cell $sram_cells { string cat $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib }]]]
dict for {corner files} $corner_libraries {
    foreach file $files {
        read_liberty $file
    }
}
read_db $results/$start_stage
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# The extraction rules hold one nominal model, so each corner reads the nominal SPEF with its capacitance unit
# scaled, slow x1.12 and fast x0.88, which is how sign-off reads the same rules.
proc read_parasitics {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set nominal $::results/${::stage}_nominal.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach {corner factor} {slow 1.12 fast 0.88} {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled] != 1} {
            error "no capacitance unit of 1 PF in $nominal"
        }
        set file $::results/${::stage}_$corner.spef
        set channel [open $file w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -name $corner $file
    }
}
read_parasitics

# both modes in one session, with a scene for each mode and corner
set modes {func scan_shift}
foreach mode $modes {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner] -spef $corner
    }
}
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
set_mode scan_shift
read_sdc $root/constraints/scan_shift.sdc
set_propagated_clock [all_clocks]
set slow_scenes [lmap mode $modes { string cat ${mode}_slow }]
set fast_scenes [lmap mode $modes { string cat ${mode}_fast }]

# worst slack, total negative slack and count below target of each class
proc limit_figures {check} {
    set row {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$}
    with_output_to_variable text { report_check_types -$check -scenes $::slow_scenes -digits 4 }
    if {![regexp -line $row $text -> pin limit value worst]} {
        error "no $check check was reported"
    }
    with_output_to_variable text { report_check_types -$check -violators -scenes $::slow_scenes -digits 4 }
    set total 0.0
    set count 0
    foreach {line pin limit value slack state} [regexp -all -inline -line $row $text] {
        set total [expr {$total + $slack}]
        incr count
    }
    list $worst $total $count
}

proc timing_figures {side scenes target} {
    set worst [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -$side -scene $scene }]]
    set total [tcl::mathop::+ {*}[lmap scene $scenes { total_negative_slack -$side -scene $scene }]]
    set ends [find_timing_paths -path_delay $side -scenes $scenes -slack_max [expr {$target - 1e-6}] \
        -group_path_count 100000 -endpoint_path_count 1]
    list $worst $total [llength $ends]
}

proc class_figures {} {
    dict create \
        slew [limit_figures max_slew] \
        capacitance [limit_figures max_capacitance] \
        fanout [limit_figures max_fanout] \
        setup [timing_figures max $::slow_scenes $::setup_margin] \
        hold [timing_figures min $::fast_scenes $::hold_margin]
}

# the worst endpoints of a check, with their slack and start point
proc worst_paths {side scene count} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack]
    lmap path [lrange $paths 0 [expr {$count - 1}]] {
        format "%8.3f  %-50s from %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]
    }
}

proc failing_classes {figures} {
    dict keys [dict filter $figures script {class values} { expr {[lindex $values 2] > 0} }]
}

# layout state, compared before and after the repairs
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}

proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set states [$inst getName] [cell_state $inst]
        }
    }
    return $states
}

proc signal_nets {} {
    lmap net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set net
    }
}

proc net_pins {} {
    set pins [dict create]
    foreach net [signal_nets] {
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc wire_states {} {
    set states [dict create]
    foreach net [signal_nets] {
        set wire [$net getWire]
        dict set states [$net getName] [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire length]]}]
    }
    return $states
}

proc registers {} {
    lsort [lmap inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        $inst getName
    }]
}

# the register or port behind each scan input and scan output, looked for through buffers
proc net_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc scan_sources {} {
    set sources [dict create]
    foreach inst [$::block getInsts] {
        set scan_input [$inst findITerm SCD]
        if {$scan_input ne "NULL"} {
            dict set sources [$inst getName] [net_source [$scan_input getNet]]
        }
    }
    foreach bterm [$::block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            dict set sources [$bterm getName] [net_source [$bterm getNet]]
        }
    }
    return $sources
}

# keys that are new or hold another value, and keys that are gone
proc differences {before after} {
    set changed [dict keys [dict filter $after script {key value} {
        expr {![dict exists $before $key] || [dict get $before $key] ne $value}
    }]]
    set gone [dict keys [dict filter $before script {key value} { expr {![dict exists $after $key]} }]]
    list $changed $gone
}

# layout state before the changes, with the fillers out and global routing open for them
proc begin_changes {} {
    global cells_before pins_before wires_before registers_before chains_before
    set cells_before [cell_states]
    set pins_before [net_pins]
    set wires_before [wire_states]
    set registers_before [registers]
    set chains_before [scan_sources]

    # fillers out, with the routing stage's global-route capacity
    remove_fillers
    set_global_routing_layer_adjustment Metal2 0.6
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.05
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -start_incremental
}

# placement and routing of the changed cells and nets, with the metal fill cleared round them and drawn again
# where the layout has fill; returns the counts of the changes
proc finish_changes {with_fill} {
    global block reports stage cells_before pins_before wires_before registers_before chains_before
    global cells_after added resized moved removed markers antennas

    # every register and scan chain kept
    if {[registers] ne $registers_before} {
        error "the repairs changed the registers"
    }
    lassign [differences $chains_before [scan_sources]] changed gone
    if {[llength $changed] || [llength $gone]} {
        error "the repairs changed the scan chains at [lrange [concat $changed $gone] 0 9]"
    }

    # only new and resized cells are placed
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
            lappend locked $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

    # nets whose pins changed or moved are routed again
    set cells_after [cell_states]
    lassign [differences $cells_before $cells_after] changed removed
    set added [lmap name $changed { if {[dict exists $cells_before $name]} continue; set name }]
    set resized [lmap name $changed {
        if {![dict exists $cells_before $name] ||
            [lindex [dict get $cells_before $name] 0] eq [lindex [dict get $cells_after $name] 0]} continue
        set name
    }]
    set moved [lmap name $changed {
        if {![dict exists $cells_before $name] ||
            [lindex [dict get $cells_before $name] 0] ne [lindex [dict get $cells_after $name] 0]} continue
        set name
    }]
    set reroute [lindex [differences $pins_before [net_pins]] 0]
    foreach name [concat $resized $moved] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend reroute [$net getName]
            }
        }
    }
    set reroute [lsort -unique $reroute]

    set fill_removed 0
    set fill_added 0
    if {$with_fill} {
        # fill off the new and changed cells and the rerouted nets
        lassign [clear_fill_for_routing [concat $added $resized $moved] $reroute] cleared fill_removed
    }
    check_placement -verbose
    global_connect

    foreach name $reroute {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_$stage.rpt
    detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    if {$with_fill} {
        set fill_added [refill_after_routing $cleared]
    }

    set channel [open $reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    set antennas [check_antennas -report_file $reports/antenna_$stage.rpt]
    set rewired [lindex [differences $wires_before [wire_states]] 0]
    list "cells added" [llength $added] "cells resized" [llength $resized] "cells moved" [llength $moved] \
        "cells removed" [llength $removed] "nets rerouted" [llength $reroute] "nets with new wires" [llength $rewired] \
        "fill shapes removed" $fill_removed "fill shapes added" $fill_added
}

# the cells that the changes resized, a line each with the old and the new cell
proc write_resized {file} {
    global resized cells_before cells_after
    set channel [open $file w]
    puts $channel "instance\told_cell\tnew_cell"
    if {[info exists resized]} {
        foreach name [lsort $resized] {
            puts $channel [join [list $name [lindex [dict get $cells_before $name] 0] \
                [lindex [dict get $cells_after $name] 0]] \t]
        }
    }
    close $channel
}
