source flow/route_settings.tcl

# the spliced layout, read back for its checks and timing
read_corners
foreach lef $lefs { read_lef $lef }
read_def $route_build/6_final.def
source $::wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
define_modes
read_modes

if {[check_antennas] > 0} { error "eco2: antenna violations on the rerouted nets" }
check_placement
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
if {[router_violations] > 0} { error "eco2: the router's checker finds violations" }

write_db $route_build/6_final.odb
write_verilog $route_build/6_final.v

extract_for_timing
write_spef $route_build/6_final.spef
report_scenes "revision 2.1"
report_trees
report_phases
