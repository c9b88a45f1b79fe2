set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set loop_halo [expr {round(20.0 * $dbu)}]

# the predictor loop: its stage, bank and updater registers, without the CF memories' wrappers and collars
proc is_loop_register {inst} {
    set name [$inst getName]
    expr {[string match u_predictor.* $name] && [[$inst getMaster] isSequential] &&
        ![regexp {mbist|u_cf[0-9]|third_macro|readback|zone_rd} $name]}
}

# gates join the loop when every load of every output lies in the loop
proc loop_cells {} {
    set members [dict create]
    foreach inst [$::block getInsts] {
        if {[is_loop_register $inst]} {
            dict set members $inst 1
        }
    }
    set pending [dict keys $members]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                set driver [$source getInst]
                set master [$driver getMaster]
                if {![$source isOutputSignal] || [dict exists $members $driver] || [$master isBlock] ||
                        [$master isSequential] || [$master findMTerm GCLK] ne "NULL" || [$driver getGroup] ne "NULL"} {
                    continue
                }
                set inside 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$output getNet] getBTerms]]} {
                        set inside 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                            set inside 0
                        }
                    }
                }
                if {$inside} {
                    dict set members $driver 1
                    lappend pending $driver
                }
            }
        }
    }
    lmap inst [dict keys $members] { if {[$inst getGroup] eq "NULL"} { set inst } else { continue } }
}

# between the line buffer's pin edge and the CF column, over the column's width
set macros [find_macros $block]
set lb [[dict get $macros LB] getBBox]
set x1 0
set y1 [$core yMax]
foreach role {CF0 CF1 CF2} {
    set box [[dict get $macros $role] getBBox]
    set x1 [expr {max($x1, [$box xMax], [$lb xMax])}]
    set y1 [expr {min($y1, [$box yMin])}]
}
# clear of the collar bands along LB and CF2, since the detailed placer cannot legalize overlapping regions
foreach group [$block getGroups] {
    if {[regexp {^collar_(LB|CF2)$} [$group getName] -> role]} {
        set band [lindex [[$group getRegion] getBoundaries] 0]
        if {$role eq "LB"} {
            set lb_band [$band yMax]
        } else {
            set cf_band [$band yMin]
        }
    }
}
set x0 [$core xMin]
set y0 [expr {max($lb_band, [$core yMin] + int(ceil(double([$lb yMax] + $loop_halo - [$core yMin]) / $row_height)) * $row_height)}]
set y1 [expr {min($cf_band, [$core yMin] + int(floor(double($y1 - $loop_halo - [$core yMin]) / $row_height)) * $row_height)}]
set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $site_width)) * $site_width}]

set cells [loop_cells]
set area 0.0
set registers 0
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential]} {
        incr registers
    }
}

# inclusive, so that other cells may stand in it too
set region [odb::dbRegion_create $block loop_predictor]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region loop_predictor]
foreach inst $cells {
    $group addInst $inst
}
set region_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
puts [format "loop region: %d cells (%d registers), %.0f um2 in (%.2f %.2f) to (%.2f %.2f) um, %.0f%% of its area" \
    [llength $cells] $registers $area [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {100.0 * $area / $region_area}]]
