source [file join [file dirname [info script]] settings.tcl]
set route_build $::env(ROUTE_BUILD)

# modes and corners
# every stage after placement times each mode at the slow and the fast corner, so that one set of repairs
# serves all of them.
set modes {func_full func_half scan_shift}
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $pdk/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]

# clock tree
set cluster_size 8
set buffer_distance 200
set tree_skew 0.25
set tree_options {}
set insertion_pick min
set core_insertion {2.0 2.7}
set insertion_allowance 0.15
set pair_cell sg13g2_inv_2
set mux_load_cell sg13g2_buf_2
set mux_input_pins {pll_full pll_half cdr_full cdr_half}
set core_mux_input u_clocking.u_core_test_mux.u_mux/A0
set phase_least 3.5

# setup and hold
# sign-off extracts the slow corner with 12% more capacitance than the router's nominal rules, which took
# 0.08 to 0.11 ns off the wander loop, so setup repair keeps a margin, the larger one until the wires are
# routed.
set setup_margin 0.2
set routed_setup_margin 0.1
set hold_margin 0.05
set sram_hold_margin 0.1
set hold_uncertainty 0.05

# global route
# detailed routing starts only with setup within 5% of the period in every scene, and without overflow,
# which stops the global router by itself.
set routing_least_slack -0.36
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc read_corners {} {
    foreach lef $::lefs { read_lef $lef }
    foreach lib [concat $::libs $::fast_libs] { read_liberty $lib }
}

# each mode gets a slow and a fast scene before its constraints are read, so that the port budgets find the
# clock arrivals of their own mode.
proc define_modes {} {
    foreach mode $::modes { set_mode $mode }
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach mode $::modes {
        foreach {corner views} [list slow $::libs fast $::fast_libs] {
            if {"${mode}_$corner" ni $scenes} { define_scene ${mode}_$corner -mode $mode -liberty $views }
        }
    }
}

proc read_modes {} {
    foreach mode $::modes {
        utl::redirectStringBegin
        read_sdc -mode $mode constraints/$mode$::grade.sdc
        set messages [utl::redirectStringEnd]
        puts -nonewline $messages
        # STA-1556 only says that a mode has two scenes, and STA-3290, which the first constraint on a net can
        # bring out, is the parasitics' notice of resistor loops, not the constraints'.
        foreach {found number} [regexp -all -inline {WARNING STA-([0-9]+)[^\n]*} $messages] {
            if {$number ni {1556 3290}} { error "constraints, $mode: $found" }
        }
    }
    set_mode [lindex $::modes 0]
}

proc open_route_stage {file} {
    global platform signal_layers clock_layers
    read_corners
    read_db $file
    source $::wire_rc
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $::dont_use
}

# a stage behind the tree, with every mode's constraints and the port budgets at the tree's mean arrival
proc open_built_stage {file} {
    open_route_stage $file
    set ::clock_tree_built 1
    define_modes
    read_modes
}

proc save_route_stage {checkpoint} {
    global route_build
    write_db $route_build/$checkpoint.odb
    write_def $route_build/$checkpoint.def
}

# worst slack of one scene, from the path groups' table
proc scene_slack {scene side} {
    with_output_to_variable table {report_checks -scenes $scene -path_delay $side -format slack_only}
    set worst ""
    foreach line [split $table \n] {
        if {[regexp {^\S+\s+(-?[0-9.]+)$} [string trim $line] -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

proc report_scenes {title} {
    puts "$title"
    puts [format "  %-10s %8s %8s %8s %8s" mode setup_slow setup_fast hold_slow hold_fast]
    foreach mode $::modes {
        puts [format "  %-10s %8s %8s %8s %8s" $mode [scene_slack ${mode}_slow max] [scene_slack ${mode}_fast max] \
            [scene_slack ${mode}_slow min] [scene_slack ${mode}_fast min]]
    }
}

# earliest and latest arrival of a clock at its sinks in one scene, derates included
proc clock_window {mode corner clock} {
    set_mode $mode
    with_output_to_variable text {report_clock_latency -scenes ${mode}_$corner -clocks $clock -digits 3}
    set_mode [lindex $::modes 0]
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late]} {
        error "clock tree: no latency of $clock in $mode at the $corner corner"
    }
    return [list $early $late]
}

proc report_trees {} {
    foreach mode {func_full func_half} {
        foreach clock {core_clk rx_clk hclk} {
            puts [format "  %-10s %-8s %s" $mode $clock [clock_window $mode slow $clock]]
        }
    }
}

# the SRAM inputs keep 0.1 ns of hold in hand, the margin that routed IHP blocks with these macros needed at
# sign-off. Hold repair gets it from a larger hold uncertainty at their clock pins, in the session alone.
proc widen_sram_hold {} {
    global sram modes hold_uncertainty sram_hold_margin hold_margin
    set clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "name == A_CLK"]
    foreach mode $modes {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $clocks
    }
    set_mode [lindex $modes 0]
}

# markers of the router's own checker, fixed wires included
proc router_violations {} {
    utl::redirectStringBegin
    detailed_route -check_only
    set text [utl::redirectStringEnd]
    if {![regexp {Number of violations = ([0-9]+)} $text -> count]} { error "router: no violation count" }
    regexp {Violations left:[^\n]*} $text kinds
    puts "router: $count violations[expr {[info exists kinds] ? ", [string range $kinds 17 end]" : ""}]"
    return $count
}

# high and low phases of the full-rate clocks at the mux outputs, from the late arrivals of both edges
proc report_phases {} {
    set_mode func_full
    foreach pin {u_clocking.u_core_mux.u_or/X u_clocking.u_core_test_mux.u_mux/X
        u_clocking.u_rx_mux.u_or/X u_clocking.u_rx_test_mux.u_mux/X} {
        with_output_to_variable text {report_arrival -scene func_full_slow -digits 4 [get_pins $pin]}
        if {![regexp {\^\) r -?[0-9.]+:(-?[0-9.]+) f} $text -> rise]
            || ![regexp {v\) r ---:--- f -?[0-9.]+:(-?[0-9.]+)} $text -> fall]} {
            error "phases: no clock edges at $pin"
        }
        set high [expr {$fall - $rise}]
        set low [expr {$::word_period - $high}]
        puts [format "  %-36s high %.3f low %.3f%s" $pin $high $low \
            [expr {min($high, $low) < $::phase_least ? "  under $::phase_least" : ""}]]
    }
    set_mode [lindex $::modes 0]
}

# extraction of the routed block for the flow's timing
proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}

if {[info exists ::env(FLOW_VARIANT)]} {
    source [file join [file dirname [info script]] $::env(FLOW_VARIANT) route_settings.tcl]
}
