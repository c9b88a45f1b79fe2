set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cluster contents and grid
set spare_mix {
    inv sg13g2_inv_2 2
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    mux2 sg13g2_mux2_1 1
    a21oi sg13g2_a21oi_1 1
    a22oi sg13g2_a22oi_1 1
}
set spare_pitch 130.0
set spare_clearance 10.0
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout 8

# keep-outs: every SRAM and its halo, and the CF and RL channels between the facing macros, each
# grown by a clearance that leaves the rows along a halo to the capture flops at the macro pins
set macros [find_macros $block]
set grow [expr {round((20.0 + $spare_clearance) * $dbu)}]
set keepouts {}
dict for {role inst} $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach {upper lower} {CF0 CF1 RL1 RL0} {
    set top [[dict get $macros $upper] getBBox]
    set bottom [[dict get $macros $lower] getBBox]
    lappend keepouts [list [expr {min([$top xMin], [$bottom xMin]) - $grow}] [$bottom yMax] \
        [expr {max([$top xMax], [$bottom xMax]) + $grow}] [$top yMin]]
}

proc overlaps_keepout {box} {
    lassign $box x0 y0 x1 y1
    foreach keepout $::keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            return 1
        }
    }
    return 0
}

# cluster origins on an even grid over the core, on whole sites and rows
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {max(1, round($core_width / $spare_pitch))}]
set grid_rows [expr {max(1, round($core_height / $spare_pitch))}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# a cluster is tested for keep-outs as if its cells stood in one row
set cluster_width 0
set cluster_inputs 0
foreach {kind master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    incr cluster_width [expr {$count * [$master getWidth]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr cluster_inputs $count
        }
    }
}
set ties [expr {($cluster_inputs + $tie_fanout - 1) / $tie_fanout}]
incr cluster_width [expr {$ties * [$tie_master getWidth]}]
set origins {}
set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $grid_rows)}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        if {[overlaps_keepout [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]]} {
            incr dropped
            continue
        }
        lappend origins [list $x $y]
    }
}

# Each cluster fills two rows from its origin and is fixed there, so that placement works around it.
# Every input is tied low through tie cells of at most eight loads each. A net must not share its
# name with a cell, because the sign-off's netlist reader refuses the pair.
set index 0
set spare_count 0
set tie_count 0
foreach origin $origins {
    lassign $origin x0 y0
    set cells {}
    set inputs {}
    foreach {kind master_name count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${index}_$kind$n]
            lappend cells $inst
            incr spare_count
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master spare_${index}_tie$tie]
        set net [odb::dbNet_create $block spare_${index}_low$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $inst
        incr tie_count
    }

    set half [expr {([llength $cells] + 1) / 2}]
    set x $x0
    set y $y0
    foreach inst $cells {
        if {[lsearch $cells $inst] == $half} {
            set x $x0
            set y [expr {$y0 + $row_height}]
        }
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr index
}
puts [format "spares: %d clusters on a %d x %d grid (%d points in halos or channels), %d gates and %d tie cells" \
    [llength $origins] $columns $grid_rows $dropped $spare_count $tie_count]
