source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(CHECK_CORNER)
set liberty_file $::env(CHECK_LIB)
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
lassign [dict get $libraries $corner] cell_library sram_corner
define_corners $corner
read_liberty -corner $corner $cell_library
foreach cell $sram_cells {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${cell}_$sram_corner.lib
}
read_db $::env(FINAL_DB)

# clock of each port from the delays of the view constraints, which are left out of the session
set channel [open $::env(CHECK_SDC)]
set lines [split [read $channel] \n]
close $channel
set port_clocks [dict create]
set kept {}
set command ""
foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set command [string trim $command]
    if {[regexp {^set_(input|output)_delay\s} $command]} {
        if {![regexp {\s-clock\s+(\S+)\s} $command -> clock]
            || ![regexp {\[get_ports (?:\{([^\}]*)\}|([^\s\]]+))\]$} $command -> braced bare]} {
            error "unread port delay: $command"
        }
        set patterns [expr {$braced ne "" ? $braced : $bare}]
        foreach port [get_ports $patterns] {
            dict set port_clocks [get_full_name $port] $clock
        }
    } elseif {![regexp {^set_(driving_cell|load)\s} $command]} {
        lappend kept $command
    }
    set command ""
}
set model_sdc [file rootname $::env(CHECK_OUT)].sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel

# ports that have an arc in the Liberty under test, with its related clock
set channel [open $liberty_file]
set pin ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> clock] && $clock ne $pin} {
        if {![dict exists $port_clocks $pin]} {
            dict set port_clocks $pin $clock
        }
    }
}
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]

# ports by name, since a pattern with a bus index can match more than one
set port_objects [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    dict set port_objects [get_full_name $port] $port
}
set inputs {}
set outputs {}
dict for {name clock} $port_clocks {
    if {![dict exists $port_objects $name]} {
        error "no port $name in the block"
    }
    set port [dict get $port_objects $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}
read_spef $::env(CHECK_SPEF)

proc value {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return $value
}

set out [open $::env(CHECK_OUT) w]
puts $out "corner $corner"

# clock pin loads, each the port's net with its pins
foreach port [lmap clock_port $clock_ports {get_full_name $clock_port}] {
    with_output_to_variable report {report_net -digits 6 $port}
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
        error "no capacitance for $port"
    }
    if {$high eq ""} {
        set high $low
    }
    puts $out "capacitance $port $low $high"
}

# three points of the tables: clock and data transition, and the load beyond the output pin's own
set points {
    {0.0966 0.0966 0.010}
    {0.3294 0.0966 0.010}
    {0.0966 0.6408 0.167}
}

# input transition at each port that brings the worst pin of its net to its own limit, first from
# no transition and then again at that estimate. A port that drives no pin has no limit (none).
proc transition_limits {transitions} {
    dict for {name transition} $transitions {
        if {$transition ne "none"} {
            set_input_transition $transition [dict get $::port_objects $name]
        }
    }
    with_output_to_variable report {
        report_check_types -max_slew -max_count 100000000 -digits 5 -no_line_splits
    }
    set slacks [dict create]
    set pattern {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$}
    foreach {line pin slack} [regexp -all -inline -line $pattern $report] {
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    if {[dict size $slacks] == 0} {
        error "no transition limit read from the report"
    }
    set limits [dict create]
    dict for {name transition} $transitions {
        set pins [get_pins -of_objects [get_nets -of_objects [dict get $::port_objects $name]]]
        if {$transition eq "none" || [llength $pins] == 0} {
            dict set limits $name none
            continue
        }
        set worst none
        foreach pin $pins {
            set pin_name [get_full_name $pin]
            if {[dict exists $slacks $pin_name] && ($worst eq "none" || [dict get $slacks $pin_name] < $worst)} {
                set worst [dict get $slacks $pin_name]
            }
        }
        if {$worst eq "none"} {
            error "no transition limit at the pins of $name"
        }
        dict set limits $name [expr {$transition + $worst}]
    }
    return $limits
}

set transitions [dict create]
foreach port [all_inputs] {
    dict set transitions [get_full_name $port] 0
}
set transitions [transition_limits $transitions]
set transitions [transition_limits $transitions]
dict for {name limit} $transitions {
    puts $out "transition $name $limit"
}
set_input_transition 0 [all_inputs]

# clock of each clock pin inside the block, and the high and low widths of each clock
set sink_clocks [dict create]
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
        dict set sink_clocks [get_full_name $pin] [get_full_name [lindex $clocks 0]]
    }
}
set clock_widths [dict create]
foreach clock [all_clocks] {
    set period [get_property $clock period]
    lassign [$clock waveform] rise fall
    set high [expr {($fall - $rise) / [$clock period] * $period}]
    dict set clock_widths [get_full_name $clock] high $high
    dict set clock_widths [get_full_name $clock] low [expr {$period - $high}]
}

