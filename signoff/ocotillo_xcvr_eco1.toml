include = "signoff/ocotillo_xcvr_eco1.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/route/6_final.def"
gds = "build/eco/route/6_final.gds"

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

# the layout of release 1.0 is the start. Kept: the ports and their pins, the outline, every start cell in its
# place and the clock trees' cells and places.
[frozen]
start = "build/route/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # new sinks on existing clock leaves
    "u_ahb_regs.irq_status[4]$_DFF_PN0_", "u_ahb_regs.irq_enable[4]$_DFF_PN0_",
    "u_cfg_cdc.truncate_seen$_DFF_PN0_", "u_cfg_cdc.u_truncate_sync.stage2$_DFF_PN0_",
    "u_cfg_cdc.u_truncate_sync.stage1$_DFF_PN0_", "u_cfg_cdc.truncate_toggle$_DFFE_PN0P_",
    "u_cfg_cdc.u_truncate_seen_sync.stage2$_DFF_PN0_", "u_cfg_cdc.truncate_held$_DFF_PN0_",
    "u_cfg_cdc.u_truncate_seen_sync.stage1$_DFF_PN0_",
    # gates of the old next state of hrdata[0], hrdata[4] and irq, swept because nothing reads them
    "_55098_", "_55097_", "_55096_", "_33889_", "_33888_", "_33886_", "_33885_", "_33884_",
    "_33869_", "_33868_", "_33883_", "_33882_", "_33881_", "_33880_", "_33879_", "_33878_",
    "_33759_", "_33758_", "_33752_", "_33751_", "_33750_", "_33656_", "_33749_", "_33628_",
    "_33627_", "_33745_", "_33738_", "_33720_", "_33719_", "_33698_", "_33677_", "_33669_",
    "_33734_",
]
reason = "the nine new registers of the truncation interrupt are sinks on existing leaves of hclk and core_clk, so the clock trees gain them and nothing else; the swept gates computed the old next state of hrdata[0], hrdata[4] and irq, which the copied cones replace, and drive nothing after the change"

# size of the change, from the patch that the cone copy writes: 154 cells added, 33 removed, 281 nets touched
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 450

# worst slack of every mode and corner no more than 10 ps below release 1.0's

[[goal]]
figure = "setup_slack_func_full_slow_1p08V_125C_ns"
min = 0.132281

[[goal]]
figure = "hold_slack_func_full_slow_1p08V_125C_ns"
min = 0.363771

[[goal]]
figure = "setup_slack_func_full_typ_1p20V_25C_ns"
min = 2.307082

[[goal]]
figure = "hold_slack_func_full_typ_1p20V_25C_ns"
min = 0.205394

[[goal]]
figure = "setup_slack_func_full_fast_1p32V_m40C_ns"
min = 2.562222

[[goal]]
figure = "hold_slack_func_full_fast_1p32V_m40C_ns"
min = 0.102154

[[goal]]
figure = "setup_slack_func_half_slow_1p08V_125C_ns"
min = 1.901917

[[goal]]
figure = "hold_slack_func_half_slow_1p08V_125C_ns"
min = 0.363771

[[goal]]
figure = "setup_slack_func_half_typ_1p20V_25C_ns"
min = 3.885117

[[goal]]
figure = "hold_slack_func_half_typ_1p20V_25C_ns"
min = 0.205394

[[goal]]
figure = "setup_slack_func_half_fast_1p32V_m40C_ns"
min = 4.987257

[[goal]]
figure = "hold_slack_func_half_fast_1p32V_m40C_ns"
min = 0.102154

[[goal]]
figure = "setup_slack_scan_shift_slow_1p08V_125C_ns"
min = 17.224660

[[goal]]
figure = "hold_slack_scan_shift_slow_1p08V_125C_ns"
min = 0.334397

[[goal]]
figure = "setup_slack_scan_shift_typ_1p20V_25C_ns"
min = 19.765396

[[goal]]
figure = "hold_slack_scan_shift_typ_1p20V_25C_ns"
min = 0.186568

[[goal]]
figure = "setup_slack_scan_shift_fast_1p32V_m40C_ns"
min = 21.174428

[[goal]]
figure = "hold_slack_scan_shift_fast_1p32V_m40C_ns"
min = 0.092760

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

# the project's own checks, each planted with a bad input that it must fail on. A source fault goes into the
# released RTL and reaches the checks through the patched copy.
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
name = "clock_mux_stage_without_reset"
patch = "tests/cases/four_state/core_mux_half_stage2_unreset.patch"
build = "make eco-src"
command = "make check-four-state CHECK_DESIGN=build/eco/src/design.json"
says = "CHECK FAIL core mux state"

