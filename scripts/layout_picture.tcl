source [file join [file dirname [info script]] .. flow setup.tcl]

set def $results/6_place.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def [file normalize $::env(PICTURE_DEF)]
}
set image $results/reports/placed.png
if {[info exists ::env(PICTURE_FILE)]} {
    set image [file normalize $::env(PICTURE_FILE)]
}

read_physical_libraries
read_def $def

set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

# a part of the die only, given as x0 y0 x1 y1 in um
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}

# cells and macros over the TopMetal1 straps, without rails, wires and names
save_image -width $width {*}$area \
    -display_option {Layers/Metal1 false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    $image
