source [file join [file dirname [info script]] route_settings.tcl]
# a variant may put a stage of its own between the ECO and the finish
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_3_eco"}]
open_built_stage $route_build/$finish_from.odb

# fill
# decap cells break the kit's Metal1 spacing rule beside some cells, so the rows get plain fill alone.
filler_placement $fill_cells
global_connect
check_placement
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas
router_violations

save_route_stage 6_final
write_verilog $route_build/6_final.v

extract_for_timing
write_spef $route_build/6_final.spef
report_scenes "final"
report_trees
report_phases
