source [file join [file dirname [info script]] .. flow setup.tcl]

# the routed copy in PNR_DIR, timed on its own extraction
set ::clock_tree_built 1
open_stage 9_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/trial_nominal.spef
read_spef $results/trial_nominal.spef

# smallest drive of the same function, or an empty string
proc smallest {inst} {
    set master [get_property $inst ref_name]
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base drive] || $drive == 1 ||
            [string match *df* $master] || ![llength [get_lib_cells -quiet */${base}_1]]} {
        return ""
    }
    return ${base}_1
}

proc load_of {pin} {
    with_output_to_variable text { report_net -scene slow -digits 4 [get_nets -of_objects $pin] }
    if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
        error "no capacitance reported for [get_full_name $pin]"
    }
    return $load
}

# data cells of the worst setup path
set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
set worst_slack [$worst slack]
set targets [dict create]
foreach pin [[$worst path] pins] {
    if {[sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} {
        continue
    }
    set inst [get_cells -of_objects $pin]
    set small [smallest $inst]
    if {$small ne ""} {
        dict set targets [get_name $inst] $small
    }
}

# the most heavily loaded driver on the setup paths within 1 ns of the worst
set heaviest ""
set heaviest_load 0
set near [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$worst_slack * 1e9 + 1.0}] \
    -group_path_count 10000 -endpoint_path_count 1]
foreach path $near {
    foreach pin [[$path path] pins] {
        if {[sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[smallest $inst] eq ""} {
            continue
        }
        set load [load_of $pin]
        if {$load > $heaviest_load} {
            set heaviest $inst
            set heaviest_load $load
        }
    }
}
if {$heaviest eq ""} {
    error "no driver to downsize near the worst setup path"
}
dict set targets [get_name $heaviest] [smallest $heaviest]
puts [format "trial: worst setup path ends at %s with %.3f ns, heaviest nearby load %.4f pF on %s" \
    [get_full_name [[$worst path] pin]] [expr {$worst_slack * 1e9}] $heaviest_load [get_name $heaviest]]

# downsized in place, their nets routed again
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
set nets {}
dict for {name master} $targets {
    set inst [$block findInst $name]
    puts "trial: $name [[$inst getMaster] getName] to $master"
    replace_cell $name $master
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
}
foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

set channel [open $results/reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results/reports/antenna_routed.rpt]
puts "trial: [dict size $targets] cells downsized, $markers markers and $antennas antenna violations left"
if {$markers > 0 || $antennas > 0} {
    error "the downsized layout does not route clean"
}
save_stage 9_route.odb
