source [file join [file dirname [info script]] setup.tcl]

set mode $::env(VIEW_MODE)
set source_file $root/constraints/$mode.sdc
if {![file exists $source_file]} {
    error "no constraints for mode $mode"
}
set views $results/views

# the reference registers are chosen on extracted wires at both corners, as the project's constraints choose them
read_libraries
read_db $::env(FINAL_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $views/reindeer_det_$corner.spef
}
set ::clock_tree_built 1

# text that stands for each variable of the constraints, by name
set words [dict create]

proc replace_variables {command} {
    set text ""
    while {[regexp -indices {(\{\*\})?\$(\w+)} $command match expand name]} {
        set name [string range $command {*}$name]
        if {![dict exists $::words $name]} {
            error "constraint uses \$$name, which has no plain form: $command"
        }
        append text [string range $command 0 [lindex $match 0]-1] [dict get $::words $name]
        set command [string range $command [lindex $match 1]+1 end]
    }
    return $text$command
}

# the words of at_mean_arrival, with the reference pin written by name
proc plain_reference {value} {
    set text {}
    foreach {option argument} $value {
        if {$option eq "-reference_pin"} {
            set argument "\[get_pins {[get_full_name $argument]}\]"
        }
        lappend text "$option $argument"
    }
    return [join $text " "]
}

# each command is run as the project runs it and written with its variables replaced; files of the
# constraints folder are written in place of their source line, and helpers from outside are only run
proc convert {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set output {}
    set command ""
    foreach line $lines {
        if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
            lappend output $line
            continue
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set command [string trimright $command]
        if {[regexp {^source\s+(.*)$} $command -> argument]} {
            if {[regexp {^\[file join \[file dirname \[info script\]\] (\S+)\]$} $argument -> name]} {
                lappend output {*}[convert [file join [file dirname $path] $name]]
            } else {
                uplevel #0 $command
            }
        } elseif {[regexp {^set\s+(\w+)\s+(.*)$} $command -> name value]} {
            uplevel #0 $command
            if {[string match {\[at_mean_arrival *} $value]} {
                dict set ::words $name [plain_reference [set ::$name]]
            } else {
                dict set ::words $name [replace_variables $value]
            }
        } else {
            uplevel #0 $command
            lappend output [replace_variables $command]
        }
        set command ""
    }
    if {$command ne ""} {
        error "$path ends inside a command"
    }
    return $output
}

set body [convert $source_file]

# blank lines left by the removed lines are merged
set text {}
set blank 1
foreach line $body {
    if {[string trim $line] eq ""} {
        if {!$blank} {
            lappend text ""
        }
        set blank 1
    } else {
        lappend text $line
        set blank 0
    }
}

set commit $::env(VIEW_COMMIT)
if {$commit eq ""} {
    error "VIEW_COMMIT is empty: the views need the commit of their sources"
}
set header [list \
    "# reindeer_det constraints, $mode mode" \
    "# written by flow/sdc_views.tcl from constraints/$mode.sdc of commit $commit" \
    "# port delays count from the clock arrival at the named reference register, the one nearest the" \
    "# mean arrival of its clock at both corners" \
    ""]
set channel [open $views/reindeer_det_$mode.sdc w]
puts $channel [string trimright [join [concat $header $text] \n]]
close $channel
puts "sdc view: $views/reindeer_det_$mode.sdc, commit $commit"
