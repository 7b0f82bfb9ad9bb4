# clock muxes
set core_mux u_clocking.u_core_mux
set rx_mux u_clocking.u_rx_mux

# word-clock period of the level. A faster grade sets word_ns in its own mode files before it sources these.
if {![info exists word_ns]} {
    set word_ns 7.142
}
set half_ns [expr {2 * $word_ns}]

# pin clocks
if {$mode eq "scan_shift"} {
    create_clock -name pll_full -period 40.0 [get_ports pll_full]
    # the other pins are idle in shift, since every test mux selects pll_full. They are clocked all the
    # same, so that the clock-mux gates behind them are timed.
    create_clock -name pll_half -period 40.0 [get_ports pll_half]
    create_clock -name cdr_full -period 40.0 [get_ports cdr_full]
    create_clock -name cdr_half -period 40.0 [get_ports cdr_half]
    create_clock -name hclk -period 40.0 [get_ports hclk]
} else {
    create_clock -name pll_full -period $word_ns [get_ports pll_full]
    create_clock -name pll_half -period $half_ns -waveform [list 0 $word_ns] [get_ports pll_half]
    create_clock -name cdr_full -period $word_ns [get_ports cdr_full]
    create_clock -name cdr_half -period $half_ns [get_ports cdr_half]
    create_clock -name hclk -period 20.0 [get_ports hclk]
}

# test controls
set test [expr {$mode eq "scan_shift"}]
# test mode is static within each mode, so it is held rather than timed.
set_case_analysis $test [get_ports test_mode]
# scan enable is static within each mode as well.
set_case_analysis $test [get_ports scan_en]

# core and receive muxes
if {$mode ne "scan_shift"} {
    set other [expr {$rate eq "full" ? "half" : "full"}]
    # the rate select only changes with the link down, so the selected core input's gate is held open.
    set_case_analysis 1 [get_pins $core_mux.u_gate_$rate.u_icg/GATE]
    # the core input that is not selected is held shut.
    set_case_analysis 0 [get_pins $core_mux.u_gate_$other.u_icg/GATE]
    # the receive mux follows the same held select.
    set_case_analysis 1 [get_pins $rx_mux.u_gate_$rate.u_icg/GATE]
    # the receive input that is not selected is held shut.
    set_case_analysis 0 [get_pins $rx_mux.u_gate_$other.u_icg/GATE]

    # a clock at each mux output names the core and receive trees.
    create_generated_clock -name core_clk -combinational -source [get_ports pll_$rate] \
        -master_clock pll_$rate [get_pins $core_mux.u_or/X]
    # the receive tree's clock follows the selected recovered clock.
    create_generated_clock -name rx_clk -combinational -source [get_ports cdr_$rate] \
        -master_clock cdr_$rate [get_pins $rx_mux.u_or/X]
}

# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]
