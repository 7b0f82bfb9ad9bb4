include = "signoff/ocotillo_xcvr_156.limits.toml"
design = "build/g156/src/design.json"

[files]
synth = "build/g156/flow/1_synth.v"
def = "build/g156/route/6_final.def"
gds = "build/g156/route/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func_full"
sdc = ["constraints/func_full_156.sdc"]

[[mode]]
name = "func_half"
sdc = ["constraints/func_half_156.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift_156.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops and chains are put in by the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
         "hwdata[30]", "hwdata[31]"]
reason = "registers are word aligned and every access acts as 32-bit, htrans[1] alone tells a transfer from idle, and no register field lies above bit 25"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n"]
modes = ["func_full", "func_half"]
reason = "outside pins, asserted at any time and released through a two-flop synchronizer in each clock they reach"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clocking.u_core_mux.u_half_count_reset.u_sync.*", "u_clocking.u_rx_mux.u_half_count_reset.u_sync.*",
      "u_clocking.u_rx_mux.full_monitor.u_full_count_reset.u_sync.*"]
modes = ["func_full", "func_half"]
reason = "the bus reset is released on hclk and reaches the clock monitors' counters only through a reset synchronizer on each monitored input; the core and receive domains see it only as data of their synchronizers of the bus ready flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes at a time"

[[crossing]]
scheme = "other"
from = ["u_rx_fifo.entries"]
to = ["u_rx_fifo.copies"]
reason = "each entry is copied on the read clock every cycle by a first-stage register with no enable, so that a write-side reset that clears the entries meets only first stages; the read side selects a copy only after the write pointer that covers the entry has passed u_rx_fifo.u_wr_gray_sync, at least two read cycles after the write, and passes the word on only if the synchronizer of the write side's reset flag still shows it up two cycles after the read"

[[crossing]]
scheme = "other"
from = ["u_clocking.u_rx_mux.u_sync_half.stage2", "u_clocking.u_rx_mux.u_sync_full.stage2"]
reason = "the receive mux enables change only while both of its gates are closed, so no receive clock edge can meet them (in func_half case analysis holds the full-rate enable, and in func_full the full-rate enable is timed in cdr_full): an enable rises at least one period of its input before the first edge through its gate, and the other enable falls before that gate can open. The receive domain takes them through rx_select_seen and rx_select_before, and a rising enable starts the sample hold and clears the equalizer ahead of the first edge through the new gate (erratum E7) Both enables also reach the estimate and equalizer controls directly through gate_opened, which the grade's netlist shows in func_half from the idle full-rate enable; that enable is 0 there and changes only in a rate change, with both gates closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_ctrl.rate_half"]
gated_by = ["u_clocking.u_rx_mux.u_sync_full.stage2", "u_clocking.u_rx_mux.u_sync_half.stage2"]
reason = "the held rate select changes only with the link down and enters each receive-mux input through that input's own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.core_config_request", "u_cfg_cdc.core_config_ack", "u_cfg_cdc.rx_config_request",
        "u_cfg_cdc.rx_config_ack", "u_cfg_cdc.core_snapshot_request", "u_cfg_cdc.core_snapshot_ack",
        "u_cfg_cdc.rx_snapshot_request", "u_cfg_cdc.rx_snapshot_ack", "u_cfg_cdc.crc_toggle", "u_cfg_cdc.crc_seen",
        "u_cfg_cdc.truncate_toggle", "u_cfg_cdc.truncate_seen",
        "u_rx_aligner.word_lock", "core_status"]
reason = "handshake toggles and held flags, each entering a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_core_reset.u_sync.stage2", "u_clocking.u_rx_reset.u_sync.stage2"]
reason = "a domain's reset state reaches another clock only as the data of a two-flop synchronizer there: the bus views of the core and receive resets and the clock monitors' views on pll_full"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.core_ready", "u_cfg_cdc.rx_ready", "u_cfg_cdc.u_core_bus_view.stage2", "u_cfg_cdc.u_rx_bus_view.stage2",
        "u_rx_fifo.write_fresh", "u_rx_fifo.u_wr_reset_sync.stage2", "u_clocking.bus_settle[3]"]
