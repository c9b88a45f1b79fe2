source [file join [file dirname [info script]] .. flow setup.tcl]

# power of the routed block from the switching activity of a netlist simulation, at the typical corner,
# written per instance in the table that the static drop analysis reads
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set out $::env(POWER_DIR)

foreach lib [list $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $::kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                 $::kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib] {
    read_liberty $lib
}
read_db $results/11_final.odb
read_spef $results/final.spef

# the hand-off SDC names the slow library, so only the clocks are set here
create_clock -name pix_clk -period $::env(POWER_PERIOD) [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]

# the simulator writes the activity of each net, which every pin on the net takes
# density is in transitions a nanosecond, with the SAIF's time unit in picoseconds
set channel [open $activity]
set depth 0
set inside 0
set duration ""
set nets 0
set missing {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
        set duration_ns [expr {$duration / 1000.0}]
    } elseif {[regexp {^\(TIMESCALE (.*)\)} $line -> unit] && $unit ne "1 ps"} {
        error "activity: time scale '$unit', expected 1 ps"
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
        incr depth
        set inside [expr {$depth == [llength [split $scope /]] && [lindex [split $scope /] end] eq $name}]
    } elseif {$inside && [regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} \
                              $line -> name low high unknown toggles]} {
        if {$duration eq ""} {
            error "activity: no duration before the first net"
        }
        set net [get_nets -quiet [string map {\\ {}} $name]]
        if {$net eq ""} {
            lappend missing $name
            continue
        }
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density [expr {$toggles / $duration_ns}] \
                -duty [expr {double($high) / $duration}]
        }
        incr nets
    } elseif {[regexp {^\(INSTANCE} $line] == 0 && [string trim $line] eq ")"} {
        set inside 0
    }
}
close $channel
puts "activity: $nets nets of $scope annotated, [llength $missing] names not found in the layout"

# every signal pin needs its activity from the simulation, or from its clock where it is one
set pins 0
set unannotated {}
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user clock}} {
            lappend unannotated [get_full_name $pin]
        }
    }
}
set annotated_pct [expr {100.0 * ($pins - [llength $unannotated]) / $pins}]

# per instance, then the total
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
set macro_watts 0.0
foreach inst [get_cells *] {
    set powers [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$powers] \t]
    set totals [lmap total $totals power $powers { expr {$total + $power} }]
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        set macro_watts [expr {$macro_watts + [lindex $powers 3]}]
    }
}
close $table

set summary [open $out/power.txt w]
foreach channel [list stdout $summary] {
    puts $channel [format "activity: %s, scope %s, %.2f %% of %d pins annotated" [file tail $activity] $scope \
        $annotated_pct $pins]
    puts $channel [format "power: %.3f mW total, internal %.3f, switching %.3f, leakage %.4f, SRAM macros %.3f" \
        [expr {[lindex $totals 3] * 1e3}] [expr {[lindex $totals 0] * 1e3}] [expr {[lindex $totals 1] * 1e3}] \
        [expr {[lindex $totals 2] * 1e3}] [expr {$macro_watts * 1e3}]]
}
close $summary
report_power > $out/report_power.txt

# a pin left without activity would be costed at a default rate
if {$annotated_pct < 99.0} {
    puts "unannotated, first of [llength $unannotated]: [lrange $unannotated 0 9]"
    error [format "only %.2f %% of the pins have simulated activity" $annotated_pct]
}
