foreach name {POWER_SIGNOFF POWER_LAYOUT POWER_TABLE} {
    if {![info exists ::env($name)]} {
        puts "power-router: FAIL, $name is not set"
        exit 1
    }
}
set signoff [file normalize $::env(POWER_SIGNOFF)]
set layout [file normalize $::env(POWER_LAYOUT)]
set table [file normalize $::env(POWER_TABLE)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# typical corner, with the sign-off's own copies of the SRAM Liberty
set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $signoff/power/macro0.lib $signoff/power/macro1.lib]
set spef $signoff/parasitics/typ_1p20V_25C.spef
set ports $signoff/power/ports.sdc
set activity $signoff/activity/activity.tcl

proc fail {message} {
    puts "power-router: FAIL, $message"
    exit 1
}

foreach file [concat $libraries [list $layout $spef $ports $activity]] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}

foreach library $libraries {
    read_liberty $library
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach cell {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        read_lef $kit/sg13g2_sram/lef/$cell.lef
    }
    read_def $layout
}

# the timer takes '/' as the hierarchy divider, so a SPEF with another one would match no net
set channel [open $spef]
set divider ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $channel
if {$divider ne "/"} {
    fail "$spef divides its hierarchy by '$divider', not '/'"
}
read_spef $spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# Each line of the sign-off's activity file sets one entry of ::so::activity, with a density in transitions per
# second and a duty. Only those lines are run here; the file's own loop uses a timer command that the router lacks.
namespace eval ::so {}
set channel [open $activity]
set line_number 0
set entries 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {![string match {set "::so::activity(*} $line]} {
        continue
    }
    if {![regexp {^set "::so::activity\(.*\)" \{[-+0-9.eE]+ [-+0-9.eE]+\}$} $line] || [catch {eval $line}]} {
        fail "$activity:$line_number: cannot read the activity"
    }
    incr entries
}
close $channel
if {$entries == 0} {
    fail "no activity in $activity"
}

# density per ns, since the command units are in ns
set annotated 0
set without 0
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach inst [get_cells *] {
    set prefix [string map {\\ {}} [get_full_name $inst]]
    foreach pin [get_pins -quiet -of_objects $inst] {
        set name "$prefix.[get_property $pin lib_pin_name]"
        if {[info exists ::so::activity($name)]} {
            lassign $::so::activity($name) density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
            incr annotated
        } else {
            incr without
        }
    }
}
puts "power-router: $entries activities read, $annotated ports and pins annotated, $without pins without"
if {$without > 0} {
    fail "$without pins have no activity in $activity"
}

set output [open $table.tmp w]
puts $output [join {instance cell internal_w switching_w leakage_w total_w} \t]
set total {0.0 0.0 0.0 0.0}
set count 0
foreach inst [get_cells *] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $values] != 4} {
        fail "no power for [get_full_name $inst]"
    }
    puts $output [join [concat [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]] \
        $values] \t]
    set total [lmap sum $total value $values { expr {$sum + $value} }]
    incr count
}
close $output
file rename -force $table.tmp $table
puts [format "power-router: %d instances, total %.3f mW (internal %.3f, switching %.3f, leakage %.4f), in %s" \
    $count [expr {[lindex $total 3] * 1e3}] [expr {[lindex $total 0] * 1e3}] [expr {[lindex $total 1] * 1e3}] \
    [expr {[lindex $total 2] * 1e3}] $table]
report_power
exit 0
