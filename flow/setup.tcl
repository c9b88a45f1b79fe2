set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set results $root/build/pnr
if {[info exists ::env(PNR_DIR)]} {
    set results [file normalize $::env(PNR_DIR)]
}
file mkdir $results $results/reports

set sdc_file $root/constraints/func_160.sdc
if {[info exists ::env(PNR_SDC)]} {
    set sdc_file [file normalize $::env(PNR_SDC)]
}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# a trial on shared cores may ask for fewer threads
set threads 8
if {[info exists ::env(ROUTER_THREADS)]} {
    set threads $::env(ROUTER_THREADS)
}
set_thread_count $threads

proc read_libraries {} {
    define_corners slow fast
    read_liberty -corner slow $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach cell $::sram_cells {
        read_liberty -corner slow $::kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
        read_liberty -corner fast $::kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
    }
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach cell $::sram_cells {
        read_lef $::kit/sg13g2_sram/lef/$cell.lef
    }
}

# signals stay on Metal2 to Metal5, with Metal1 for the cells' own pins
set signal_layers Metal2-Metal5

# port patterns by die edge
set pin_sides {
    west {pix_clk pix_rst_n pix_valid pix_sol pix_sof pix_data*}
    east {evt_valid evt_ready evt_data*}
    north {hclk hresetn hsel hwrite hready haddr* htrans* hsize* hwdata* hreadyout hresp hrdata*}
    south {scan_en test_mode scan_in* scan_out* mbist_start mbist_done mbist_fail}
}

set macro_roles {LB CF0 CF1 CF2 CS RL0 RL1}

# SRAM instances by role, from the level of the instance path that is named after it (LB, u_lb)
proc find_macros {block} {
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set found {}
        foreach level [split [string map {\\ ""} [$inst getName]] ./] {
            set role [string toupper [regsub {^u_} $level ""]]
            if {$role in $::macro_roles} {
                lappend found $role
            }
        }
        if {[llength $found] != 1} {
            error "macro [$inst getName] matches roles {$found}, expected one of $::macro_roles"
        }
        if {[dict exists $macros $found]} {
            error "role $found is taken by [[dict get $macros $found] getName] and [$inst getName]"
        }
        dict set macros $found $inst
    }
    foreach role $::macro_roles {
        if {![dict exists $macros $role]} {
            error "no macro instance found for $role"
        }
    }
    return $macros
}

# edge of a placed macro that most of its signal pins lie on, with the centre of those pins and their
# span along the edge
proc pin_edge {inst} {
    set box [$inst getBBox]
    set pins [dict create south {} north {} west {} east {}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [$iterm getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set distances [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict lappend pins $side [list $x $y]
    }
    set side south
    foreach name {north west east} {
        if {[llength [dict get $pins $name]] > [llength [dict get $pins $side]]} {
            set side $name
        }
    }
    set points [dict get $pins $side]
    if {![llength $points]} {
        error "macro [$inst getName] has no signal pins"
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set along [lmap point $points { lindex $point [expr {$side in {south north} ? 0 : 1}] }]
    list $side [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] \
        [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along]
}

# memory test collar of a macro's wrapper, such as u_line_buffer.u_mbist_lb beside u_line_buffer.u_lb
proc collar_prefix {inst} {
    set levels [split [string map {\\ ""} [$inst getName]] .]
    set wrapper [lindex $levels end-1]
    join [concat [lrange $levels 0 end-2] [list [regsub {^u_} $wrapper u_mbist_]]] .
}

# cells that keep the collar's name after synthesis, which are its flops and its clock gate
proc named_collar_cells {block inst} {
    set prefix "[collar_prefix $inst]."
    set cells {}
    foreach other [$block getInsts] {
        if {[string first $prefix [string map {\\ ""} [$other getName]]] == 0} {
            lappend cells $other
        }
    }
    return $cells
}

# every stage after the first starts from the previous stage's database
proc open_stage {database} {
    read_libraries
    read_db $::results/$database
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

# repair keeps off fill, antenna diodes, the bus keeper and the clock gates, which come from the RTL
proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use {
        sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
        sg13g2_antennanp sg13g2_fill* sg13g2_decap*
    }
}

proc save_stage {database} {
    write_db $::results/$database
}

# scan twin of a plain flop, found by the kit's naming (sg13g2_dfrbpq_1, sg13g2_sdfrbpq_1),
# or an empty string for any other master
proc scan_twin {master} {
    if {[$master getType] ne "CORE" || ![$master isSequential]} {
        return ""
    }
    if {[$master findMTerm D] eq "NULL" || [$master findMTerm SCD] ne "NULL"} {
        return ""
    }
    set name [$master getName]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_} $name sg13g2_s]]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    return $twin
}
