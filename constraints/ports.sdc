# drivers and loads
set clock_ports [get_ports {pll_full pll_half cdr_full cdr_half hclk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]
set bus [at_mean_arrival hclk]

# packetizer
set inputs [get_ports {pkt_data* pkt_valid pkt_last}]
set outputs [get_ports {pkt_ready pkt_rate_half}]
set_input_delay {*}$core -max 2.5 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 2.5 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# receive stream
set outputs [get_ports {rx_data* rx_valid rx_last rx_error rx_rate_half}]
set_output_delay {*}$core -max 3.2 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# front end, transmit
set outputs [get_ports fe_tx_bits*]
set_output_delay {*}$core -max 3.6 $outputs
set_output_delay {*}$core -min 0.0 $outputs
set rate_select [get_ports fe_rate_half]
set_output_delay {*}$core 0.0 $rate_select
# fe_rate_half is the held rate select, which changes only with the link down and which the front end
# takes over RATE_SETTLE cycles, so it is bounded like a crossing rather than given a port budget.
set_max_delay $word_ns -ignore_clock_latency -to $rate_select
# the front end samples the held select, so no hold check applies.
set_false_path -hold -to $rate_select

# front end, receive
set inputs [get_ports fe_samples*]
set outputs [get_ports {fe_decisions* fe_errors*}]
set_input_delay {*}$rx -max 3.9 $inputs
set_input_delay {*}$rx -min 0.0 $inputs
set_output_delay {*}$rx -max 3.6 $outputs
set_output_delay {*}$rx -min 0.0 $outputs

# bus
# hresetn is released synchronously to hclk by the system, so it is timed as a bus input.
set inputs [get_ports {hsel hwrite hready haddr* htrans* hsize* hwdata* hresetn}]
set outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$bus -max 9.0 $inputs
set_input_delay {*}$bus -min 0.0 $inputs
set_output_delay {*}$bus -max 9.0 $outputs
set_output_delay {*}$bus -min 0.0 $outputs

# resets and scan
# the core and receive resets are asynchronous and bounded among the crossings. Their delay only places
# them on a clock, so that no input is left without one.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$rx 0.0 [get_ports rst_rx_n]
set scan [get_ports scan_in*]
set_input_delay {*}$core 0.0 $scan
# scan data is ignored while scan_en is low, so in these modes the scan inputs only keep a bound.
set_max_delay $word_ns -ignore_clock_latency -from $scan
# no hold check applies to an ignored input.
set_false_path -hold -from $scan
