set mode scan_shift
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports pll_full]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# every port
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival pll_full]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 16.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max 16.0 [all_outputs]
set_output_delay {*}$shift -min 0.0 [all_outputs]
