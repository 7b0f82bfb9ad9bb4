lassign $argv top out sdc
set sources [lrange $argv 3 end]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

set_thread_count 8
file mkdir $out

# libraries, slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram.lef

# scan flops and clock gates are left to the layout flow and the clocking wrappers. The other cells are
# those that the kit's flow platform bars.
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design $top

# clock gates, clock-mux gates and the SRAMs are placed by hand in the wrappers and must keep their cells.
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_* || ref_name == $sram"]
set_dont_touch $placed
puts "kept [llength $placed] instantiated cells"

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v
