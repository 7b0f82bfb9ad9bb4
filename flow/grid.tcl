source [file join [file dirname [info script]] settings.tcl]
open_stage 2_2_scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# rails and Metal5 straps both run east to west. Each strap's centre lies midway between two rails, so the
# rails' via stacks up to TopMetal1 pass beside it. A strap over a rail shorts that rail's stacks.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# the SRAMs' supply pins run upright on Metal4: VSS! over the whole height, VDD! up to 38.8 um and
# VDDARRAY! from 45.5 um. Straps from 1.5 um at a 24 um pitch put two VDD straps on VDD!, three on
# VDDARRAY! and five VSS straps on VSS!. The grid's halo stays 1 um inside the cells' keep-out, so the
# last rail beside an SRAM still gets its vias up.
set halo [expr {$macro_halo - 1.0}]
define_pdn_grid -name sram -macro -cells $sram -halo [list $halo $halo $halo $halo] -voltage_domains Core
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 24.0 -offset 1.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# the router's checker reads the grid's wires as fixed, so a fault here stays to the end
drt::check_drc -output_file $build/2_3_grid_drc.rpt
if {[file size $build/2_3_grid_drc.rpt]} {
    error "grid: the router's checker finds faults, see $build/2_3_grid_drc.rpt"
}

save_stage 2_3_grid
