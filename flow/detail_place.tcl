source [file join [file dirname [info script]] settings.tcl]
open_stage 3_2_scan_stitch
set_dont_use $dont_use

# electrical repair
# scan_en is held by case analysis in this mode, so its tree needs -case_ports.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_pin_swap

detailed_placement
improve_placement
check_placement
global_connect

require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_3_detail_place
write_verilog $build/3_3_detail_place.v
