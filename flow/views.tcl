source [file join [file dirname [info script]] setup.tcl]

# one corner a session, because with both loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
if {![dict exists $libraries $corner]} {
    error "VIEW_CORNER must be slow or fast, not $corner"
}
lassign [dict get $libraries $corner] cell_library sram_corner
define_corners $corner
read_liberty -corner $corner $cell_library
foreach cell $sram_cells {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${cell}_$sram_corner.lib
}
read_db $::env(FINAL_DB)
set views $results/views
file mkdir $views/raw

# the functional view constraints without set_driving_cell, whose slow-corner buffer would be
# counted into every arc of the model
set channel [open $views/reindeer_det_func.sdc]
set text [read $channel]
close $channel
set text [regsub -all -line {^set_driving_cell .*$} $text ""]

# an input bounded only by set_max_delay -ignore_clock_latency (pix_rst_n) would become a recovery
# arc that counts the clock latency, which Liberty cannot leave out, so the model gets no arc for it
foreach {line port} [regexp -all -inline -line {^set_max_delay .*-ignore_clock_latency -from (\[get_ports [^\]]+\])$} $text] {
    append text "\nset_false_path -from $port\n"
}
set model_sdc $views/raw/reindeer_det_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

read_spef $views/reindeer_det_$corner.spef
write_timing_model -library_name reindeer_det_$corner -cell_name reindeer_det $views/raw/reindeer_det_$corner.lib

# every layer from Metal1 to TopMetal1 is blocked over the whole block, so that the chip routes
# nothing through it and reaches the pins only from outside
# the fill's net would be written as a ground pin, so it leaves the session first; the blocked layers
# cover its shapes
if {$corner eq "slow"} {
    odb::dbNet_destroy [[ord::get_db_block] findNet FILL]
    write_abstract_lef -bloat_occupied_layers $views/raw/reindeer_det.lef
}
