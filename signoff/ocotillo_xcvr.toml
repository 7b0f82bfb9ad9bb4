include = "signoff/ocotillo_xcvr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
from = ["u_clocking.u_core_mux.u_sync_full.stage2", "u_clocking.u_core_mux.u_sync_half.stage2",
        "u_clocking.u_rx_mux.u_sync_full.stage2", "u_clocking.u_rx_mux.u_sync_half.stage2"]
gated_by = ["rate_half"]
reason = "clock-mux interlock: each input's request is the held rate select qualified by the other input's synchronized enable"
