source [file join [file dirname [info script]] route_settings.tcl]
open_route_stage $build/3_3_detail_place.odb
read_constraints
# with both corners read, a scene without libraries of its own takes the fast delays. A tree built so had
# half again as many buffers and was 0.8 ns wide at the slow corner, so the builder gets the slow scene.
define_scene [lindex $modes 0]_slow -liberty $libs

# the clock muxes' gates stay as the clocking unit chose them, for balanced rise and fall.
set mux_cells [get_cells {u_clocking.u_*_mux.u_gate_*.u_icg u_clocking.u_*_mux.u_or u_clocking.u_*_test_mux.u_mux}]
set_dont_touch $mux_cells

# trees
# the tree builder follows each pin clock through the glitch-free and test muxes, so one tree from pll_full
# carries the core, receive and bus registers in shift, and the functional trees hang below the muxes.
clock_tree_synthesis -sink_clustering_size $cluster_size -distance_between_buffers $buffer_distance \
    -max_skew $tree_skew {*}$tree_options
unset_dont_touch $mux_cells

# gated paths
# the builder hangs the gate of each mux input as a sink of that pin's tree, and the pll_full tree, which
# also carries every register in shift, put its gate several cells deep while pll_half kept its own on the pin.
# Each gate's clock goes back onto its pin, so both rates reach the core tree through the same cells, and
# the branch that fed it alone is taken out.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
set block [ord::get_db_block]
foreach gate [get_cells u_clocking.u_*_mux.u_gate_*.u_icg] {
    set clock [[$block findInst [get_full_name $gate]] findITerm CLK]
    set net [$clock getNet]
    set source $net
    while {[set driver [driver_of $source]] ne "NULL"} {
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} break
        set source $input
    }
    if {![llength [$source getBTerms]]} { error "clock tree: [get_full_name $gate] is not clocked from a pin" }
    if {$source eq $net} continue
    $clock disconnect
    $clock connect $source
    while {[loads_of $net] == 0 && [set driver [driver_of $net]] ne "NULL"} {
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    puts "clock tree: [get_full_name $gate] clocked from [$source getName]"
}

# mux phases
# the requirement leaves 71 ps of duty distortion at the mux outputs, and the OR gate and test mux take
# most of it. Whatever the flow adds between a pin and a test mux output is therefore an inverter pair,
# whose two edges pass the same cells, and each test mux drives one small buffer rather than the tree.
proc add_inverter_pair {net location name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::pair_cell]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set first [odb::dbInst_create $block $master ${name}_a]
    set second [odb::dbInst_create $block $master ${name}_b]
    set middle [odb::dbNet_create $block ${name}_middle]
    set out [odb::dbNet_create $block ${name}_out]
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    foreach inst [list $first $second] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    return $out
}
proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# the sign-off rules want a buffer at every clock port, so each mux input pin gets a pair.
foreach pin $mux_input_pins {
    set term [$block findBTerm $pin]
    set box [[lindex [$term getBPins] 0] getBBox]
    add_inverter_pair [$term getNet] [list [$box xMin] [$box yMin]] ${pin}_port
}
foreach mux [get_cells {u_clocking.u_core_test_mux.u_mux u_clocking.u_rx_test_mux.u_mux}] {
    set out [get_pins -of_objects $mux -filter "direction == output"]
    insert_buffer -net [get_nets -of_objects $out] -buffer_cell $mux_load_cell \
        -buffer_name [string map {. _} [get_full_name $mux]]_load
}

# port budgets follow the tree
set ::clock_tree_built 1
define_modes
read_modes
estimate_parasitics -placement
report_scenes "after the tree"
report_trees

# a variant's own cells at the clock roots
if {[info exists roots_script]} { source $roots_script }

# core insertion
# the core tree alone arrives before the window that the packetizer's and the stream consumer's own trees
# match. Inverter pairs go in ahead of the core test mux, where they delay both rates alike and leave shift
# alone, until the middle of the core arrivals is nearest the middle of the window, less what routing added
# to the core tree in trial runs.
proc core_middle {} {
    set middle ""
    foreach mode {func_full func_half} {
        lassign [clock_window $mode slow core_clk] early late
        set value [expr {($early + $late) / 2}]
        if {$middle eq "" || [::tcl::mathfunc::$::insertion_pick $value $middle] == $value} { set middle $value }
    }
    return $middle
}
proc add_core_delay {} {
    set mux_input [[ord::get_db_block] findITerm $::core_mux_input]
    # a held phase compensator at the mux input is freed while its input net is split
    set driver [$mux_input getInst]
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set out [add_inverter_pair [$mux_input getNet] [location_of $mux_input] core_insertion_[incr ::core_pairs]]
    $driver setDoNotTouch $held
    estimate_parasitics -placement
    return $out
}
set core_center [expr {([lindex $core_insertion 0] + [lindex $core_insertion 1]) / 2 - $insertion_allowance}]
set delays {}
set middle [core_middle]
if {$middle < $core_center} {
    lappend delays [add_core_delay]
    set step [expr {[core_middle] - $middle}]
    if {$step <= 0} { error "clock tree: an inverter pair ahead of the core test mux added no delay" }
    set more [expr {round(($core_center - [core_middle]) / $step)}]
    for {set index 0} {$index < $more} {incr index} { lappend delays [add_core_delay] }
}
puts [format "clock tree: %d inverter pairs ahead of the core test mux, core arrivals centred at %.3f ns" \
    [llength $delays] [core_middle]]

# the trees stay as built through every later repair, so the drivers of the clock nets are held.
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [get_cells [[$iterm getInst] getName]] }
    }
}
set_dont_touch $clock_cells
puts "clock tree: [llength $clock_cells] cells held"
report_trees

# setup, then hold in every mode on the same cells
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
widen_sram_hold
repair_timing -hold -hold_margin $hold_margin
report_scenes "after repair"

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_scenes "placed"
report_trees
report_phases

save_route_stage 4_1_clock_tree
