# clock families
set core_family [get_clocks {pll_full pll_half core_clk}]
set receive_family [get_clocks {cdr_full cdr_half rx_clk}]
set receive_selected [get_clocks [list cdr_$rate rx_clk]]
set receive_idle [get_clocks cdr_$other]
set bus_family [get_clocks hclk]

# every crossing is bounded by the shortest period, so a Gray pointer or a handshake word settles within one
# sample of the fastest clock. Hold is not checked across, because the synchronizers resolve either order.
set crossing_ns $word_ns

# core and receive
# receive FIFO read pointer, rate select to both recovered-clock synchronizers, reset handshakes.
set_max_delay $crossing_ns -ignore_clock_latency -from $core_family -to $receive_family
# hold does not apply to a synchronized crossing.
set_false_path -hold -from $core_family -to $receive_family
# receive FIFO words and write pointer, word lock, receive mux state.
set_max_delay $crossing_ns -ignore_clock_latency -from $receive_family -to $core_family
# hold does not apply to a synchronized crossing.
set_false_path -hold -from $receive_family -to $core_family

# bus and core
# configuration bank and its toggle, snapshot request.
set_max_delay $crossing_ns -ignore_clock_latency -from $bus_family -to $core_family
# hold does not apply to a synchronized crossing.
set_false_path -hold -from $bus_family -to $core_family
# snapshot words, status bits and handshake acknowledges.
set_max_delay $crossing_ns -ignore_clock_latency -from $core_family -to $bus_family
# hold does not apply to a synchronized crossing.
set_false_path -hold -from $core_family -to $bus_family

# bus and receive
# configuration bank and its toggle, snapshot request.
set_max_delay $crossing_ns -ignore_clock_latency -from $bus_family -to $receive_family
# hold does not apply to a synchronized crossing.
set_false_path -hold -from $bus_family -to $receive_family
# coefficient and wander snapshots, handshake acknowledges.
set_max_delay $crossing_ns -ignore_clock_latency -from $receive_family -to $bus_family
# hold does not apply to a synchronized crossing.
set_false_path -hold -from $receive_family -to $bus_family

# recovered clocks
# mux interlock: the idle input's request waits for the selected input's synchronized enable.
set_max_delay $crossing_ns -ignore_clock_latency -from $receive_selected -to $receive_idle
# hold does not apply to a synchronized crossing.
set_false_path -hold -from $receive_selected -to $receive_idle
# mux interlock in the other direction.
set_max_delay $crossing_ns -ignore_clock_latency -from $receive_idle -to $receive_selected
# hold does not apply to a synchronized crossing.
set_false_path -hold -from $receive_idle -to $receive_selected

# bus reset into the core and receive reset synchronizers
set bus_reset [get_ports hresetn]
# hresetn is timed as a bus input 9 ns after hclk, so its bound into the other clocks adds those 9 ns.
set_max_delay [expr {9.0 + $crossing_ns}] -ignore_clock_latency -from $bus_reset -to [concat $core_family $receive_family]
# hold does not apply to a synchronized crossing.
set_false_path -hold -from $bus_reset -to [concat $core_family $receive_family]

# asynchronous resets
set resets [get_ports {rst_core_n rst_rx_n}]
# core and receive resets assert at any time and release through a synchronizer in each clock they reach.
set_max_delay $crossing_ns -ignore_clock_latency -from $resets
# hold does not apply to an asynchronous assertion.
set_false_path -hold -from $resets
