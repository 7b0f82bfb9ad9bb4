source [file join [file dirname [info script]] route_settings.tcl]
open_built_stage $route_build/4_1_clock_tree.odb

# layer capacity
# Metal2 carries most pin access, so global routing leaves a share of its tracks free.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $route_build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "global routes"

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
widen_sram_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "repaired"
foreach mode $modes {
    foreach corner {slow fast} {
        set slack [scene_slack ${mode}_$corner max]
        if {$slack < $routing_least_slack} {
            error "global route: setup slack $slack ns in ${mode}_$corner, under $routing_least_slack"
        }
    }
}

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
global_connect
check_antennas

save_route_stage 5_1_global_route
