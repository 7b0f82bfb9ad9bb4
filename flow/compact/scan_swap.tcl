source [file join [file dirname [info script]] .. scan_swap.tcl]

# spare cells join after the swap, so they stay plain flops off the chains
source [file join [file dirname [info script]] spares.tcl]
save_stage 2_2_scan_swap
