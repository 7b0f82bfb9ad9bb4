source [file join [file dirname [info script]] route_settings.tcl]
open_built_stage $route_build/5_2_detail_route.odb
extract_for_timing
widen_sram_hold
report_scenes "routed"

# misses against the flow's margins
set misses {}
foreach mode $modes {
    foreach corner {slow fast} {
        if {[scene_slack ${mode}_$corner max] < $routed_setup_margin} { lappend misses "setup ${mode}_$corner" }
        if {[scene_slack ${mode}_$corner min] < $hold_margin} { lappend misses "hold ${mode}_$corner" }
    }
}
puts "eco: [expr {[llength $misses] ? [join $misses {, }] : {nothing to repair}}]"

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

if {[llength $misses]} {
    set before [cell_state]
    global_route -start_incremental
    repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement

    # a net whose cells were added, resized or moved loses its wires, so the router lays it again whole.
    set touched {}
    set after [cell_state]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    set destroyed 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: [dict size $touched] nets touched, $destroyed rerouted"
    global_route -end_incremental
    detailed_route -output_drc $route_build/5_3_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -verbose 1
    check_antennas
    global_connect
}
router_violations

# the database is written ahead of extraction, which drops the router's patches.
save_route_stage 5_3_eco

if {[llength $misses]} {
    extract_for_timing
    report_scenes "after the repair"
}
