source [file join [file dirname [info script]] setup.tcl]

open_stage 6_place.odb
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set mode [file rootname [file tail $sdc_file]]
set summary [open $results/reports/place_summary_$mode.rpt w]
set details $results/reports/place_timing_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
    -digits 3 > $details

# uncertainty and derates come from the SDC, and a clock without them would read too well
set channel [open $details]
set paths [read $channel]
close $channel
set sections [split [string map {Startpoint: \x01} $paths] \x01]
foreach clock {pix_clk hclk} {
    set found 0
    foreach section $sections {
        if {[string match "*Path Group: $clock\n*" $section] && [string match "*clock uncertainty*" $section]} {
            set found 1
        }
    }
    if {!$found} {
        error "the SDC gives $clock no setup uncertainty"
    }
}
# the top SDC of a grade sets its period and sources the shared constraints, which hold the derates
proc sdc_with_sources {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {line name} [regexp -all -inline -line {^\s*source\s.*?([A-Za-z0-9_.]+\.sdc)\]?\s*$} $text] {
        set sourced [file join [file dirname $path] $name]
        if {![file exists $sourced]} {
            error "the SDC sources $name, which is not beside it"
        }
        append text \n [sdc_with_sources $sourced]
    }
    return $text
}
set sdc_text [sdc_with_sources $sdc_file]
if {![regexp {set_timing_derate[^\n]*-late} $sdc_text] || ![regexp {set_timing_derate[^\n]*-early} $sdc_text]} {
    error "the SDC sets no early and late derates"
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary "Placed at the slow corner with ideal clocks. The SRAM clock pins' planned early"
puts $summary "arrival is not applied, so the SRAM read paths carry no credit for it."
puts $summary [format "constraints %s, pix_clk period %.3f ns" [file tail $sdc_file] \
    [get_property [get_clocks pix_clk] period]]
puts $summary ""
puts $summary [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary ""

# slack by clock
puts $summary [format "%-14s %10s %10s %10s" group WNS TNS failing]
# path ends last only until the next search, so each is read at once
foreach group {pix_clk hclk asynchronous} {
    set worst [find_timing_paths -path_delay max -scenes slow -path_group $group -group_path_count 1]
    if {![llength $worst]} {
        error "no timed path in group $group"
    }
    set slack($group) [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay max -scenes slow -path_group $group \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $failing {
        set tns [expr {$tns + [get_property $end slack]}]
    }
    puts $summary [format "%-14s %10.3f %10.3f %10d" $group $slack($group) $tns [llength $failing]]
}
puts $summary [format "targets: pix_clk WNS %.3f against -0.42 (%s), hclk WNS %.3f against 0 (%s)" \
    $slack(pix_clk) [expr {$slack(pix_clk) >= -0.42 ? "met" : "missed"}] \
    $slack(hclk) [expr {$slack(hclk) >= 0 ? "met" : "missed"}]]
puts $summary ""

# SRAM reads, each macro's DOUT to its capture flop
puts $summary [format "%-4s %-40s %8s  %s" role "SRAM read" slack endpoint]
set macros [find_macros $block]
foreach role $macro_roles {
    set inst [dict get $macros $role]
    set clock_pin [get_pins [$inst getName]/A_CLK]
    set path [lindex [find_timing_paths -path_delay max -scenes slow -from $clock_pin -group_path_count 1] 0]
    if {$path eq ""} {
        error "no read path from [$inst getName]"
    }
    puts $summary [format "%-4s %-40s %8.3f  %s" $role [$inst getName] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -scenes slow -from $clock_pin -fields {fanout capacitance slew} \
        -digits 3 >> $details
}
puts $summary ""

# the advance enable, from the pix_valid port register to every clock gate and SRAM enable
set valid_ends [get_fanout -from [get_ports pix_valid] -endpoints_only]
set valid_flops [lsort -unique [lmap pin $valid_ends { get_full_name [$pin instance] }]]
if {[llength $valid_flops] != 1} {
    error "pix_valid reaches [llength $valid_flops] registers, expected its one port register"
}
set valid_clock [get_pins [lindex $valid_flops 0]/CLK]
set gate_pins {}
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    lappend gate_pins [get_pins [get_full_name $cell]/GATE]
}
set enable_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend enable_pins {*}[get_pins -quiet [list [$inst getName]/A_MEN [$inst getName]/B_MEN]]
    }
}
foreach {kind pins} [list "clock gates" $gate_pins "SRAM enables" $enable_pins] {
    set ends [find_timing_paths -path_delay max -scenes slow -from $valid_clock -to $pins \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no path from [lindex $valid_flops 0] to the $kind"
    }
    puts $summary [format "advance to %-14s %4d of %4d reached, worst slack %.3f at %s" $kind \
        [llength $ends] [llength $pins] [get_property [lindex $ends 0] slack] \
        [get_full_name [get_property [lindex $ends 0] endpoint]]]
    set reached [lmap end $ends { get_full_name [get_property $end endpoint] }]
    foreach pin $pins {
        if {[get_full_name $pin] ni $reached} {
            puts $summary "    not reached: [get_full_name $pin]"
        }
    }
    report_checks -path_delay max -scenes slow -from $valid_clock -to $pins \
        -fields {fanout capacitance slew} -digits 3 >> $details
}
puts $summary ""

# the longest paths by logic depth, for the RTL
puts $summary [format "%-8s %8s %6s %6s  %s" clock slack cells logic "start -> end"]
foreach clock {pix_clk hclk} {
    foreach end [find_timing_paths -path_delay max -scenes slow -path_group $clock \
            -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        set cells 0
        set logic 0
        foreach point [lrange [get_property $end points] 1 end] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            incr cells
            set lib_cell [get_property [$pin instance] liberty_cell]
            if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
                incr logic
            }
        }
        puts $summary [format "%-8s %8.3f %6d %6d  %s -> %s" $clock [get_property $end slack] $cells \
            $logic [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
close $summary
