#!/bin/sh
pdk=$PDK_ROOT/ihp-sg13g2/libs.ref
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$1'
verilog_design2_top: '$1'
liberty_files: ['$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: [pll_full, pll_half, cdr_full, cdr_half, hclk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: report.json
JOB
