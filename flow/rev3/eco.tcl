source [file join [file dirname [info script]] .. route_settings.tcl]
set timing $::env(ECO_TIMING)
open_built_stage $::env(ECO_START)

# misses by the corner timing of this layout
# each mode and corner was timed in a session of its own, as sign-off times them, on the extraction that
# sign-off makes. Those figures decide whether the stage repairs.
set misses {}
foreach mode $modes {
    foreach corner {slow fast} {
        set file $timing/${mode}_$corner.txt
        if {![file exists $file]} { error "eco: no corner timing of $mode at the $corner corner in $timing" }
        set in [open $file]
        lassign [read $in] - - setup hold
        close $in
        if {$setup < $routed_setup_margin} { lappend misses "setup ${mode}_$corner $setup" }
        if {$hold < $hold_margin} { lappend misses "hold ${mode}_$corner $hold" }
    }
}

# the same extraction, for the repair and for the slew, capacitance and fanout limits, which the corner timing
# leaves out. Each scene reads its corner's file of the corner timing, and the constraints are read again on it, so
# that the port budgets find the routed tree's mean arrival.
foreach mode $modes {
    foreach corner {slow fast} { read_spef -corner ${mode}_$corner $timing/${mode}_$corner.spef }
}
read_modes
widen_sram_hold
report_scenes "routed"
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set over [regexp -all {\(VIOLATED\)} $limits]
if {$over} {
    puts $limits
    lappend misses "$over pins over a slew, capacitance or fanout limit"
}
if {![llength $misses]} {
    puts "eco: nothing to repair"
    close [open $timing/met w]
    exit
}
puts "eco: [join $misses {, }]"

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

set before [cell_state]
global_route -start_incremental
repair_design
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
router_violations

save_route_stage 5_3_eco