[[fault]]
name = "placed_sram_turned"
build = "sh tests/cases/flow_check/turned_sram.sh build/flow/3_3_detail_place.def"
command = "make check-flow"
says = "u_replay_buffer.u_sram_0.u_macro is turned MX"
needs = ["build/flow/3_3_detail_place.def"]

[[fault]]
name = "scan_inputs_crossed"
build = "sh tests/cases/scan_shift/crossed_inputs.sh build/eco/route/6_final.v"
command = "make check-scan CHECK_ROUTE=build/eco/route CHECK_UNCHAINED=eco/unchained.txt"
says = "CHECK FAIL chain 6 does not shift"
needs = ["build/eco/route/6_final.def", "build/eco/route/6_final.v"]

[[fault]]
name = "clock_leaf_delayed"
build = "sh tests/cases/clock_tree/slow_leaf.sh build/eco/route/6_final.def"
command = "make check-clock-tree CHECK_ROUTE=build/eco/route"
says = "not met: func_full: core insertion"
needs = ["build/eco/route/6_final.def"]
release = true

[[fault]]
name = "view_arc_removed"
build = "sh tests/cases/liberty_views/plant_drop_arc.sh build/eco/views"
command = "make check-liberty-views CHECK_ROUTE=build/eco/route VIEWS=build/eco/views"
says = "the view has no arc"
needs = ["build/eco/views/*", "build/eco/route/6_final.odb"]
release = true

[[fault]]
name = "abstract_pin_moved"
build = "sh tests/cases/abstract/plant_moved_pin.sh build/eco/views/ocotillo_xcvr.lef"
command = "make check-abstract CHECK_ROUTE=build/eco/route VIEWS=build/eco/views"
says = "pin pkt_data[0]"
needs = ["build/eco/views/ocotillo_xcvr.lef", "build/eco/route/6_final.odb"]
release = true

[[fault]]
name = "handoff_samples_late"
build = "sh tests/cases/view_constraints/plant_late_samples.sh build/eco/views/ocotillo_xcvr_func_full.sdc"
command = "make check-view-constraints CHECK_ROUTE=build/eco/route VIEWS=build/eco/views"
says = "CHECK FAIL view_constraints func_full slow"
needs = ["build/eco/views/*", "build/eco/route/6_final.odb"]
release = true

[[fault]]
name = "abstract_antenna_raised"
build = "sh tests/cases/abstract/plant_raised_antenna.sh build/eco/views/ocotillo_xcvr.lef"
command = "make check-abstract-change VIEWS=build/eco/views"
says = "not met: antenna hwdata[4]"
needs = ["build/eco/views/ocotillo_xcvr.lef", "build/views/ocotillo_xcvr.lef"]
release = true

# gate-level simulation with delays: a bench that judges outputs in reset as soon as the pin falls, and a
# data path longer than the period in the delay file
[[fault]]
name = "gate_sim_reset_judged_at_once"
build = "make eco-src && sh tests/cases/gate_sim/zero_reach.sh tb_delays.patch"
command = "make check-gate-sim CHECK_ROUTE=build/eco/route CHECK_DESIGN=build/eco/src/design.json GATE_CORNERS=slow GATE_SPEF=build/eco/route/6_final.spef GATE_NAME=1.1-bench GATE_RUNS=6"
says = "during rst_core_n"
needs = ["build/eco/route/6_final.v", "build/eco/route/6_final.def", "build/eco/route/6_final.spef"]

[[fault]]
name = "gate_sim_data_path_late"
build = "make eco-src && make check-gate-sim-delays CHECK_ROUTE=build/eco/route CHECK_DESIGN=build/eco/src/design.json GATE_CORNERS=slow GATE_SPEF=build/eco/route/6_final.spef GATE_NAME=1.1-late && sh tests/cases/gate_sim/late_path.sh build/checks/gate_sim/1.1-late build/eco/route/6_final.v"
command = "make check-gate-sim CHECK_ROUTE=build/eco/route CHECK_DESIGN=build/eco/src/design.json GATE_CORNERS=slow GATE_SPEF=build/eco/route/6_final.spef GATE_NAME=1.1-late GATE_RUNS=3"
says = "BENCH FAIL link not up"
needs = ["build/eco/route/6_final.v", "build/eco/route/6_final.def", "build/eco/route/6_final.spef"]

[[fault]]
name = "reset_net_heavy"
build = "sh tests/cases/gate_sim/heavy_reset_net.sh build/eco/route/6_final.spef build/eco/route/6_final.v"
command = "make check-reset-reach-slow CHECK_ROUTE=build/eco/route REACH_SPEF=build/eco/route/6_final.spef"
says = "CHECK FAIL reset_reach: rst_core_n reaches pkt_ready"
needs = ["build/eco/route/6_final.v", "build/eco/route/6_final.def", "build/eco/route/6_final.spef"]
