source [file join [file dirname [info script]] .. flow setup.tcl]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check_lef: $message"
}

read_physical_libraries
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
set db [ord::get_db]
set master [$db findMaster reindeer_det]
if {$master eq "NULL"} {
    error "$::env(CHECK_LEF) holds no macro reindeer_det"
}
read_def $::env(CHECK_DEF)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]

# outline
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro is [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy] (database units)"
}

# pins of the abstract against the Liberty cell
set liberty_pins [dict create]
foreach pin [get_lib_pins -of_objects [get_lib_cells */reindeer_det]] {
    dict set liberty_pins [get_name $pin] [get_property $pin direction]
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $liberty_pins $name]} {
        fail "pin $name is in the LEF, not in the Liberty"
    } elseif {[dict get $liberty_pins $name] ne [dict get $lef_pins $name]} {
        fail "pin $name is [dict get $lef_pins $name] in the LEF, [dict get $liberty_pins $name] in the Liberty"
    }
}
foreach name [lsort [dict keys $liberty_pins]] {
    if {![dict exists $lef_pins $name]} {
        fail "pin $name is in the Liberty, not in the LEF"
    }
}

# every pin's shapes against the routed DEF, as layer and rectangle from the die's corner
set abstract [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set abstract [$mterm getName] [list [$mterm getIoType] [lsort -unique $shapes]]
}
set routed [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] \
                [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
        }
    }
    dict set routed [$bterm getName] [list [$bterm getIoType] [lsort -unique $shapes]]
}
set compared 0
foreach name [lsort [dict keys $routed]] {
    if {![dict exists $abstract $name]} {
        fail "pin $name is in the DEF, not in the LEF"
        continue
    }
    lassign [dict get $routed $name] direction shapes
    lassign [dict get $abstract $name] lef_direction lef_shapes
    if {$direction ne $lef_direction} {
        fail "pin $name is $direction in the DEF, $lef_direction in the LEF"
    }
    if {$shapes ne $lef_shapes} {
        fail "pin $name has shapes {[lrange $shapes 0 2]} in the DEF, {[lrange $lef_shapes 0 2]} in the LEF"
    }
    incr compared
}
foreach name [lsort [dict keys $abstract]] {
    if {![dict exists $routed $name]} {
        fail "pin $name is in the LEF, not in the DEF"
    }
}

# obstructions must cover each metal from Metal1 to TopMetal1 wherever no pin of that layer lies
set outline [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer} {
            lappend covered [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend covered [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set open $outline
    if {[llength $covered]} {
        set open [odb::subtractSet $outline [odb::orSets $covered]]
    }
    set holes [llength [odb::getPolygons $open]]
    if {$holes} {
        fail "$layer is open in $holes places outside its pins"
    }
}

if {[llength $failures]} {
    puts "check_lef: FAIL, [llength $failures] faults in $::env(CHECK_LEF)"
    exit 1
}
puts "check_lef: pass, [dict size $liberty_pins] pins as in the Liberty, $compared pins as in the DEF,\
    Metal1 to TopMetal1 covered"
