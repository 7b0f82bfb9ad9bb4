# Release 4.0: the 156.25 MHz grade of revision 3.0, 1.25 Gbaud at full rate and
# 625 Mbaud at half rate, in release 1.1's outline and pins. The word clocks are
# faster. The bus clock, scan shift, margins, port budgets, layers, IR drop and
# goals are those of the release.
kind = "block"
kit = "ihp-sg13g2"
# twice the grade's own estimate of 34,000 cells
cells = 68000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["pll_full", "cdr_full"]
modes = ["func_full", "func_half"]
period_ns = 6.4

[[timing.clock]]
name = ["pll_half", "cdr_half"]
modes = ["func_full", "func_half"]
period_ns = 12.8

[[timing.clock]]
name = ["hclk"]
modes = ["func_full", "func_half"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["pll_full", "pll_half", "cdr_full", "cdr_half", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["pkt_*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["rx_*"]
modes = ["func_full", "func_half"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["fe_samples*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["fe_tx_bits*", "fe_decisions*", "fe_errors*"]
modes = ["func_full", "func_half"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_line_cycles_per_word"
max = 4.0

[[goal]]
figure = "bench_rx_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 1692600
