source [file join [file dirname [info script]] setup.tcl]

set density 0.60

set step $::env(PLACE_STEP)
if {$step eq "global"} {
    # a first placement that serves only to stitch the scan chains by location
    open_stage 3_pdn.odb
    global_placement -density $density
    save_stage 4_global.odb
} elseif {$step eq "final"} {
    open_stage 5_stitch.odb

    # every endpoint constrained, with the chains stitched
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
        > $results/reports/check_setup.rpt
    if {[file size $results/reports/check_setup.rpt] > 0} {
        error "the constraints leave paths open, see reports/check_setup.rpt"
    }

    # Spare gates for metal-only changes are fixed on their grid before the timing-driven placement,
    # which then places the logic around them. Legalized after it instead, they moved by up to 27 um.
    source $flow_dir/spares.tcl

    global_placement -timing_driven -density $density
    save_stage 6_1_global.odb

    estimate_parasitics -placement
    buffer_ports
    repair_design
    save_stage 6_2_repair.odb

    detailed_placement
    improve_placement
    check_placement -verbose
    global_connect
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $results/reports/power_grid_placed_$net.rpt
    }
    save_stage 6_place.odb
    write_def $results/6_place.def
    write_verilog $results/6_place.v
} else {
    error "PLACE_STEP must be global or final, not $step"
}
