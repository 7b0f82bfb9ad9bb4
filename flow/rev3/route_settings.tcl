source [file join [file dirname [info script]] .. compact parasitics.tcl]

# setup and hold
# the ECO stage times the routed layout as sign-off does, so the repair after routing keeps no margin for
# extraction.
set routed_setup_margin 0.03

# clock tree
# routing added nothing to the middle of the core arrivals on this layout (2.20 ns placed, 2.18 ns routed), where
# the release's trial runs added 0.15 ns, so the insertion pairs aim 0.05 ns under the window's middle.
set insertion_allowance 0.05

# clock roots
# each gated path loses low phase in the OR and the test mux, whose outputs fall slower than they rise. A
# buffer whose output rises slower than it falls is put ahead of them until the loss is under half its step.
set roots_script [file join [file dirname [info script]] roots.tcl]
set phase_cell sg13g2_buf_4
set phase_step 0.010
set phase_most 3
set phase_kept [expr {$phase_step / 2}]
set mux_load_cell sg13g2_buf_4
set phase_before_insertion 0

# reset reach, in the functional modes of a stage behind the tree
if {[info commands read_release_modes] ne ""} { rename read_release_modes {} }
rename read_modes read_release_modes
proc read_modes {} {
    read_release_modes
    foreach mode {func_full func_half} {
        set_mode $mode
        bound_resets ${mode}_slow
    }
    set_mode [lindex $::modes 0]
}
