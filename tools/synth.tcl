set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
set sources [lmap name [lrange $argv 1 end] { file normalize $name }]
file mkdir $out
set_thread_count 8

# libraries, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# barred cells beyond those the Liberty marks
# scan flops come in by swap after the floorplan and delay cells by hold repair, so synthesis maps neither.
# sg13g2_dfrbp_2 is barred by the kit's flow platform.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}

# design
read_rtl -top reindeer_det {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# the clock gate wrappers are kept even where the enable is constant
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates] == 0} {
    error "no sg13g2_slgcp_1 instance found in the design"
}
set_dont_touch $gates

read_sdc -read_dir /opt/signoff $root/constraints/func_150.sdc

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt

write_netlist $out/reindeer_det.v
