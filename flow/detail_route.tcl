source [file join [file dirname [info script]] route_settings.tcl]
open_built_stage $route_build/5_1_global_route.odb

detailed_route -output_drc $route_build/5_2_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1
check_antennas
router_violations

# the database is written ahead of extraction, which drops the router's patches.
save_route_stage 5_2_detail_route

extract_for_timing
report_scenes "routed"
report_trees
