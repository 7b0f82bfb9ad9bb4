source [file join [file dirname [info script]] settings.tcl]
open_stage 2_3_grid
set_dont_use $dont_use

# port buffers
# test_mode and scan_en are held by case analysis, which buffer_ports leaves out.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# reset and scan enable nets
# timing-driven placement strings chains of small buffers on these wide nets, so they are held out of its
# repairs and get their trees from repair_design once the chains are stitched.
set held {}
foreach net [[ord::get_db_block] getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SCE}} { incr loads }
    }
    if {$loads > 16} { lappend held $net }
}
foreach net $held { $net setDoNotTouch 1 }
global_placement -timing_driven -density $place_density
foreach net $held { $net setDoNotTouch 0 }
global_connect
estimate_parasitics -placement

require_constrained
require_supplies
report_worst_slack -max
report_tns

save_stage 3_1_global_place
write_verilog $build/3_1_global_place.v
