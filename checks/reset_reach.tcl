set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

proc fail {message} {
    puts "CHECK FAIL reset_reach: $message"
    exit 1
}

# cells at the corner
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
switch $corner {
    slow { set cells slow_1p08V_125C; set macros slow_1p08V_125C }
    fast { set cells fast_1p32V_m40C; set macros fast_1p32V_m55C }
    default { fail "unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $pdk/sg13g2_sram/lib/${sram}_$macros.lib

# routed layout and the corner's parasitics
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF)] {
    if {![file exists $file]} { fail "no file '$file'" }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram.lef
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# The clocks and the mode's case analysis without the port and crossing constraints, which cut the
# reset pins' paths. Assertion reaches the ports through the registers' clear arcs, which the timer
# follows only when asked.
set mode func_full
set rate full
set ::clock_tree_built 1
if {[info exists ::env(CHECK_WORD_NS)] && $::env(CHECK_WORD_NS) ne ""} {
    set word_ns $::env(CHECK_WORD_NS)
}
source constraints/clocks.sdc
if {[info exists word_ns] && abs([get_property [get_clocks pll_full] period] - $word_ns) > 1e-6} {
    fail "pll_full has a period of [get_property [get_clocks pll_full] period] ns, not $word_ns ns"
}
set_propagated_clock [all_clocks]
set_load 0.010 [all_outputs]
set sta_preset_clear_arcs_enabled 1

# the latest output of each domain at the slow corner, the earliest at the fast one
set kind [expr {$corner eq "slow" ? "max" : "min"}]

# one full-rate cycle for the core and receive resets, which a faster grade gives in CHECK_REACH_NS
set reach [expr {[info exists ::env(CHECK_REACH_NS)] && $::env(CHECK_REACH_NS) ne "" ? $::env(CHECK_REACH_NS) : 7.142}]
if {![string is double -strict $reach]} { fail "reach '$reach' is not a number of ns" }
set domains [list \
    rst_core_n $reach {pkt_ready pkt_rate_half rx_data* rx_valid rx_last rx_error rx_rate_half fe_tx_bits* fe_rate_half} \
    rst_rx_n $reach {fe_decisions* fe_errors*} \
    hresetn 20.0 {hrdata* hreadyout hresp irq}]
set status 0
foreach {pin period names} $domains {
    set found {}
    foreach port [get_ports $names] {
        foreach path [find_timing_paths -from [get_ports $pin] -to $port -path_delay $kind -unconstrained -group_path_count 1] {
            lappend found [list [get_property $path arrival] [get_full_name $port]]
        }
    }
    if {[llength $found] == 0} { fail "no path from $pin to its outputs" }
    set found [lsort -real -index 0 $found]
    set extreme [expr {$kind eq "max" ? [lindex $found end] : [lindex $found 0]}]
    puts [format "FIGURE reset_reach_%s_%s_%s_ns %.3f" $pin $corner $kind [lindex $extreme 0]]
    puts [format "%s: %d outputs, %s %.3f ns at %s" $pin [llength $found] $kind [lindex $extreme 0] [lindex $extreme 1]]
    if {$kind eq "max" && [lindex $extreme 0] > $period} {
        puts "CHECK FAIL reset_reach: $pin reaches [lindex $extreme 1] after [lindex $extreme 0] ns, over one cycle ($period ns)"
        set status 1
    }
}

# arrival pairs of revision 3.0
# A pair's figure is the latest arrival at any of its later points less the earliest arrival at any of its
# earlier points, both at this corner, so it bounds the gap between every two of them.
set arrival [expr {[info exists ::env(CHECK_ARRIVAL_NS)] && $::env(CHECK_ARRIVAL_NS) ne "" ? $::env(CHECK_ARRIVAL_NS) : 5.0}]
if {![string is double -strict $arrival]} { fail "arrival limit '$arrival' is not a number of ns" }
set pairs [list \
    hresetn $arrival \
        {u_cfg_cdc.u_core_bus_view.stage1*/D 1 u_cfg_cdc.u_rx_bus_view.stage1*/D 1} \
        {u_cfg_cdc.core_captured_*/D 18 u_cfg_cdc.rx_captured_*/D 30} \
    rst_rx_n $arrival \
        {u_rx_fifo.u_wr_reset_sync.stage1*/D 1} \
        {u_rx_fifo.copies*/D 264} \
    rst_core_n 12.0 \
        {u_clocking.u_rx_mux.u_sync_full.stage1*/D 1 u_clocking.u_rx_mux.u_sync_half.stage1*/D 1} \
        {fe_rate_half 1}]

# Releases before revision 3.0 have none of the views, captures or entry copies, and measure no pair. A
# layout with some of them and not others fails below.
set views [get_pins -quiet {u_cfg_cdc.u_*_bus_view.stage1*/D u_cfg_cdc.*_captured_*/D u_rx_fifo.copies*/D}]
if {![llength $views]} {
    if {[info exists ::env(CHECK_ARRIVAL_NS)] && $::env(CHECK_ARRIVAL_NS) ne ""} {
        fail "an arrival limit is given, but the layout has no reset views of revision 3.0"
    }
    puts "reset pairs: none, the layout has no reset views of revision 3.0"
    set pairs {}
}

proc end_points {patterns} {
    set points {}
    foreach {pattern count} $patterns {
        if {[string first / $pattern] < 0} {
            set found [get_ports -quiet $pattern]
        } else {
            set found [get_pins -quiet $pattern]
        }
        if {[llength $found] != $count} { fail "$pattern matches [llength $found] objects, not $count" }
        lappend points {*}$found
    }
    return $points
}

proc arrivals {pin points delay} {
    set found {}
    foreach path [find_timing_paths -from [get_ports $pin] -to $points -path_delay $delay -unconstrained \
            -group_path_count [llength $points] -endpoint_path_count 1] {
        lappend found [list [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
    }
    return [lsort -real -index 0 $found]
}

foreach {pin limit later earlier} $pairs {
    set later_points [end_points $later]
    set earlier_points [end_points $earlier]
    set latest [arrivals $pin $later_points max]
    set earliest [arrivals $pin $earlier_points min]
    if {[llength $latest] != [llength $later_points]} {
        fail "$pin reaches [llength $latest] of [llength $later_points] later points ([join [dict keys $later]])"
    }
    if {[llength $earliest] == 0} { fail "no path from $pin to [join [dict keys $earlier]]" }
    set late [lindex $latest end]
    set early [lindex $earliest 0]
    set gap [expr {[lindex $late 0] - [lindex $early 0]}]
    puts [format "FIGURE reset_pair_%s_%s_ns %.3f" $pin $corner $gap]
    puts [format "%s: latest %.3f ns at %s, earliest %.3f ns at %s" $pin \
        [lindex $late 0] [lindex $late 1] [lindex $early 0] [lindex $early 1]]
    if {$gap > $limit} {
        puts [format "CHECK FAIL reset_reach: %s reaches %s %.3f ns after %s, over the limit of %s ns" $pin \
            [lindex $late 1] $gap [lindex $early 1] $limit]
        set status 1
    }
}

if {$status} { exit 1 }
puts "CHECK PASS reset_reach $corner"
