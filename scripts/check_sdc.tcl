source [file join [file dirname [info script]] .. flow setup.tcl]

# one corner, as sign-off times it, or both, as the views were generated
set corners $::env(CHECK_CORNER)
if {$corners eq "both"} {
    set corners {slow fast}
}
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $libraries $corner] cell_library sram_corner
    read_liberty -corner $corner $cell_library
    foreach cell $sram_cells {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${cell}_$sram_corner.lib
    }
}
read_db $::env(FINAL_DB)

proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    }
}

# parasitics come first, so that reference registers are chosen on extracted wires, and are read
# again after the constraints, because a load set later is timed wrongly until then
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# reference register of each clock's port delays, as the constraints chose it or as a view names it, with its
# early and late arrival at each corner
proc arrival_at {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at $corner"
    }
    list $early $late
}

set references [dict create]
if {[info exists ::pixel_side] || [info exists ::fabric_side]} {
    foreach name {pixel_side fabric_side} {
        if {[info exists ::$name] && [dict exists [set ::$name] -reference_pin]} {
            dict set references [dict get [set ::$name] -clock] [get_full_name [dict get [set ::$name] -reference_pin]]
        }
    }
} else {
    set channel [open $::env(CHECK_SDC)]
    set text [read $channel]
    close $channel
    foreach {match clock label} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $label
    }
}
if {![dict size $references]} {
    error "no reference register found for the port delays of $::env(CHECK_SDC)"
}

set out [open $::env(CHECK_OUT) w]
dict for {clock label} $references {
    foreach corner $corners {
        puts $out "reference $clock $corner $label [join [arrival_at [get_pins $label] $corner]]"
    }
}
with_output_to_variable report {check_setup -verbose}
foreach line [split [string trim $report] \n] {
    puts $out "check_setup $line"
}

# worst slack of each path group, late and early, at each corner
proc write_slacks {out word} {
    foreach corner $::corners {
        foreach side {max min} {
            with_output_to_variable report {
                report_checks -path_delay $side -scene $corner -group_path_count 1 -digits 4
            }
            set group ""
            set found 0
            foreach line [split $report \n] {
                if {[regexp {^Path Group: (\S+)} $line -> group]} {
                    continue
                }
                if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
                    if {$group eq ""} {
                        error "slack without a path group in the $side report at $corner"
                    }
                    puts $out "$word $side $corner $group $slack"
                    set group ""
                    incr found
                }
            }
            if {$found == 0} {
                error "no $side path reported at $corner"
            }
        }
    }
}

write_slacks $out slack

# again with reconvergence credit off. The credit depends on where each port register's clock path leaves the
# reference register's, so only without it do two reference registers differ by their arrivals alone.
set ::sta_crpr_enabled 0
write_slacks $out uncredited

close $out
puts "check_sdc: $::env(CHECK_SDC) at $corners"
