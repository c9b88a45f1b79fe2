# parasitics of a filled DEF as the sign-off extracts them, with the fill kept as special wiring, moved into the
# database's fill objects, left out, or kept on one layer only
source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {FILL_DEF FILL_FORM FILL_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "fill_extraction: $name is not set"
    }
}
set form $::env(FILL_FORM)
if {$form ni {wires objects none}} {
    error "fill_extraction: FILL_FORM must be wires, objects or none, not $form"
}
set only_layer ""
if {[info exists ::env(FILL_LAYER)]} {
    set only_layer $::env(FILL_LAYER)
}
set fill_net_name FILL
if {[info exists ::env(FILL_NET)]} {
    set fill_net_name $::env(FILL_NET)
}

read_physical_libraries
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set fill_net [$block findNet $fill_net_name]
if {$fill_net eq "NULL"} {
    error "fill_extraction: no net $fill_net_name in $::env(FILL_DEF)"
}
if {[llength [$block getFills]]} {
    error "fill_extraction: $::env(FILL_DEF) already holds fill objects"
}

# the fill's shapes, by layer, taken off the net
set shapes {}
foreach wire [$fill_net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia]} {
            error "fill_extraction: the fill net has a via at [$box xMin] [$box yMin]"
        }
        lappend shapes [[$box getTechLayer] getName] [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    odb::dbSWire_destroy $wire
}
if {![llength $shapes]} {
    error "fill_extraction: the fill net $fill_net_name has no shapes"
}

set tech [ord::get_db_tech]
set kept [dict create]
if {$form ne "none"} {
    set wire [odb::dbSWire_create $fill_net ROUTED]
    foreach {layer type x0 y0 x1 y1} $shapes {
        if {$only_layer ne "" && $layer ne $only_layer} {
            continue
        }
        set tech_layer [$tech findLayer $layer]
        if {$form eq "wires"} {
            odb::dbSBox_create $wire $tech_layer $x0 $y0 $x1 $y1 $type
        } else {
            odb::dbFill_create $block 0 0 $tech_layer $x0 $y0 $x1 $y1
        }
        dict incr kept $layer
    }
    if {![dict size $kept]} {
        error "fill_extraction: no fill on layer $only_layer"
    }
}
puts "fill_extraction: form $form, fill shapes kept [expr {[dict size $kept] ? $kept : 0}], fill objects\
    [llength [$block getFills]]"

# the sign-off's extraction: its rules file, its cut resistances and one process corner
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FILL_SPEF)