reason = "reset views: the bus ready flags enter two-flop synchronizers in the core and receive clocks, and their views return to hclk through two more; the FIFO write side's reset flag enters a synchronizer on the read clock, and that view returns to the write clock; the hclk hold-off after hresetn enters a synchronizer on pll_full"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.core_bank_missing", "u_cfg_cdc.rx_bank_missing"]
reason = "each domain's mark that its copy has had no bank since its reset, a level that the domain's reset sets and the applied bank clears, entering a two-flop synchronizer in hclk whose rise marks the bank dirty"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cfg_cdc.u_core_bus_up_sync.stage1"]
modes = ["func_full", "func_half"]
reason = "the core end of the event handshakes sees hresetn's level only through this two-flop synchronizer on the core clock, and drops events while it shows the bus in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_core_mux.half_count", "u_clocking.u_rx_mux.half_count", "u_clocking.u_rx_mux.full_monitor.full_count"]
reason = "clock monitor counters, two-bit Gray (one bit changes at each edge of the monitored input), each entering a two-flop synchronizer on pll_full"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_core_mux.half_clear", "u_clocking.u_rx_mux.half_clear", "u_clocking.u_rx_mux.full_monitor.full_clear"]
reason = "a clock monitor clears a mux input's synchronizer from a pll_full register only while that input has shown no edge for three pll_full periods and its domain is in reset, so no edge of the input meets the clear; it is released when the input runs again or the domain leaves reset, onto a synchronizer whose stages are all 0"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_*"]
reason = "the configuration bank is held while its toggle crosses, and loaded only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.core_tx_frames", "u_cfg_cdc.core_rx_frames", "u_cfg_cdc.core_rx_errors", "u_cfg_cdc.core_replays",
        "u_cfg_cdc.core_tx_truncated", "u_cfg_cdc.rx_coeff", "u_cfg_cdc.rx_wander"]
reason = "snapshot words are captured on a request and held, and the bus side loads them when the synchronized acknowledge arrives"

