set mode scan_shift
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# drivers and loads
set clock_ports [get_ports {pll_full pll_half cdr_full cdr_half hclk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set inputs [get_ports {rst_core_n rst_rx_n hresetn test_mode scan_en scan_in* pkt_data* pkt_valid pkt_last fe_samples*
    hsel hwrite hready haddr* htrans* hsize* hwdata*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 [all_outputs]

# every port
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival pll_full]
set_input_delay {*}$shift -max 16.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max 16.0 [all_outputs]
set_output_delay {*}$shift -min 0.0 [all_outputs]
