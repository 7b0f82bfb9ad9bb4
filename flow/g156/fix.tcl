source [file join [file dirname [info script]] .. route_settings.tcl]
open_built_stage $route_build/5_3_eco.odb
set block [ord::get_db_block]

proc loads_on {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
set touched {}

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
set before [cell_state]

# port buffers
# the timing repair after placement takes out buffers on its paths, and layout 3 lost scan_in[5]'s that way,
# which left the port on a flop's scan input. Each scan input that drives no buffer or inverter gets a buffer
# beside its pin.
foreach port [get_ports scan_in*] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set buffered 0
    foreach iterm [loads_on $net] {
        if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    set name [string map {[ _ ] {}} [get_full_name $port]]
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_buf_1 \
        -buffer_name ${name}_buffer -net_name ${name}_port -location $location]
    puts "fix: [get_full_name $port] buffered by [get_full_name $buffer]"
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL"} { dict set touched [$other getName] $other }
    }
}

# core root
# layout 3's latest core register read 2.715 ns on sign-off's extraction, 15 ps over the window, and its one
# compensator ahead of the core test mux adds 0.12 ns to every core sink. Without it the routed low phase of
# core_clk falls by about 20 ps from 3.168 ns, which stays over 3.136 ns, so the compensator is taken out.
foreach cell [get_cells -quiet core_test_phase*] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$input eq "" || $output eq ""} { error "fix: $name is not a buffer in a net" }
    foreach iterm [loads_on $output] {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $held
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set touched [$input getName] $input
    puts "fix: $name taken out"
}

# the new and changed nets are laid again, the others keep their wires
global_route -start_incremental
detailed_placement
check_placement
set after [cell_state]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "fix: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $route_build/5_4_fix_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1
check_antennas
global_connect
router_violations

save_route_stage 5_4_fix
