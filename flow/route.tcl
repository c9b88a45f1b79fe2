source [file join [file dirname [info script]] setup.tcl]

# stages behind the tree read the port budgets against it and leave scan_en free, as the tree stage does
proc open_routing_stage {database} {
    set ::clock_tree_built 1
    open_stage $database
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
}

# Metal2 is kept lightest, because crowding it slows detailed routing most. Metal4 is left nearly
# whole, because the channels east of the coefficient banks run short of vertical tracks.
proc routing_capacity {} {
    set_global_routing_layer_adjustment Metal2 0.6
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.05
    set_global_routing_layer_adjustment Metal5 0.15
}

set step $::env(ROUTE_STEP)
if {$step eq "global"} {
    open_routing_stage 7_cts.odb
    set reports $results/reports

    routing_capacity
    global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

    # timing on the global routes, the routes of repaired nets updated in place
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min

    # antennas, with diodes kept 30 percent under the ratio limits
    repair_antennas sg13g2_antennanp -ratio_margin 30
    check_antennas -report_file $reports/antenna_global.rpt

    # filler cells before detailed routing, and no decap cells because they break M1.b
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect

    report_checks -path_delay max -scene slow -group_path_count 3 -digits 3 > $reports/grt_timing.rpt
    report_checks -path_delay min -scene fast -group_path_count 3 -digits 3 >> $reports/grt_timing.rpt
    save_stage 8_grt.odb
} elseif {$step eq "detailed"} {
    open_routing_stage 8_grt.odb
    set reports $results/reports

    routing_capacity
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

    set channel [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    set antennas [check_antennas -report_file $reports/antenna_routed.rpt]
    puts "route: $markers markers and $antennas antenna violations left"
    save_stage 9_route.odb
} else {
    error "ROUTE_STEP must be global or detailed, not $step"
}
