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
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps
# rails and Metal5 straps both run east to west and never cross, so the rails climb to TopMetal1 directly.
# With the straps in the rails' own grid, the grid generator finds channels of rails beside each strap that
# it cannot repair and stops (PDN-0179), so the straps form a grid of their own, joined to TopMetal1 only.
# Each lies midway between two rails.
define_pdn_grid -name straps -voltage_domains Core
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 75.6 -offset 19.69
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM grid
# the SRAMs' supply pins run upright on Metal4, VDD! in the lower third and VDDARRAY! above it. Straps at
# 4 um plus a 24 um pitch land VDD on both and VSS on VSS! between them.
define_pdn_grid -name sram -macro -cells $sram -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -voltage_domains Core
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_grid
