source [file join [file dirname [info script]] setup.tcl]

# the extraction rules hold one nominal model, so the slow corner takes its capacitance times 1.12
# and the fast corner times 0.88, which is how sign-off reads the same rules
set corner $::env(VIEW_CORNER)
set factors {slow 1.12 fast 0.88}
if {![dict exists $factors $corner]} {
    error "VIEW_CORNER must be slow or fast, not $corner"
}
set factor [dict get $factors $corner]

read_physical_libraries
read_def $::env(VIEW_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $factor -gndc_factor $factor
file mkdir $results/views/raw
write_spef $results/views/raw/reindeer_det_$corner.spef
