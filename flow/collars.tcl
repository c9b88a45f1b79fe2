set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# a collar's region is a band of whole rows that starts where the macro's halo ends, centred on the
# macro's pins, and holds the collar's cells at this share of its area
set collar_rows 8
set collar_fill 0.5
set collar_halo [expr {round(20.0 * $dbu)}]

proc is_bist_pin {iterm} {
    string match *_BIST_* [[$iterm getMTerm] getName]
}

# Synthesis keeps the hierarchy only in the names of flops and clock gates, so a collar's gates are
# taken to be those whose every load lies in the collar or on its macro's BIST pins.
proc collar_cells {macro} {
    set members [dict create]
    foreach inst [named_collar_cells $::block $macro] {
        dict set members $inst 1
    }
    if {![dict size $members]} {
        error "no cells named [collar_prefix $macro].* beside [$macro getName]"
    }
    set pending [dict keys $members]
    lappend pending $macro
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ($inst eq $macro && ![is_bist_pin $iterm])} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                set driver [$source getInst]
                set master [$driver getMaster]
                if {![$source isOutputSignal] || [dict exists $members $driver] || [$master isBlock] ||
                        [$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
                    continue
                }
                set exclusive 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$output getNet] getBTerms]]} {
                        set exclusive 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        set other [$load getInst]
                        if {[$load isInputSignal] && ![dict exists $members $other] &&
                                !($other eq $macro && [is_bist_pin $load])} {
                            set exclusive 0
                        }
                    }
                }
                if {$exclusive} {
                    dict set members $driver 1
                    lappend pending $driver
                }
            }
        }
    }
    dict keys $members
}

proc snap_down {value origin pitch} {
    expr {$origin + int(floor(double($value - $origin) / $pitch)) * $pitch}
}

proc snap_up {value origin pitch} {
    expr {$origin + int(ceil(double($value - $origin) / $pitch)) * $pitch}
}

# collar regions in front of each macro's pin edge
set macros [find_macros $block]
dict for {role macro} $macros {
    set cells [collar_cells $macro]
    set named [llength [named_collar_cells $block $macro]]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    lassign [pin_edge $macro] side x y low high
    set box [$macro getBBox]
    set depth [expr {$collar_rows * $row_height}]
    set width [expr {round($area / $collar_fill / ($depth / double($dbu)) * $dbu)}]
    set from [expr {max($low, min($x - $width / 2, $high - $width))}]
    set to [expr {min($high, $from + $width)}]
    switch $side {
        north {
            set y0 [snap_up [expr {[$box yMax] + $collar_halo}] [$core yMin] $row_height]
            set y1 [expr {$y0 + $depth}]
        }
        south {
            set y1 [snap_down [expr {[$box yMin] - $collar_halo}] [$core yMin] $row_height]
            set y0 [expr {$y1 - $depth}]
        }
        default {
            error "[$macro getName] has its pins on the $side edge, and a collar band needs rows along its pins"
        }
    }
    set x0 [snap_down $from [$core xMin] $site_width]
    set x1 [snap_up $to [$core xMin] $site_width]
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]

    # an inclusive region, so that other cells may stand in it too
    set region [odb::dbRegion_create $block collar_$role]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region collar_$role]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "collars: %-4s %s, %d cells (%d named), %.0f um2, pins on the %s edge (%s), region (%.2f %.2f) to (%.2f %.2f) um" \
        $role [collar_prefix $macro] [llength $cells] $named $area $side [$macro getOrient] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
