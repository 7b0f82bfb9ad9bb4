include = "signoff/ocotillo_xcvr_compact.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/compact/flow/1_synth.v"
def = "build/compact/route/6_final.def"
gds = "build/compact/route/6_final.gds"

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
to = ["u_clocking.u_core_bus_reset.u_sync.*", "u_clocking.u_rx_bus_reset.u_sync.*"]
modes = ["func_full", "func_half"]
reason = "the bus reset is released on hclk and reaches the core and receive clocks only through their reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes at a time"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entries"]
gated_by = ["u_rx_fifo.u_wr_gray_sync.stage2"]
reason = "an entry is read only after the write pointer that covers it has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_rx_mux.u_sync_full.stage2", "u_clocking.u_rx_mux.u_sync_half.stage2"]
gated_by = ["u_link_ctrl.rate_half"]
reason = "receive clock-mux interlock: each input's request waits for the other input's synchronized enable to fall"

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
from = ["u_cfg_cdc.core_alive", "u_cfg_cdc.rx_alive", "u_clocking.u_core_reset.u_sync.stage2",
        "u_clocking.u_rx_reset.u_sync.stage2"]
reason = "a domain's reset state reaches the other side of a handshake or of the FIFO only as the clear of a synchronizer there"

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
files = ["build/eco/src/tb/dsp_model.sv", "build/eco/src/tb/dsp_line.sv", "build/eco/src/tb/ocotillo_dsp_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +held_wander"]
timescale = "1ns/1ps"

# the project's own checks on the derivative, each planted with a bad input that it must fail on. A source
# fault goes into the released RTL and reaches the checks through the patched copy.
[[fault]]
name = "clock_mux_without_interlock"
patch = "tests/cases/clock_switch/no_interlock.patch"
build = "make eco-src"
command = "make check-clock-switch CHECK_DESIGN=build/eco/src/design.json"
says = "CHECK FAIL clock_switch unit"

[[fault]]
name = "bus_ready_without_reset"
patch = "tests/cases/four_state/no_reset.patch"
build = "make eco-src"
command = "make check-four-state CHECK_DESIGN=build/eco/src/design.json"
says = "CHECK FAIL unknown control output"

[[fault]]
name = "placed_sram_turned"
build = "sh tests/cases/flow_check/turned_sram.sh build/compact/flow/3_3_detail_place.def"
command = "make compact-check-flow"
says = "u_replay_buffer.u_sram_0.u_macro is turned MX"
needs = ["build/compact/flow/3_3_detail_place.def"]

[[fault]]
name = "packetizer_pins_swapped"
build = "sh tests/cases/flow_check/swapped_pins.sh build/compact/flow/3_3_detail_place.def"
command = "make compact-check-flow"
says = "the west edge's pins are not in the reference order"
needs = ["build/compact/flow/3_3_detail_place.def", "build/flow/3_3_detail_place.def"]

[[fault]]
name = "spare_input_open"
build = "sh tests/cases/spares/open_input.sh build/compact/route/6_final.def"
command = "make check-spares"
says = "is on no net"
needs = ["build/compact/route/6_final.def"]

[[fault]]
name = "scan_inputs_crossed"
build = "sh tests/cases/scan_shift/crossed_inputs.sh build/compact/route/6_final.v"
command = "make compact-check-scan"
says = "CHECK FAIL chain 6 does not shift"
needs = ["build/compact/route/6_final.def", "build/compact/route/6_final.v"]

[[fault]]
name = "clock_leaf_delayed"
build = "sh tests/cases/clock_tree/slow_leaf.sh build/compact/route/6_final.def"
command = "make check-clock-tree CHECK_ROUTE=build/compact/route"
says = "not met: func_full: core insertion"
needs = ["build/compact/route/6_final.def"]
release = true

[[fault]]
name = "view_arc_removed"
build = "sh tests/cases/liberty_views/plant_drop_arc.sh build/compact/views"
command = "make check-liberty-views CHECK_ROUTE=build/compact/route VIEWS=build/compact/views"
says = "the view has no arc"
needs = ["build/compact/views/*", "build/compact/route/6_final.odb"]
release = true

[[fault]]
name = "abstract_pin_moved"
build = "sh tests/cases/abstract/plant_moved_pin.sh build/compact/views/ocotillo_xcvr.lef"
command = "make check-abstract CHECK_ROUTE=build/compact/route VIEWS=build/compact/views"
says = "pin pkt_data[0]"
needs = ["build/compact/views/ocotillo_xcvr.lef", "build/compact/route/6_final.odb"]
release = true

[[fault]]
name = "handoff_samples_late"
build = "sh tests/cases/view_constraints/plant_late_samples.sh build/compact/views/ocotillo_xcvr_func_full.sdc"
command = "make check-view-constraints CHECK_ROUTE=build/compact/route VIEWS=build/compact/views"
says = "CHECK FAIL view_constraints func_full slow"
needs = ["build/compact/views/*", "build/compact/route/6_final.odb"]
release = true

# gate-level simulation with delays: a bench that judges outputs in reset as soon as the pin falls, and a
# data path longer than the period in the delay file
[[fault]]
name = "gate_sim_reset_judged_at_once"
build = "make eco-src && sh tests/cases/gate_sim/zero_reach.sh tb_delays.patch"
command = "make check-gate-sim CHECK_ROUTE=build/compact/route CHECK_DESIGN=build/eco/src/design.json GATE_CORNERS=slow GATE_SPEF=build/compact/route/6_final.spef GATE_NAME=2.0-bench GATE_RUNS=6"
says = "during rst_core_n"
needs = ["build/compact/route/6_final.v", "build/compact/route/6_final.def", "build/compact/route/6_final.spef"]

[[fault]]
name = "gate_sim_data_path_late"
build = "make eco-src && make check-gate-sim-delays CHECK_ROUTE=build/compact/route CHECK_DESIGN=build/eco/src/design.json GATE_CORNERS=slow GATE_SPEF=build/compact/route/6_final.spef GATE_NAME=2.0-late && sh tests/cases/gate_sim/late_path.sh build/checks/gate_sim/2.0-late build/compact/route/6_final.v"
command = "make check-gate-sim CHECK_ROUTE=build/compact/route CHECK_DESIGN=build/eco/src/design.json GATE_CORNERS=slow GATE_SPEF=build/compact/route/6_final.spef GATE_NAME=2.0-late GATE_RUNS=3"
says = "BENCH FAIL link not up"
needs = ["build/compact/route/6_final.v", "build/compact/route/6_final.def", "build/compact/route/6_final.spef"]

[[fault]]
name = "reset_net_heavy"
build = "sh tests/cases/gate_sim/heavy_reset_net.sh build/compact/route/6_final.spef build/compact/route/6_final.v"
command = "make check-reset-reach-slow CHECK_ROUTE=build/compact/route REACH_SPEF=build/compact/route/6_final.spef"
says = "CHECK FAIL reset_reach: rst_core_n reaches pkt_ready"
needs = ["build/compact/route/6_final.v", "build/compact/route/6_final.def", "build/compact/route/6_final.spef"]
