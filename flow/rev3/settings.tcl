# floorplan
# revision 3.0 keeps release 1.0's core, which release 1.0's synthesis sized at 53 %, so that the outline, the
# SRAM places and the pin places are the release's.
set core_size {1624.80 1016.82}

# reset reach
# the specification bounds a reset's assertion at its domain's outputs to one cycle of the domain's clock, which
# no constraint times, because the assertion passes the registers' clear arcs. The flow bounds the two parts of
# that way in the functional modes: from the reset pin to the cells that it clears at once, and from the reset
# synchronizer through its tree to the registers that it clears. With both bounds met, the clear arcs of the
# synchronizer and of the output register and the output's own buffer still fit in the cycle.
set reset_pins {rst_core_n rst_rx_n}
set reset_synchronizers {u_clocking.u_core_reset.u_sync.stage2* u_clocking.u_rx_reset.u_sync.stage2*}
set reset_pin_bound 1.5
set reset_tree_bound 3.5

# a reset pin's delay counts from a register at its clock's mean arrival, which -ignore_clock_latency keeps, so
# the pin's bound starts from there. Behind the tree the scene names the corner.
proc bound_resets {{scene ""}} {
    foreach pin $::reset_pins clock {core_clk rx_clk} {
        set start [expr {$scene eq "" ? [mean_clock_arrival $clock] : [mean_clock_arrival $clock $scene]}]
        set_max_delay [expr {$start + $::reset_pin_bound}] -ignore_clock_latency -from [get_ports $pin]
    }
    set_max_delay $::reset_tree_bound -ignore_clock_latency -from [get_cells $::reset_synchronizers] \
        -to [get_pins */RESET_B]
}

if {[info commands read_release_constraints] ne ""} { rename read_release_constraints {} }
rename read_constraints read_release_constraints
proc read_constraints {} {
    read_release_constraints
    bound_resets
}
