source [file join [file dirname [info script]] setup.tcl]
open_stage 2_scan.odb

# supply nets, with the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and the TopMetal1 straps that are the block's supply pins
# the rails join TopMetal1 by via stacks, and Metal5 straps along the rails would block the
# stacks of the other net, so Metal5 is kept to the SRAMs
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# VDD! covers under 40 um of a 1P macro's height, and VDDARRAY! 73 um of a 256x64 and under 19 um
# of a 64x64, so the straps repeat every 15 um to cross both in either orientation
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/reports/power_grid_$net.rpt
}

save_stage 3_pdn.odb
