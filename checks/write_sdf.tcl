set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

# cells at the corner, as the layout flow and sign-off read them
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
switch $corner {
    slow { set cells slow_1p08V_125C; set macros slow_1p08V_125C }
    typ { set cells typ_1p20V_25C; set macros typ_1p20V_25C }
    fast { set cells fast_1p32V_m40C; set macros fast_1p32V_m55C }
    default { error "unknown corner $corner" }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $pdk/sg13g2_sram/lib/${sram}_$macros.lib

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

# the check's word-clock period, else the constraints' own
if {[info exists ::env(CHECK_WORD_NS)] && $::env(CHECK_WORD_NS) ne ""} {
    set word_ns $::env(CHECK_WORD_NS)
}
read_sdc $::env(CHECK_SDC)
if {[info exists word_ns] && abs([get_property [get_clocks pll_full] period] - $word_ns) > 1e-6} {
    error "pll_full has a period of [get_property [get_clocks pll_full] period] ns in $::env(CHECK_SDC), not $word_ns ns"
}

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

# The clocks are propagated before the file is written. An ideal clock gives every cell on its network an
# ideal input slew, which took 25 to 35 ps off the gate and port inverters of each mux, and the simulation
# then read the low phase of rx_clk 12 ps shorter than the timer.
set_propagated_clock [all_clocks]
write_sdf -digits 4 $::env(CHECK_SDF)

# tree insertion of a layout, earliest and latest sink
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach {domain clock} {core pll_full receive cdr_full bus hclk} {
        with_output_to_variable text {report_clock_latency -clocks $clock -digits 3}
        if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> earliest latest]} {
            puts $text
            error "no insertion for $clock"
        }
        puts [format "insertion %s %.3f %.3f %.3f" $domain $earliest $latest [expr {($earliest + $latest) / 2.0}]]
    }

    # latest change of each domain's outputs after the rising edge of its pin clock
    set outputs {
        core pll_full {pkt_ready pkt_rate_half rx_data* rx_valid rx_last rx_error rx_rate_half fe_tx_bits* fe_rate_half}
        receive cdr_full {fe_decisions* fe_errors*}
        bus hclk {hrdata* hreadyout hresp irq}
    }
    foreach {domain clock names} $outputs {
        set latest ""
        foreach port [get_ports $names] {
            with_output_to_variable text {report_arrival -digits 3 $port}
            if {![regexp "\\($clock \\^\\) r (\\S+) f (\\S+)" $text -> rise fall]} {
                puts $text
                error "no arrival of $clock at [get_full_name $port]"
            }
            foreach value [list $rise $fall] {
                set value [lindex [split $value :] 1]
                if {$value ne "---" && ($latest eq "" || $value > $latest)} { set latest $value }
            }
        }
        puts [format "outputs %s %.3f" $domain $latest]
    }
}
