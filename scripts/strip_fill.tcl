# the routed DEF without its fill net, for timing the same layout without the fill
source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {STRIP_DEF STRIP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "strip_fill: $name is not set"
    }
}
read_physical_libraries
read_def $::env(STRIP_DEF)
set net [[ord::get_db_block] findNet FILL]
if {$net eq "NULL"} {
    error "strip_fill: $::env(STRIP_DEF) has no fill net"
}
set shapes 0
foreach wire [$net getSWires] {
    incr shapes [llength [$wire getWires]]
}
odb::dbNet_destroy $net
write_def $::env(STRIP_OUT)
puts "strip_fill: $shapes fill shapes left out of $::env(STRIP_OUT)"
