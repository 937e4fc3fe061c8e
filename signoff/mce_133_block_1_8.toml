# Block of mce in the 133 MHz grade from release 1.8 on. It differs from signoff/mce_block_1_8.toml only in
# the functional constraints, which time core_clk at 7.5 ns.

[[mode]]
name = "func"
sdc = ["constraints/mce_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and are stitched into eight chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray_q", "u_rx_fifo.read_gray_q", "u_tx_fifo.write_gray_q", "u_tx_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per word, into two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_core_reset_sync.stage2_q", "u_resets.u_core_reset_sync.stage3_q",
        "u_resets.u_chan_reset_sync.stage2_q", "u_resets.u_chan_reset_sync.stage3_q"]
reason = "each domain's synchronized reset, the OR of its synchronizer's second stage and a copy of it one edge later, a level, reaches the other domain as a flush request through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "chan_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous to both clocks and reach only the first stage of a two-stage synchronizer in their own domain, on both edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "chan_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed by their ports, which the tester holds inactive, so that shifting never resets a register"
