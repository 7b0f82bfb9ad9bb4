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
files = ["build/g156/src/tb/dsp_model.sv", "build/g156/src/tb/dsp_line.sv", "build/g156/src/tb/ocotillo_dsp_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +held_wander"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "fifo_unit_tb"
files = ["build/g156/src/tb/fifo_unit_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

