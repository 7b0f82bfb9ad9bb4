# word-clock period, unless the check sets it before it reads this file
if {![info exists word_ns]} {
    set word_ns 7.142
}
create_clock -name pll_full -period $word_ns [get_ports pll_full]
create_clock -name pll_half -period [expr {2 * $word_ns}] [get_ports pll_half]
create_clock -name cdr_full -period $word_ns [get_ports cdr_full]
create_clock -name cdr_half -period [expr {2 * $word_ns}] [get_ports cdr_half]
create_clock -name hclk -period 20.0 [get_ports hclk]

# drivers and loads as the block sees them
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {pll_full pll_half cdr_full cdr_half hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# each domain clock drives the root buffer of its tree
set_load 0.005 [get_ports {core_clk rx_clk bus_clk}]
