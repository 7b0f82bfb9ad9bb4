include = "signoff/ocotillo_xcvr_rev3.limits.toml"
design = "build/rev3/src/design.json"

[files]
synth = "build/rev3/flow/1_synth.v"
def = "build/rev3/route/6_final.def"
gds = "build/rev3/route/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func_full"
sdc = ["constraints/func_full.sdc"]

[[mode]]
name = "func_half"
sdc = ["constraints/func_half.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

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
from = ["u_clocking.u_rx_mux.u_sync_half.stage2"]
reason = "the receive mux enables change only while both of its gates are closed, so no receive clock edge can meet them (in func_half case analysis holds the full-rate enable, and in func_full the full-rate enable is timed in cdr_full): an enable rises at least one period of its input before the first edge through its gate, and the other enable falls before that gate can open. The receive domain takes them through rx_select_seen and rx_select_before, and a rising enable starts the sample hold and clears the equalizer ahead of the first edge through the new gate (erratum E7)"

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
files = ["build/rev3/src/tb/dsp_model.sv", "build/rev3/src/tb/dsp_line.sv", "build/rev3/src/tb/ocotillo_dsp_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +held_wander"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "fifo_unit_tb"
files = ["build/rev3/src/tb/fifo_unit_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

# the project's own checks on revision 3.0 and its new logic, each planted with a bad input that it must fail
# on. A source fault is patched into the copy that make rev3-src builds, since revision 3.0's own patches would
# not apply over it.
[[fault]]
name = "clock_mux_without_interlock"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/clock_switch/rev3_no_interlock.patch"
command = "make check-clock-switch CHECK_DESIGN=build/rev3/src/design.json"
says = "CHECK FAIL clock_switch unit"

[[fault]]
name = "bus_ready_without_reset"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/four_state/no_reset.patch"
command = "make rev3-check-four-state"
says = "CHECK FAIL unknown control output"

[[fault]]
name = "clock_mux_stage_without_reset"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/four_state/rev3_core_mux_half_stage2_unreset.patch"
command = "make rev3-check-four-state"
says = "CHECK FAIL core mux state"

[[fault]]
name = "clock_monitor_without_clear"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/four_state/rev3_monitor_off.patch"
command = "make rev3-check-four-state"
says = "wrong mux samples"

# bench: the function kept from revision 2.1, and the fixes of errata E6 to E8. The read check of the receive
# FIFO is masked at the block's ports by the word lock, which the same reset drops, so the FIFO's unit bench
# is the one that sees it.
[[fault]]
name = "lock_lost_edge_late"
build = "make rev3-src && sh tests/cases/eco2/late_lock_edge.sh build/rev3/src/rtl/ahb_regs.v"
fails = "bench"

[[fault]]
name = "fifo_read_not_checked"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/bench/rev3_read_not_checked.patch"
command = "make rev3-check-fifo"
says = "BENCH FAIL the reset value was passed on"

[[fault]]
name = "fifo_pointer_taken_short"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/bench/rev3_pointer_taken_short.patch"
fails = "bench"

[[fault]]
name = "fifo_pointer_never_taken"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/bench/rev3_pointer_taken_none.patch"
fails = "bench"

[[fault]]
name = "sample_hold_not_started"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/bench/rev3_hold_not_started.patch"
fails = "bench"

[[fault]]
name = "configuration_capture_not_cancelled"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/bench/rev3_capture_not_cancelled.patch"
fails = "bench"

[[fault]]
name = "snapshot_copies_not_cleared"
build = "make rev3-src && patch -s -d build/rev3/src -p1 < tests/cases/bench/rev3_snapshot_not_cleared.patch"
fails = "bench"

# placement, against release 1.0's outline and pin order
[[fault]]
name = "placed_sram_turned"
build = "sh tests/cases/flow_check/turned_sram.sh build/rev3/flow/3_3_detail_place.def"
command = "make rev3-check-flow"
says = "u_replay_buffer.u_sram_0.u_macro is turned MX"
needs = ["build/rev3/flow/3_3_detail_place.def", "build/flow/3_3_detail_place.def"]

[[fault]]
name = "packetizer_pins_swapped"
build = "sh tests/cases/flow_check/swapped_pins.sh build/rev3/flow/3_3_detail_place.def"
command = "make rev3-check-flow"
says = "the west edge's pins are not in the reference order"
needs = ["build/rev3/flow/3_3_detail_place.def", "build/flow/3_3_detail_place.def"]

# routed layout: scan chains, clock trees and phases, spare cells, the netlist's four-state check
[[fault]]
name = "scan_inputs_crossed"
build = "sh tests/cases/scan_shift/crossed_inputs.sh build/rev3/route/6_final.v"
command = "make rev3-check-scan"
says = "CHECK FAIL chain 6 does not shift"
needs = ["build/rev3/route/6_final.def", "build/rev3/route/6_final.v"]

[[fault]]
name = "clock_leaf_delayed"
build = "sh tests/cases/clock_tree/rev3_slow_core_leaf.sh build/rev3/route/6_final.def build/rev3/route/6_final.v"
command = "make rev3-check-clock-tree"
says = "not met: func_full: core insertion"
needs = ["build/rev3/route/6_final.def", "build/rev3/route/6_final.v"]
release = true

# The phase check reads sign-off's extraction of each corner, which a fault's copy of the project lacks, so it
# is given the views' copies of it under the names that it expects.
[[fault]]
name = "clock_mux_output_heavy"
build = "sh tests/cases/clock_phase/rev3_heavy_mux_output.sh build/rev3/views/ocotillo_xcvr_slow.spef build/rev3/route/6_final.v"
command = "mkdir -p build/checks/clock_phase/rev3_views && for view in slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast; do ln -sf ../../../rev3/views/ocotillo_xcvr_${view#*:}.spef build/checks/clock_phase/rev3_views/${view%:*}.spef; done && make rev3-check-clock-phase REV3_PARASITICS=build/checks/clock_phase/rev3_views"
says = "phases under 3.5 ns at the slow corner"
needs = ["build/rev3/views/*", "build/rev3/route/6_final.odb", "build/rev3/route/6_final.v"]
release = true

# clock switching on the routed netlist, with the layout's own slow extraction
[[fault]]
name = "clock_switch_mux_output_heavy"
build = "sh tests/cases/clock_phase/rev3_heavy_mux_output.sh build/rev3/route/6_final.spef build/rev3/route/6_final.v"
command = "make rev3-src && make check-clock-switch-routed CHECK_ROUTE=build/rev3/route CHECK_DESIGN=build/rev3/src/design.json SWITCH_SLOW_SPEF=build/rev3/route/6_final.spef GATE_KNOWN="
says = "CHECK FAIL core_clk high phase"
needs = ["build/rev3/route/6_final.v", "build/rev3/route/6_final.def", "build/rev3/route/6_final.spef"]

[[fault]]
name = "spare_input_open"
build = "sh tests/cases/spares/open_input.sh build/rev3/route/6_final.def"
command = "make rev3-check-spares"
says = "is on no net"
needs = ["build/rev3/route/6_final.def"]

[[fault]]
name = "spare_list_changed"
build = "sh tests/cases/spares/rev3_list_changed.sh rev3/spares.csv"
command = "make rev3-lists"
says = "CHECK FAIL rev3 lists"
needs = ["build/rev3/flow/spares.csv"]

[[fault]]
name = "clock_mux_stage_without_reset_netlist"
build = "sh tests/cases/four_state/core_mux_half_stage2_unreset_netlist.sh build/rev3/route/6_final.v"
command = "make rev3-check-four-state-netlist"
says = "CHECK FAIL core mux state"
needs = ["build/rev3/route/6_final.v"]

# hand-off views, and the abstract against release 1.1's
[[fault]]
name = "view_arc_removed"
build = "sh tests/cases/liberty_views/plant_drop_arc.sh build/rev3/views"
command = "make check-liberty-views CHECK_ROUTE=build/rev3/route VIEWS=build/rev3/views"
says = "the view has no arc"
needs = ["build/rev3/views/*", "build/rev3/route/6_final.odb"]
release = true

[[fault]]
name = "abstract_pin_moved"
build = "sh tests/cases/abstract/plant_moved_pin.sh build/rev3/views/ocotillo_xcvr.lef"
command = "make check-abstract CHECK_ROUTE=build/rev3/route VIEWS=build/rev3/views"
says = "pin pkt_data[0]"
needs = ["build/rev3/views/ocotillo_xcvr.lef", "build/rev3/route/6_final.odb"]
release = true

[[fault]]
name = "abstract_pin_moved_against_release"
build = "sh tests/cases/abstract/plant_moved_pin.sh build/rev3/views/ocotillo_xcvr.lef"
command = "make check-abstract-change VIEWS=build/rev3/views RELEASE_VIEWS=build/eco/views ABSTRACT_CHANGES=rev3/abstract_changes.txt"
says = "not met: pin pkt_data[0] shapes"
needs = ["build/rev3/views/ocotillo_xcvr.lef", "build/eco/views/ocotillo_xcvr.lef"]
release = true

[[fault]]
name = "handoff_samples_late"
build = "sh tests/cases/view_constraints/plant_late_samples.sh build/rev3/views/ocotillo_xcvr_func_full.sdc"
command = "make check-view-constraints CHECK_ROUTE=build/rev3/route VIEWS=build/rev3/views"
says = "CHECK FAIL view_constraints func_full slow"
needs = ["build/rev3/views/*", "build/rev3/route/6_final.odb"]
release = true

# gate-level simulation with delays, on the layout's own slow extraction: outputs in reset judged at once, a
# data path longer than the period, the path into pkt_ready's register longer than the period, and a far-end
# frame cut without a restart
[[fault]]
name = "gate_sim_reset_judged_at_once"
build = "make rev3-src && sh tests/cases/gate_sim/zero_reach.sh tb_delays.patch"
command = "make rev3-check-gate-sim GATE_CORNERS=slow GATE_SPEF=build/rev3/route/6_final.spef GATE_NAME=3.0-bench GATE_RUNS=6"
says = "during rst_core_n"
needs = ["build/rev3/route/6_final.v", "build/rev3/route/6_final.def", "build/rev3/route/6_final.spef"]

[[fault]]
name = "gate_sim_data_path_late"
build = "make rev3-src && make check-gate-sim-delays CHECK_ROUTE=build/rev3/route GATE_CORNERS=slow GATE_SPEF=build/rev3/route/6_final.spef GATE_NAME=3.0-late && sh tests/cases/gate_sim/late_path.sh build/checks/gate_sim/3.0-late build/rev3/route/6_final.v"
command = "make rev3-check-gate-sim GATE_CORNERS=slow GATE_SPEF=build/rev3/route/6_final.spef GATE_NAME=3.0-late GATE_RUNS=1"
says = "BENCH FAIL link not up"
needs = ["build/rev3/route/6_final.v", "build/rev3/route/6_final.def", "build/rev3/route/6_final.spef"]

[[fault]]
name = "gate_sim_ready_path_late"
build = "make rev3-src && make check-gate-sim-delays CHECK_ROUTE=build/rev3/route GATE_CORNERS=slow GATE_SPEF=build/rev3/route/6_final.spef GATE_NAME=3.0-ready && sh tests/cases/gate_sim/late_ready.sh build/checks/gate_sim/3.0-ready build/rev3/route/6_final.v"
command = "make rev3-check-gate-sim GATE_CORNERS=slow GATE_SPEF=build/rev3/route/6_final.spef GATE_NAME=3.0-ready GATE_RUNS=5"
says = "one-word frames with no acknowledgement"
needs = ["build/rev3/route/6_final.v", "build/rev3/route/6_final.def", "build/rev3/route/6_final.spef"]

[[fault]]
name = "gate_sim_far_end_cut_unmarked"
build = "make rev3-src && sh tests/cases/gate_sim/far_end_cut.sh tb_delays.patch"
command = "make rev3-check-gate-sim GATE_CORNERS=slow GATE_SPEF=build/rev3/route/6_final.spef GATE_NAME=3.0-cut GATE_RUNS=9"
says = "a frame cut short after"
needs = ["build/rev3/route/6_final.v", "build/rev3/route/6_final.def", "build/rev3/route/6_final.spef"]

[[fault]]
name = "reset_net_heavy"
build = "sh tests/cases/gate_sim/heavy_reset_net.sh build/rev3/route/6_final.spef build/rev3/route/6_final.v"
command = "make check-reset-reach-slow CHECK_ROUTE=build/rev3/route REACH_SPEF=build/rev3/route/6_final.spef"
says = "CHECK FAIL reset_reach: rst_core_n reaches pkt_ready"
needs = ["build/rev3/route/6_final.v", "build/rev3/route/6_final.def", "build/rev3/route/6_final.spef"]

# reset-phase sweep: a clock gate of the core mux whose enable setup limit is nearly a full-rate period, so
# that every change of the enable falls inside its window
[[fault]]
name = "reset_sweep_gate_window"
build = "make check-reset-sweep-delays CHECK_ROUTE=build/rev3/route SWEEP_CORNERS=slow GATE_SPEF=build/rev3/route/6_final.spef SWEEP_NAME=3.0-gate && sh tests/cases/reset_sweep/gate_setup_raised.sh build/checks/reset_sweep/3.0-gate"
command = "make rev3-check-reset-sweep SWEEP_CORNERS=slow SWEEP_RATES=full SWEEP_OFFSETS=16 GATE_SPEF=build/rev3/route/6_final.spef SWEEP_NAME=3.0-gate"
says = "u_core_mux.u_gate_full.u_icg (clock gate)"
needs = ["build/rev3/route/6_final.v", "build/rev3/route/6_final.def", "build/rev3/route/6_final.spef"]
