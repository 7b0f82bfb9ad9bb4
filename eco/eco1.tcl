source flow/route_settings.tcl
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)

open_built_stage $start/6_final.odb
read_spef $start/6_final.spef
report_scenes "release 1.0"
proc worst_slack {scene side} {
    with_output_to_variable table {report_checks -scenes $scene -path_delay $side -format slack_only -digits 4}
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $table]
    return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}
proc scene_slacks {} {
    set slacks {}
    foreach mode $::modes {
        foreach corner {slow fast} {
            foreach side {max min} { dict set slacks "${mode}_$corner $side" [worst_slack ${mode}_$corner $side] }
        }
    }
    return $slacks
}
set release_slacks [scene_slacks]
set block [ord::get_db_block]

# start cells locked
# detailed placement then moves only the new cells, and the statuses of release 1.0 come back after it.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

# edits of the patch
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    odb::dbNet_create $::block $name
}
proc eco_cell {name master x y} {
    if {[$::block findInst $name] ne "NULL"} { error "eco: cell $name exists" }
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc eco_connect {name pin net_name} {
    set inst [$::block findInst $name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "eco: $name/$pin to $net_name" }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}
proc eco_remove {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
}
source $patch

# start cells resized in place
set resized 0
set resize_file [open $::env(ECO_RESIZE)]
foreach line [split [read $resize_file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to resize" }
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    incr resized
}
close $resize_file
global_connect

# nets left with nothing on them
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}

detailed_placement
check_placement
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    } else {
        incr added
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}

# the touched nets lose their wires and are laid again whole
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $added cells added, $resized resized, $emptied nets emptied, [dict size $touched] nets touched, $rerouted wires destroyed"
global_route -end_incremental

detailed_route -output_drc $route_build/6_final_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1

# antennas of the rerouted nets
if {[check_antennas] > 0} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -output_drc $route_build/6_final_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -verbose 1
    if {[check_antennas] > 0} { error "eco: antenna violations left after repair" }
}

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
router_violations

save_route_stage 6_final
write_verilog $route_build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $route_build/6_final.spef
report_scenes "engineering change 1"
report_trees
report_phases

# no mode and corner may lose more than 10 ps of worst slack against release 1.0
set lost {}
dict for {scene before} $release_slacks {
    set after [worst_slack {*}$scene]
    puts [format "  %-18s %-4s %8.3f %8.3f %+7.3f" {*}$scene $before $after [expr {$after - $before}]]
    if {$after < $before - 0.010} { lappend lost "$scene [format %.3f [expr {$after - $before}]]" }
}
if {[llength $lost]} { error "eco: slack lost against release 1.0: [join $lost {, }]" }
