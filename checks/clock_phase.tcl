set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

# shortest phase, and the mode files' suffix of a faster grade (func_full_156.sdc)
set least [expr {[info exists ::env(CHECK_PHASE_NS)] && $::env(CHECK_PHASE_NS) ne "" ? $::env(CHECK_PHASE_NS) : 3.5}]
set grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : ""}]

proc fail {message} {
    puts "CHECK FAIL clock_phase: $message"
    exit 1
}
if {![string is double -strict $least]} { fail "shortest phase '$least' is not a number of ns" }

# cells at the corner
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
switch $corner {
    slow { set cells slow_1p08V_125C; set macros slow_1p08V_125C }
    typ { set cells typ_1p20V_25C; set macros typ_1p20V_25C }
    fast { set cells fast_1p32V_m40C; set macros fast_1p32V_m55C }
    default { fail "unknown corner $corner" }
}
set libs [list $platform/lib/sg13g2_stdcell_$cells.lib $pdk/sg13g2_sram/lib/${sram}_$macros.lib]
foreach lib $libs { read_liberty $lib }

# routed database and the corner's parasitics
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/route/6_final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $database $parasitics] {
    if {$file eq "" || ![file exists $file]} { fail "no file '$file'" }
}
read_db $database

# one scene for each functional mode, with the sign-off constraints
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints"}]
set modes {func_full func_half}
foreach mode $modes { set_mode $mode }
foreach mode $modes { define_scene $mode -mode $mode -liberty $libs }
read_spef $parasitics
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $constraints/$mode$grade.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# the word-clock period that the check expects, where it gives one
if {[info exists ::env(CHECK_WORD_NS)] && $::env(CHECK_WORD_NS) ne ""} {
    foreach mode $modes {
        set_mode $mode
        set period [get_property [get_clocks pll_full] period]
        if {abs($period - $::env(CHECK_WORD_NS)) > 1e-6} {
            fail "pll_full has a period of $period ns in $constraints/$mode$grade.sdc, not $::env(CHECK_WORD_NS) ns"
        }
    }
    puts "word-clock period $::env(CHECK_WORD_NS) ns, shortest phase $least ns"
}

# rise and fall arrivals of the clock at a pin, early and late
proc edges {mode pin} {
    with_output_to_variable text {report_arrival -scene $mode -digits 4 [get_pins $pin]}
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+) f} $text -> clock rise_early rise_late]
        || ![regexp {\((\S+) v\) r ---:--- f (-?[0-9.]+):(-?[0-9.]+)} $text -> fall_clock fall_early fall_late]
        || $fall_clock ne $clock} {
        puts $text
        fail "no clock edges at $pin in $mode"
    }
    return [list $clock $rise_early $rise_late $fall_early $fall_late]
}

# Both edges pass the same cells up to the pin, so the derated figure takes back the smaller of the two
# edges' early to late spreads, as the timer's common-path credit does for edges of opposite sense.
# The figure without that credit takes each cell as slow for one edge and fast for the other at once,
# so it is printed but not judged.
set pins {
    core_mux u_clocking.u_core_mux.u_or/X
    core_clk u_clocking.u_core_test_mux.u_mux/X
    rx_mux u_clocking.u_rx_mux.u_or/X
    rx_clk u_clocking.u_rx_test_mux.u_mux/X
}
set figures {}
foreach mode $modes {
    foreach {name pin} $pins {
        set_mode $mode
        set_timing_derate -early 0.95 -cell_delay
        set_timing_derate -late 1.05 -cell_delay
        set_timing_derate -early 0.95 -net_delay
        set_timing_derate -late 1.05 -net_delay
        lassign [edges $mode $pin] clock rise_early rise_late fall_early fall_late
        set period [get_property [get_clocks $clock] period]
        set credit [expr {min($rise_late - $rise_early, $fall_late - $fall_early)}]
        set raw_high [expr {$fall_early - $rise_late}]
        set raw_low [expr {$period + $rise_early - $fall_late}]
        set derated_high [expr {$raw_high + $credit}]
        set derated_low [expr {$raw_low + $credit}]

        set_timing_derate -early 1.0 -cell_delay
        set_timing_derate -late 1.0 -cell_delay
        set_timing_derate -early 1.0 -net_delay
        set_timing_derate -late 1.0 -net_delay
        lassign [edges $mode $pin] clock rise_early rise_late fall_early fall_late
        set nominal_high [expr {$fall_late - $rise_late}]
        set nominal_low [expr {$period - $nominal_high}]
        lappend figures [list $mode $name $pin $rise_late $fall_late $nominal_high $nominal_low \
            $derated_high $derated_low $raw_high $raw_low]
    }
}

# table and verdict
puts [format "corner %s, parasitics %s" $corner $parasitics]
puts [format "%-34s %-15s %-15s %-15s" "" nominal derated "no credit"]
puts [format "%-9s %-8s %7s %7s %7s %7s %7s %7s %7s %7s" mode pin rise fall high low high low high low]
set short 0
foreach row $figures {
    lassign $row mode name pin rise fall nominal_high nominal_low derated_high derated_low raw_high raw_low
    puts [format "%-9s %-8s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $mode $name $rise $fall \
        $nominal_high $nominal_low $derated_high $derated_low $raw_high $raw_low]
    foreach {kind value} [list nominal_high $nominal_high nominal_low $nominal_low derated_high $derated_high \
        derated_low $derated_low] {
        puts [format "FIGURE %s_%s_%s_%s_ns %.3f" $corner $mode $name $kind $value]
        if {$value < $least} {
            puts [format "under %s ns: %s %s %s %.3f" $least $mode $pin $kind $value]
            incr short
        }
    }
}
if {$short > 0} { fail "$short phases under $least ns at the $corner corner" }
puts "CHECK PASS clock_phase $corner"
