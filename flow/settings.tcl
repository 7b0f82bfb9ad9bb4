set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set sdc $::env(FLOW_SDC)
# a faster grade reads its own mode files, named with its suffix (func_full_156.sdc)
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
set word_period 7.142

# floorplan
set utilization 0.53
set aspect 1.6
set core_margin 7.68
set transmit_width 300.0
set column_gap 40.0
set channel_widest 60.0
set channel_narrowest 40.0
set band_held 320.0
set band_least 280.0
set macro_halo 5.0
set roots_width 200.0
set roots_height 120.0
set clock_roots {u_clocking.u_core_mux.* u_clocking.u_rx_mux.* u_clocking.u_core_test_mux.*
    u_clocking.u_rx_test_mux.* u_clocking.u_pll_half_test_mux.* u_clocking.u_cdr_full_test_mux.*
    u_clocking.u_cdr_half_test_mux.*}

# scan
# chains per domain, and the clocks that make up each domain in func_full. The pin clocks clock only the
# mux synchronizers, which go last in a chain of their domain.
set scan_chains {core 4 rx 3 bus 1}
set scan_clocks {core {core_clk pll_full pll_half} rx {rx_clk cdr_full cdr_half} bus {hclk}}
set tree_clocks {core_clk rx_clk hclk}
set first_stage {\.stage1(\[[0-9]+\])?\$}

# reports
set wander_registers {u_rx_slicer.wander*}

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal1-Metal5

# placement
set place_density 0.62
set dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# wire estimates
set wire_rc $platform/setRC.tcl

# views
# the cells come from the flow platform's copies, which sign-off reads too. Its technology LEF names the
# TopVia1 rule differently from the kit's, and a DEF of the grid must use the names that sign-off knows.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $pdk/sg13g2_sram/lef/$sram.lef]
set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]

proc read_views {} {
    foreach lef $::lefs { read_lef $lef }
    foreach lib $::libs { read_liberty $lib }
}

proc open_stage {checkpoint} {
    global build sdc platform signal_layers clock_layers
    read_views
    read_db $build/$checkpoint.odb
    read_constraints
    source $::wire_rc
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# a constraint that names nothing is an error, not a warning.
proc read_constraints {} {
    utl::redirectStringBegin
    read_sdc $::sdc
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {[regexp {WARNING STA-[0-9]+[^\n]*} $messages found]} {
        error "constraints: $found"
    }
}

# spare flops have their clocks tied low, so a list of unclocked pins that names only spares is left out.
proc require_constrained {} {
    with_output_to_variable report {check_setup -verbose}
    set sections [regexp -all -inline {Warning: [^\n]*(?:\n  [^\n]*)*} $report]
    set rest [string trim [regsub -all {Warning: [^\n]*(?:\n  [^\n]*)*} $report ""]]
    foreach section $sections {
        set pins [lrange [split $section \n] 1 end]
        if {![regexp {unclocked register/latch pins} $section]
            || [llength [lsearch -all -inline -not -regexp $pins {^  spare_g[0-9]+_flop/CLK$}]]} {
            append rest $section
        }
    }
    set report $rest
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints: check_setup is not clean"
    }
}

proc require_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} {
        error "grid: $open supply pins are not connected"
    }
}

proc save_stage {checkpoint} {
    global build
    write_db $build/$checkpoint.odb
    write_def $build/$checkpoint.def
}

# variant
# a derivative of the release keeps these settings and replaces some of them in a file of its own.
if {[info exists ::env(FLOW_VARIANT)]} {
    source [file join [file dirname [info script]] $::env(FLOW_VARIANT) settings.tcl]
}