[[extra_bench]]
top = "ocotillo_dsp_tb"
files = ["build/g156/src/tb/dsp_model.sv", "build/g156/src/tb/dsp_line.sv", "build/g156/src/tb/ocotillo_dsp_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +held_wander"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "fifo_unit_tb"
files = ["build/g156/src/tb/fifo_unit_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

# the project's own checks on the grade, each planted with a bad input that it must fail on. A source fault is
# patched into the copy that make g156-src builds, each planted with a bad input that it must fail
# on. A source fault is patched into the copy that make g156-src builds, since the grade's own patches would
# not apply over it.
[[fault]]
name = "clock_mux_without_interlock"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/clock_switch/rev3_no_interlock.patch"
command = "make check-clock-switch CHECK_DESIGN=build/g156/src/design.json CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_GRADE=_156"
says = "CHECK FAIL clock_switch unit"

[[fault]]
name = "bus_ready_without_reset"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/four_state/no_reset.patch"
command = "make g156-check-four-state"
says = "CHECK FAIL unknown control output"

[[fault]]
name = "clock_mux_stage_without_reset"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/four_state/rev3_core_mux_half_stage2_unreset.patch"
command = "make g156-check-four-state"
says = "CHECK FAIL core mux state"

[[fault]]
name = "clock_monitor_without_clear"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/four_state/rev3_monitor_off.patch"
command = "make g156-check-four-state"
says = "wrong mux samples"

# bench: the function kept from revision 2.1, and the fixes of errata E6 to E8. The read check of the receive
# FIFO is masked at the block's ports by the word lock, which the same reset drops, so the FIFO's unit bench
# is the one that sees it.
[[fault]]
name = "lock_lost_edge_late"
build = "make g156-src && sh tests/cases/eco2/late_lock_edge.sh build/g156/src/rtl/ahb_regs.v"
fails = "bench"

[[fault]]
name = "fifo_read_not_checked"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/bench/rev3_read_not_checked.patch"
command = "make g156-check-fifo"
says = "BENCH FAIL the reset value was passed on"

[[fault]]
name = "fifo_pointer_taken_short"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/bench/rev3_pointer_taken_short.patch"
fails = "bench"

[[fault]]
name = "fifo_pointer_never_taken"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/bench/rev3_pointer_taken_none.patch"
fails = "bench"

[[fault]]
name = "sample_hold_not_started"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/bench/rev3_hold_not_started.patch"
fails = "bench"

[[fault]]
name = "configuration_capture_not_cancelled"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/bench/rev3_capture_not_cancelled.patch"
fails = "bench"

[[fault]]
name = "snapshot_copies_not_cleared"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/cases/bench/rev3_snapshot_not_cleared.patch"
fails = "bench"

# placement, against release 1.0's outline and pin order
[[fault]]
name = "placed_sram_turned"
build = "sh tests/cases/flow_check/turned_sram.sh build/g156/flow/3_3_detail_place.def"
command = "make g156-check-flow"
says = "u_replay_buffer.u_sram_0.u_macro is turned MX"
needs = ["build/g156/flow/3_3_detail_place.def", "build/flow/3_3_detail_place.def"]

[[fault]]
name = "packetizer_pins_swapped"
build = "sh tests/cases/flow_check/swapped_pins.sh build/g156/flow/3_3_detail_place.def"
command = "make g156-check-flow"
says = "the west edge's pins are not in the reference order"
needs = ["build/g156/flow/3_3_detail_place.def", "build/flow/3_3_detail_place.def"]

# routed layout: scan chains, clock trees and phases, spare cells, the netlist's four-state check
[[fault]]
name = "scan_inputs_crossed"
build = "sh tests/cases/scan_shift/crossed_inputs.sh build/g156/route/6_final.v"
command = "make g156-check-scan"
says = "CHECK FAIL chain 6 does not shift"
needs = ["build/g156/route/6_final.def", "build/g156/route/6_final.v"]

[[fault]]
name = "clock_leaf_delayed"
build = "sh tests/cases/clock_tree/rev3_slow_core_leaf.sh build/g156/route/6_final.def build/g156/route/6_final.v"
command = "make g156-check-clock-tree"
says = "not met: func_full: core insertion"
needs = ["build/g156/route/6_final.def", "build/g156/route/6_final.v"]
release = true

# The phase check reads sign-off's extraction of each corner, which a fault's copy of the project lacks, so it
# is given the views' copies of it under the names that it expects.
[[fault]]
name = "clock_mux_output_heavy"
build = "sh tests/cases/clock_phase/rev3_heavy_mux_output.sh build/g156/views/ocotillo_xcvr_slow.spef build/g156/route/6_final.v"
command = "mkdir -p build/checks/clock_phase/g156_views && for view in slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast; do ln -sf ../../../g156/views/ocotillo_xcvr_${view#*:}.spef build/checks/clock_phase/g156_views/${view%:*}.spef; done && make g156-check-clock-phase G156_PARASITICS=build/checks/clock_phase/g156_views"
says = "phases under 3.136 ns at the slow corner"
needs = ["build/g156/views/*", "build/g156/route/6_final.odb", "build/g156/route/6_final.v"]
release = true

# clock switching on the routed netlist, with the layout's own slow extraction
[[fault]]
name = "clock_switch_mux_output_heavy"
# 200 times left layout 4's core_clk high phase at 3.147 ns, over 3.136 ns, so the grade's fault takes 400
build = "sh tests/cases/clock_phase/rev3_heavy_mux_output.sh build/g156/route/6_final.spef build/g156/route/6_final.v 400"
command = "make g156-src && make check-clock-switch-routed CHECK_ROUTE=build/g156/route CHECK_DESIGN=build/g156/src/design.json SWITCH_SLOW_SPEF=build/g156/route/6_final.spef GATE_KNOWN= CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_GRADE=_156"
says = "CHECK FAIL core_clk high phase"
needs = ["build/g156/route/6_final.v", "build/g156/route/6_final.def", "build/g156/route/6_final.spef"]

[[fault]]
name = "spare_input_open"
build = "sh tests/cases/spares/open_input.sh build/g156/route/6_final.def"
command = "make g156-check-spares"
says = "is on no net"
needs = ["build/g156/route/6_final.def"]

[[fault]]
name = "spare_list_changed"
build = "sh tests/cases/spares/rev3_list_changed.sh g156/spares.csv"
command = "make g156-lists"
says = "CHECK FAIL g156 lists"
needs = ["build/g156/flow/spares.csv"]

[[fault]]
name = "clock_mux_stage_without_reset_netlist"
build = "sh tests/cases/four_state/core_mux_half_stage2_unreset_netlist.sh build/g156/route/6_final.v"
command = "make g156-check-four-state-netlist"
says = "CHECK FAIL core mux state"
needs = ["build/g156/route/6_final.v"]

# hand-off views, and the abstract against release 1.1's
[[fault]]
name = "view_arc_removed"
build = "sh tests/cases/liberty_views/plant_drop_arc.sh build/g156/views"
command = "make check-liberty-views CHECK_ROUTE=build/g156/route VIEWS=build/g156/views CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_GRADE=_156"
says = "the view has no arc"
needs = ["build/g156/views/*", "build/g156/route/6_final.odb"]
release = true

[[fault]]
name = "abstract_pin_moved"
build = "sh tests/cases/abstract/plant_moved_pin.sh build/g156/views/ocotillo_xcvr.lef"
command = "make check-abstract CHECK_ROUTE=build/g156/route VIEWS=build/g156/views CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_GRADE=_156"
says = "pin pkt_data[0]"
needs = ["build/g156/views/ocotillo_xcvr.lef", "build/g156/route/6_final.odb"]
release = true

[[fault]]
name = "abstract_pin_moved_against_release"
build = "sh tests/cases/abstract/plant_moved_pin.sh build/g156/views/ocotillo_xcvr.lef"
command = "make check-abstract-change VIEWS=build/g156/views RELEASE_VIEWS=build/eco/views ABSTRACT_CHANGES=g156/abstract_changes.txt"
says = "not met: pin pkt_data[0] shapes"
needs = ["build/g156/views/ocotillo_xcvr.lef", "build/eco/views/ocotillo_xcvr.lef"]
release = true

[[fault]]
name = "handoff_samples_late"
build = "sh tests/cases/view_constraints/plant_late_samples.sh build/g156/views/ocotillo_xcvr_func_full.sdc"
command = "make check-view-constraints CHECK_ROUTE=build/g156/route VIEWS=build/g156/views CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_GRADE=_156"
says = "CHECK FAIL view_constraints func_full slow"
needs = ["build/g156/views/*", "build/g156/route/6_final.odb"]
release = true

# gate-level simulation with delays, on the layout's own slow extraction: outputs in reset judged at once, a
# data path longer than the period, the path into pkt_ready's register longer than the period, and a far-end
# frame cut without a restart
[[fault]]
name = "gate_sim_reset_judged_at_once"
build = "make g156-src && sh tests/cases/gate_sim/zero_reach.sh g156/tb_delays.patch"
command = "make g156-check-gate-sim GATE_CORNERS=slow GATE_SPEF=build/g156/route/6_final.spef GATE_NAME=4.0-bench GATE_RUNS=8"
says = "during rst_rx_n"
needs = ["build/g156/route/6_final.v", "build/g156/route/6_final.def", "build/g156/route/6_final.spef"]

[[fault]]
name = "gate_sim_data_path_late"
build = "make g156-src && make check-gate-sim-delays CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_GRADE=_156 CHECK_ROUTE=build/g156/route GATE_CORNERS=slow GATE_SPEF=build/g156/route/6_final.spef GATE_NAME=4.0-late && sh tests/cases/gate_sim/late_path.sh build/checks/gate_sim/4.0-late build/g156/route/6_final.v"
command = "make g156-check-gate-sim GATE_CORNERS=slow GATE_SPEF=build/g156/route/6_final.spef GATE_NAME=4.0-late GATE_RUNS=1"
says = "BENCH FAIL link not up"
needs = ["build/g156/route/6_final.v", "build/g156/route/6_final.def", "build/g156/route/6_final.spef"]

[[fault]]
name = "gate_sim_ready_path_late"
build = "make g156-src && make check-gate-sim-delays CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_GRADE=_156 CHECK_ROUTE=build/g156/route GATE_CORNERS=slow GATE_SPEF=build/g156/route/6_final.spef GATE_NAME=4.0-ready && sh tests/cases/gate_sim/late_ready.sh build/checks/gate_sim/4.0-ready build/g156/route/6_final.v"
command = "make g156-check-gate-sim GATE_CORNERS=slow GATE_SPEF=build/g156/route/6_final.spef GATE_NAME=4.0-ready GATE_RUNS=5"
says = "one-word frames with no acknowledgement"
needs = ["build/g156/route/6_final.v", "build/g156/route/6_final.def", "build/g156/route/6_final.spef"]

[[fault]]
name = "gate_sim_far_end_cut_unmarked"
build = "make g156-src && sh tests/cases/gate_sim/far_end_cut.sh tb_delays.patch"
command = "make g156-check-gate-sim GATE_CORNERS=slow GATE_SPEF=build/g156/route/6_final.spef GATE_NAME=4.0-cut GATE_RUNS=9"
says = "a frame cut short after"
needs = ["build/g156/route/6_final.v", "build/g156/route/6_final.def", "build/g156/route/6_final.spef"]

[[fault]]
name = "reset_net_heavy"
build = "sh tests/cases/gate_sim/heavy_reset_net.sh build/g156/route/6_final.spef build/g156/route/6_final.v"
command = "make check-reset-reach-slow CHECK_ROUTE=build/g156/route REACH_SPEF=build/g156/route/6_final.spef CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_GRADE=_156"
says = "CHECK FAIL reset_reach: rst_core_n reaches pkt_ready"
needs = ["build/g156/route/6_final.v", "build/g156/route/6_final.def", "build/g156/route/6_final.spef"]

# reset-phase sweep: a clock gate of the core mux whose enable setup limit is nearly a full-rate period, so
# that every change of the enable falls inside its window
[[fault]]
name = "reset_sweep_gate_window"
build = "make check-reset-sweep-delays CHECK_WORD_NS=6.4 CHECK_PHASE_NS=3.136 CHECK_REACH_NS=6.4 CHECK_GRADE=_156 CHECK_ROUTE=build/g156/route SWEEP_CORNERS=slow GATE_SPEF=build/g156/route/6_final.spef SWEEP_NAME=4.0-gate && sh tests/cases/reset_sweep/gate_setup_raised.sh build/checks/reset_sweep/4.0-gate"
command = "make g156-check-reset-sweep SWEEP_CORNERS=slow SWEEP_RATES=full SWEEP_OFFSETS=16 GATE_SPEF=build/g156/route/6_final.spef SWEEP_NAME=4.0-gate"
says = "u_core_mux.u_gate_full.u_icg (clock gate)"
needs = ["build/g156/route/6_final.v", "build/g156/route/6_final.def", "build/g156/route/6_final.spef"]

# the grade's periods: constraints held at 140 MHz, and a bench whose recovered clocks stay at 140 MHz
[[fault]]
name = "grade_period_held_at_140"
build = "sed -i 's/^set word_ns 6.4$/set word_ns 7.142/' constraints/func_full_156.sdc constraints/func_half_156.sdc"
fails = "sdc"

[[fault]]
name = "bench_clocks_at_140"
build = "make g156-src && sed -i 's/cdr_full_period = 6.4 \\* 1.0003;/cdr_full_period = 7.142 * 1.0003;/; s/cdr_half_period = 12.8 \\* 0.9998;/cdr_half_period = 14.284 * 0.9998;/' build/g156/src/tb/tb_clocks.sv"
fails = "bench"

# the changed units against revision 3.0's, and the clock monitor's unit bench
[[fault]]
name = "wander_candidate_three_steps_wrong"
build = "make g156-src build/g156/unmended/rtl/cfg_cdc.v && sed -i 's/wire \\[25:0\\] three_steps = one_step | two_steps;/wire [25:0] three_steps = one_step | four_steps;/' build/g156/unmended/rtl/rx_slicer.v"
command = "make rev3-src build/g156/unmended/rtl/cfg_cdc.v && g156/equal/run.sh build/rev3/src build/g156/unmended build/checks/g156_equal_fault"
says = "CHECK FAIL grade_equal: wander_loop not proved"

[[fault]]
name = "monitor_half_view_bit_stuck"
build = "make g156-src && patch -s -d build/g156/src -p1 < tests/unit/clock_monitor/half_view_bit_stuck.patch"
command = "make g156-check-monitor"
says = "CHECK FAIL monitor"