# shortest pulse at the clock port that meets every pulse width check inside the block
proc pulse_widths {} {
    with_output_to_variable report {
        report_check_types -min_pulse_width -max_count 1000000 -digits 5 -no_line_splits
    }
    set widths [dict create]
    foreach line [split $report \n] {
        if {![regexp {\((high|low)\)} $line]} {
            continue
        }
        if {![regexp {^(\S+) \((high|low)\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin side slack]} {
            error "unread pulse width line: $line"
        }
        if {![dict exists $::sink_clocks $pin]} {
            error "pulse width check at $pin, which has no single clock"
        }
        set clock [dict get $::sink_clocks $pin]
        set width [expr {[dict get $::clock_widths $clock $side] - $slack}]
        if {![dict exists $widths $clock $side] || $width > [dict get $widths $clock $side]} {
            dict set widths $clock $side $width
        }
    }
    return $widths
}

# the model's minimum period keeps the block's uncertainty, unlike its arcs, and leaves the port
# paths to the arcs. Its pulse widths keep the derate on both edges of the block's clock tree and
# take no reconvergence credit, so they are measured without it, and with it for the margin.
# Each clock port is measured from no transition to its own limit.
set clock_slews [concat 0 [lsort -unique -real [lmap point $points {lindex $point 0}]] limit]
foreach slew $clock_slews {
    foreach port $clock_ports {
        set name [get_full_name $port]
        set port_slew($name) [expr {$slew eq "limit" ? [dict get $transitions $name] : $slew}]
        set_input_transition $port_slew($name) $port
    }
    set ::sta_crpr_enabled 0
    set widths [pulse_widths]
    set ::sta_crpr_enabled 1
    set credited [pulse_widths]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set port [get_full_name [get_property $clock sources]]
        set scale [expr {[get_property $clock period] / [$clock period]}]
        puts $out "period $port $port_slew($port) [expr {[sta::find_clk_min_period $clock 0] * $scale}]"
        set line [list pulse $port $port_slew($port)]
        foreach found [list $widths $credited] {
            foreach side {high low} {
                if {![dict exists $found $name $side]} {
                    error "no $side pulse width check of $name"
                }
                lappend line [dict get $found $name $side]
            }
        }
        puts $out $line
    }
}

# the model leaves the uncertainty to the chip's constraints. Its setup and hold arcs carry the
# block's derates, while its clock-to-output arcs are nominal because the chip derates them as the
# macro's cell delays, so outputs are timed with derates of 1.0 below
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# every arc at each point. The model takes each input's setup with every other input at its transition
# limit and its hold with the others at no transition, since their slews merge into shared gates (the
# AHB select inputs by up to 13 ps at the slow corner), so each input is measured alone in that setting.
set data_ports [lmap port [all_inputs] {expr {$port in $clock_ports ? [continue] : $port}}]
proc other_inputs {side} {
    foreach port $::data_ports {
        set limit [dict get $::transitions [get_full_name $port]]
        set_input_transition [expr {$side eq "setup" && $limit ne "none" ? $limit : 0}] $port
    }
}
foreach point $points {
    lassign $point clock_slew data_slew load
    set_input_transition $clock_slew $clock_ports
    puts $out "point $clock_slew $data_slew $load"
    set measured [dict create]
    foreach {side properties} {setup {slack_max_rise slack_max_fall} hold {slack_min_rise slack_min_fall}} {
        other_inputs $side
        foreach name $inputs {
            set port [dict get $port_objects $name]
            set period [get_property [get_clocks [dict get $port_clocks $name]] period]
            set_input_transition $data_slew $port
            foreach property $properties {
                set slack [value $port $property]
                dict lappend measured $name [expr {$slack eq "none" ? "none" : $side eq "setup" ? $period - $slack : -$slack}]
            }
            set limit [dict get $transitions $name]
            set_input_transition [expr {$side eq "setup" && $limit ne "none" ? $limit : 0}] $port
        }
    }
    foreach name $inputs {
        puts $out "input $name [dict get $port_clocks $name] [dict get $measured $name]"
    }
}
set_input_transition $data_slew [lmap name $inputs {dict get $port_objects $name}]

foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $type 1.0
    set_timing_derate -late $type 1.0
}
foreach point $points {
    lassign $point clock_slew data_slew load
    set_input_transition $clock_slew $clock_ports
    set_load $load [lmap name $outputs {dict get $port_objects $name}]
    puts $out "point $clock_slew $data_slew $load"
    foreach name $outputs {
        set port [dict get $port_objects $name]
        set measured [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            value $port $property
        }]
        puts $out "output $name [dict get $port_clocks $name] $measured"
    }
}
close $out

# inputs that are neither timed nor modelled, such as asynchronous ones and those under case analysis
set left [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {[dict exists $port_clocks $name] || $port in $clock_ports ? [continue] : $name}
}]
puts "check_liberty: no port delay and no arc: $left"
puts "check_liberty: measured [llength $inputs] inputs and [llength $outputs] outputs at $corner"
