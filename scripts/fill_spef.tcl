source [file join [file dirname [info script]] .. flow setup.tcl]

# corner factors as in the hand-off extraction, each raised by the fill's share
# the share raises ground and coupling capacitance alike, which bounds the effect of floating fill from above
set corner $::env(FILL_CORNER)
set share $::env(FILL_SHARE)
set factors {slow 1.12 fast 0.88}
if {![dict exists $factors $corner]} {
    error "FILL_CORNER must be slow or fast, not $corner"
}
if {![string is double -strict $share] || $share < 0} {
    error "FILL_SHARE must be a fraction, not '$share'"
}
set factor [expr {[dict get $factors $corner] * (1.0 + $share)}]

read_physical_libraries
read_def $results/final.def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $::env(FILL_SPEF)
puts [format "fill_spef: %s share %.3f factor %.4f" $corner $share $factor]
