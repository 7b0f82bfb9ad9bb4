source [file join [file dirname [info script]] .. rev3 route_settings.tcl]

# clock roots
# the shortest phase scales with the period, 3.5 ns times 6.4/7.142.
set phase_least 3.136

# clock tree
# a fixed leaf slew keeps the tree builder from splitting the leaves finer on one placement than on another,
# and the tighter skew bound keeps the SRAM clock pins with the registers (0.100 ns and 0.10 ns put this
# placement's core tree at 2.51 to 2.90 ns, 0.120 ns and 0.15 ns at 2.09 to 2.47 ns). The later functional mode is
# centred, since func_full's gate runs later than func_half's, with the middle aimed at 2.25 ns.
set tree_skew 0.15
set tree_options {-max_slew 0.120}
set insertion_pick max
set insertion_allowance 0.10

# clock roots
set roots_script [file join [file dirname [info script]] roots.tcl]
# a 6.4 ns clock leaves 64 ps of duty-cycle loss against 71 ps at 7.142 ns, so the core root is compensated
# for its phase first, and the insertion pairs then centre the core arrivals. Each compensator adds about
# 0.12 ns to every sink behind it, and two of them put the core tree at 2.36 to 2.77 ns, so a root keeps up
# to 45 ps of loss, which leaves a 3.155 ns phase placed and 19 ps for routing.
set phase_before_insertion 1
set phase_kept 0.045

# reset reach
# the reset pins' bound counts from the mean clock arrival, which is read when the modes are read. Behind the
# tree that is before any wires are estimated, 0.76 ns early on this layout's core tree, so the wires are
# estimated first. A stage that has read the routed extraction, as the ECO stage does before it reads the
# modes again, keeps those wires: an estimate would take their place.
if {[info commands read_rev3_modes] ne ""} { rename read_rev3_modes {} }
rename read_modes read_rev3_modes
proc read_modes {} {
    if {![info exists ::extraction_read]} { estimate_parasitics -placement }
    read_rev3_modes
}
if {[info commands read_extraction] eq ""} {
    rename read_spef read_extraction
    proc read_spef {args} {
        set ::extraction_read 1
        read_extraction {*}$args
    }
}

# setup and hold
# the routed layout as sign-off times it read 0.20 ns (layout 1) and 0.33 ns (layout 2) worse than the global
# router's estimate after its repair, so the repair at global routing keeps that much more in hand.
set setup_margin 0.45
