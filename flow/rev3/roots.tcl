# fall arrival less rise arrival less half the period at a pin, in func_full at the slow corner
proc phase_loss {pin} {
    set_mode func_full
    with_output_to_variable text {report_arrival -scene func_full_slow -digits 4 [get_pins $pin]}
    set_mode [lindex $::modes 0]
    if {![regexp {\^\) r -?[0-9.]+:(-?[0-9.]+) f} $text -> rise]
        || ![regexp {v\) r ---:--- f -?[0-9.]+:(-?[0-9.]+)} $text -> fall]} {
        error "clock roots: no clock edges at $pin"
    }
    return [expr {$fall - $rise - $::word_period / 2}]
}

# middle of the core arrivals, the earlier of the two functional modes or the later as the variant picks, as the
# core insertion step reads it
proc core_arrivals {} {
    set middle ""
    foreach mode {func_full func_half} {
        lassign [clock_window $mode slow core_clk] early late
        set value [expr {($early + $late) / 2}]
        if {$middle eq "" || [::tcl::mathfunc::$::insertion_pick $value $middle] == $value} { set middle $value }
    }
    return $middle
}

# one buffer ahead of each load pin at a time, until the judged pin loses no more than the loss kept.
# Every load of one gate gets the same buffers, so the full-rate and half-rate paths stay alike.
proc compensate {loads judged name {bound ""}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set added {}
    for {set count 1} {$count <= $::phase_most} {incr count} {
        set loss [phase_loss $judged]
        if {$loss <= $::phase_kept} break
        if {$bound ne ""} { set short [expr {abs([core_arrivals] - $bound)}] }
        set round {}
        foreach pin $loads {
            set cell [get_cells -of_objects [get_pins $pin]]
            set box [[$block findInst [get_full_name $cell]] getBBox]
            set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
            lappend round [get_full_name [insert_buffer -buffer_cell $::phase_cell -load_pins [get_pins $pin] \
                -buffer_name ${name}_phase -net_name ${name}_phase -location $location]]
        }
        estimate_parasitics -placement
        # a buffer that leaves the core arrivals further from the middle that the insertion pairs aim at is taken
        # out again
        if {$bound ne "" && abs([core_arrivals] - $bound) > $short} {
            remove_buffers [get_cells $round]
            estimate_parasitics -placement
            puts [format "clock roots: %s kept at %d buffers, a further one takes the core further from %.3f ns" \
                $judged [llength $added] $bound]
            break
        }
        lappend added {*}$round
    }
    puts [format "clock roots: %s loses %.1f ps with %d buffers" $judged [expr {1000 * [phase_loss $judged]}] [llength $added]]
    return $added
}

set phase_cells {}
lappend phase_cells {*}[compensate {u_clocking.u_rx_mux.u_or/A u_clocking.u_rx_mux.u_or/B} u_clocking.u_rx_mux.u_or/X rx_or]
lappend phase_cells {*}[compensate u_clocking.u_rx_test_mux.u_mux/A0 u_clocking.u_rx_test_mux.u_mux/X rx_test]
# the core OR keeps its own loss, which the pll_full pin's pair offsets
set core_bound [expr {$phase_before_insertion ? "" : ([lindex $core_insertion 0] + [lindex $core_insertion 1]) / 2 - $insertion_allowance}]
set core_phase [compensate u_clocking.u_core_test_mux.u_mux/A0 u_clocking.u_core_test_mux.u_mux/X core_test $core_bound]
lappend phase_cells {*}$core_phase

# the core insertion pairs go ahead of the core compensators, so that a buffer still drives the test mux
if {[llength $core_phase]} { set core_mux_input [lindex $core_phase 0]/A }

# compensators and pin pairs are held, since a larger buffer falls slower than it rises
set_dont_touch [get_cells [concat $phase_cells {*}[lmap pin $mux_input_pins { list ${pin}_port_a ${pin}_port_b }]]]
report_phases
