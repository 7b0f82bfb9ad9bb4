set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

# slow corner, with the cells as the layout flow and sign-off read them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# routed database with its parasitics, else the synthesized netlist
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
    read_def $::env(CHECK_DEF)
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
}
read_sdc $::env(CHECK_SDC)

# ideal nets before repair
# A net with more than 32 loads has not been buffered yet, as the clock trees and the reset and
# scan enable nets are before layout. Its loads are taken out of the delay calculation and the
# net gets the load of one buffer, so that cells switch with their own delays and not with the
# slew of an unbuffered net. A layout never has such a net, since the cells allow a fanout of 8.
set ideal 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] > 32} {
        foreach iterm $loads { $iterm disconnect }
        set_load 0.005 [get_nets [$net getName]]
        incr ideal
    }
}
puts "ideal nets: $ideal"

# extracted wires, else wires estimated from the placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} elseif {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

write_sdf -digits 4 $::env(CHECK_SDF)

# tree insertion of a layout, midway between the earliest and latest sink
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    foreach {domain clock} {core pll_full receive cdr_full bus hclk} {
        with_output_to_variable text {report_clock_latency -clocks $clock -digits 3}
        if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> earliest latest]} {
            puts $text
            error "no insertion for $clock"
        }
        puts [format "insertion %s %.3f %.3f %.3f" $domain $earliest $latest [expr {($earliest + $latest) / 2.0}]]
    }
}
