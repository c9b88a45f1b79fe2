source [file join [file dirname [info script]] setup.tcl]

set netlist $root/build/synth/reindeer_det.v
if {[info exists ::env(PNR_NETLIST)]} {
    set netlist [file normalize $::env(PNR_NETLIST)]
}
read_libraries
read_physical_libraries
read_verilog $netlist
link_design reindeer_det
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core outline, 1.5:1 at 54 percent, in whole rows and sites
set utilization 0.54
set aspect 1.5
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, 54%% at 1.5:1 gives %d sites by %d rows" \
    $cell_area $macro_area $sites $rows]

# The outline was frozen with the RTL of release 2.0, at the size that the rule above gave its netlist, so
# that later netlists are placed in the same core whatever their area.
set sites 3756
set rows 318
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# margins of whole sites and whole rows keep the cells on the track grid
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, die_area_um2 %.0f, utilization %.2f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

set macros [find_macros $block]

proc macro_size {role axis} {
    set master [[dict get $::macros $role] getMaster]
    expr {($axis eq "x" ? [$master getWidth] : [$master getHeight]) / double($::dbu)}
}

proc snap {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

proc place_role {role x y orientation} {
    set inst [dict get $::macros $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# macros, with pins to the logic
# every SRAM pin lies on the bottom edge in R0, so MX turns the pins up
set channel 140.0
set back_gap 5.04
set halo 20.0

set west_x $core_x0
set east_x [snap [expr {$core_x1 - [macro_size RL0 x]}] $site_width]

place_role LB $west_x $core_y0 MX

# the coefficient banks stand 60 um off the west edge, because the nets of the western half of
# their channel leave by its west mouth, and against the edge or 20 um off it that way overflowed
# in global routing
set bank_corridor 60.0
set bank_x [snap [expr {$west_x + $bank_corridor}] $site_width]
set cf0_y [snap [expr {$core_y1 - [macro_size CF0 y]}] 0.42]
set cf1_y [snap [expr {$cf0_y - $channel - [macro_size CF1 y]}] 0.42]
set cf2_y [snap [expr {$cf1_y - $back_gap - [macro_size CF2 y]}] 0.42]
place_role CF0 $bank_x $cf0_y R0
place_role CF1 $bank_x $cf1_y MX
place_role CF2 $bank_x $cf2_y R0

# The column sums stand back to back on RL1 with their pins up, so that the north edge east of the
# coefficient banks stays free for the AHB pins and the east mouth of the coefficient channel. With a
# 140 um channel between RL1 and the column sums instead, global routing overflowed on 18 gcell edges.
set rl1_y [snap [expr {$core_y0 + [macro_size RL0 y] + $channel}] 0.42]
set cs_y [expr {$rl1_y + ceil(([macro_size RL1 y] + $back_gap) / 0.42 - 1e-9) * 0.42}]
place_role RL0 $east_x $core_y0 MX
place_role RL1 $east_x $rl1_y R0
place_role CS $east_x $cs_y MX

# no rows inside the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# outline and macro boxes for the pin plan
set outline [open $results/reports/floorplan.txt w]
puts $outline [format "die 0 0 %.3f %.3f" $die_width $die_height]
puts $outline [format "core %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $outline [format "halo %.3f" $halo]
foreach role $macro_roles {
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    puts $outline [format "macro %s %s %s %.3f %.3f %.3f %.3f" $role [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outline

# every port belongs to an edge
set grouped 0
foreach {side patterns} $pin_sides {
    set ports($side) [lmap port [get_ports $patterns] { get_full_name $port }]
    incr grouped [llength $ports($side)]
}
if {$grouped != [llength [get_ports *]]} {
    error "pin sides hold $grouped ports of [llength [get_ports *]]"
}

# pins from the committed plan, which is written for one outline
# A list planned for another outline leaves pins off the die edge, so each pin must touch the edge
# of its side.
set listed {}
set channel [open $flow_dir/pins.txt]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line port layer x0 y0 x1 y1
    if {[get_ports -quiet $port] eq ""} {
        error "listed pin $port is no port of the design"
    }
    set side ""
    foreach {candidate names} [array get ports] {
        if {$port in $names} {
            set side $candidate
        }
    }
    set edge [dict get [list west [expr {abs($x0) < 1e-3}] east [expr {abs($x1 - $die_width) < 1e-3}] \
        south [expr {abs($y0) < 1e-3}] north [expr {abs($y1 - $die_height) < 1e-3}]] $side]
    if {!$edge} {
        error "listed pin $port does not reach the $side edge of a die of [format {%.2f x %.2f} $die_width $die_height] um, so the list is for another outline (make pin-plan)"
    }
    place_pin -pin_name $port -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    lappend listed $port
}
close $channel
if {[llength [lsort -unique $listed]] != [llength [get_ports *]]} {
    error "the pin list holds [llength [lsort -unique $listed]] pins of [llength [get_ports *]] ports"
}

save_stage 1_floorplan.odb
