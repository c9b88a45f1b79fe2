# Worst setup or hold slack through named nets of a routed DEF, at one corner, in mode func, timed as the
# sign-off's slack check times it: the corner's Liberty, the DEF, that corner's SPEF read before and after the SDC
# (with ::clock_tree_built set for the helper's mean clock arrivals), propagated clocks, on-chip variation and
# recovery and removal checks. The slow corner gives setup and the fast corner hold.
#
#   CONE_DEF     routed DEF
#   CONE_SPEF    SPEF of the corner, extracted from that DEF
#   CONE_SDC     the grade's func SDC (constraints/func.sdc or constraints/func_150.sdc)
#   CONE_CORNER  slow or fast
#   CONE_NETS    net names, a Tcl list
#   CONE_OUT     tab-separated rows: net, class, check, slack (ns), endpoint, startpoint
#
# A last row, net "*" and class "design", holds the worst slack of the check over the whole design.
#
# Each net gets a row for every path through it ("all") and one for the paths that end on a functional pin
# ("func", any endpoint but a scan flop's SCD or SCE). The script stops with an error, and writes no rows, when an
# input is missing, a named net is not in the design, a named net has no parasitics from the SPEF, the timer's
# annotation report cannot be read, or no path of the check runs through a named net.

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

foreach name {CONE_DEF CONE_SPEF CONE_SDC CONE_CORNER CONE_NETS CONE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "cone_slack: $name is not set"
    }
}
set corner $::env(CONE_CORNER)
set checks {slow {max setup} fast {min hold}}
if {![dict exists $checks $corner]} {
    error "cone_slack: CONE_CORNER must be slow or fast, not $corner"
}
lassign [dict get $checks $corner] side check
foreach name {CONE_DEF CONE_SPEF CONE_SDC} {
    set path [file normalize $::env($name)]
    if {![file readable $path] || [file size $path] == 0} {
        error "cone_slack: cannot read $name $path"
    }
    set files($name) $path
}
set nets $::env(CONE_NETS)
if {![llength $nets]} {
    error "cone_slack: CONE_NETS names no net"
}
set out [file normalize $::env(CONE_OUT)]
file delete $out

# the libraries of the sign-off's corner
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells macros
read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $files(CONE_DEF)

# every named net must be in the layout, by its exact name
set found {}
foreach name $nets {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        error "cone_slack: no net $name in $files(CONE_DEF)"
    }
    dict set found $name $net
}

proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# the SDC asks for clock arrivals, so the wires are read before it and again after it
read_parasitics $files(CONE_SPEF)
set ::clock_tree_built 1
cd $root
source $files(CONE_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $files(CONE_SPEF)

# a named net whose pins the timer lists as unannotated has no wires from this SPEF
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
    error "cone_slack: cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $text \n] {
    dict set bare [string map {\\ {}} [string trim $line]] 1
}
foreach name $nets {
    foreach pin [get_pins -quiet -of_objects [get_nets [dict get $found $name]]] {
        if {[dict exists $bare [string map {\\ {}} [get_full_name $pin]]]} {
            error "cone_slack: net $name has no parasitics in $files(CONE_SPEF)"
        }
    }
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# the worst path of the check through a net, over all endpoints and over functional ones
set rows {}
foreach name $nets {
    set ends [find_timing_paths -through [get_nets [dict get $found $name]] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
        error "cone_slack: no $check path runs through $name"
    }
    set worst [dict create]
    foreach end $ends {
        set slack [$end slack]
        if {$slack > 1e20} {
            continue
        }
        set endpoint [get_full_name [$end pin]]
        set classes {all}
        if {![regexp {/(SCD|SCE)$} $endpoint]} {
            lappend classes func
        }
        foreach class $classes {
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                set start [get_property $end startpoint]
                dict set worst $class [list $slack $endpoint [get_full_name $start]]
            }
        }
    }
    if {![dict exists $worst all]} {
        error "cone_slack: no constrained $check path runs through $name"
    }
    foreach class {all func} {
        if {[dict exists $worst $class]} {
            lassign [dict get $worst $class] slack endpoint start
            lappend rows [join [list $name $class $check [ns $slack] $endpoint $start] \t]
        } else {
            lappend rows [join [list $name $class $check - - -] \t]
        }
    }
}

# the design's own worst of the check, which a change of a few nets must leave alone
lappend rows [join [list * design $check [ns [sta::worst_slack_cmd $side]] - -] \t]

set channel [open $out.new w]
puts $channel "# [file tail $files(CONE_DEF)] [file tail $files(CONE_SPEF)] [file tail $files(CONE_SDC)] $corner"
puts $channel [join $rows \n]
close $channel
file rename -force $out.new $out
puts "cone_slack: $corner $check through [llength $nets] nets written to $out"
