include = ["signoff/lphy.limits.toml", "signoff/lphy.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lphy/1_synth_bus.v"
odb = "build/lphy/final.odb"
gds = "build/lphy/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lphy_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lphy_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en and test_mode are 0 in functional mode"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.stage[*]_reg"]
reason = "reset synchronizer of clk_core, whose two stages the pin clears at once and which release on the second edge after it rises (interface specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_rx_reset.stage[*]_reg"]
reason = "reset synchronizer of clk_rx, whose two stages the pin clears at once and which release on the second edge after it rises (interface specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_sb_n"]
to = ["u_sb_reset.stage[*]_reg"]
reason = "reset synchronizer of clk_sb, whose two stages the pin clears at once and which release on the second edge after it rises (interface specification, Clocks and resets)"

# Receive reset status
# The pin clears the status flop directly, so it is listed on its reason alone.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_rx_reset.stage_status_reg"]
reason = "status flop of the clk_rx reset synchronizer, which the pin clears at once so that clk_core sees a receive reset while clk_rx is stopped (interface specification, Clocks and resets). Its D input, the synchronized reset, is 0 when the pin rises after the two edges low that the specification asks for, and its only load is the synchronizer u_rx.u_crossing.u_alive_sync on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset.stage_status_reg"]
reason = "receive reset status, a level that lphy_sync brings to clk_core (interface specification, Clocks and resets)"

# Lane buffer pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_crossing.u_write_sync.d[*]_reg", "u_rx.read_pointer[*]_reg"]
reason = "Gray pointers of the lane buffer through lphy_sync, the 5-bit write group pointer from clk_rx and the 7-bit read pointer from clk_core (interface specification, Capture and lane buffer). The write group register goes by the input net of its synchronizer"

# Sideband queue pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_sideband.u_tx_queue.g_ring[*].u_write_sync.d[*]_reg", "u_sideband.u_tx_queue.g_ring[*].release_gray_q[*]_reg", "u_sideband.u_tx_queue.g_ring[*].release_bin_q[*]_reg", "u_sideband.u_rx_queue.g_ring[*].u_write_sync.d[*]_reg", "u_sideband.u_rx_queue.g_ring[*].release_gray_q[*]_reg", "u_sideband.u_rx_queue.g_ring[*].release_bin_q[*]_reg"]
reason = "Gray write and release pointers of each ring, write_gray_q and release_gray_q, through two-flop synchronizers (interface specification, Queues). write_gray_q goes by the input net of its synchronizer, and the top bit of release_gray_q is merged into the equal top bit of release_bin_q"

# Flush handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.flush_request_reg", "u_rx.flush_ack_reg", "u_sideband.u_tx_queue.read_request_q_reg", "u_sideband.u_tx_queue.read_acknowledge_q_reg", "u_sideband.u_tx_queue.u_read_flush.remote_request_reg", "u_sideband.u_tx_queue.u_read_flush.remote_acknowledge_reg", "u_sideband.u_rx_queue.read_request_q_reg", "u_sideband.u_rx_queue.read_acknowledge_q_reg", "u_sideband.u_rx_queue.u_read_flush.remote_request_reg", "u_sideband.u_rx_queue.u_read_flush.remote_acknowledge_reg"]
reason = "request and acknowledge levels of the flush handshakes that empty the lane buffer and each sideband queue and start both pointers at 0 (interface specification, Opening the lane buffer and Queues)"

# Receive error events
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.overflow_toggle_reg", "u_rx.pattern_toggle_reg"]
reason = "one-bit toggles that flip on clk_rx once for each overflow or valid-pattern error, each through lphy_sync and turned into a pulse on clk_core by comparison with its last value"

# Sideband status
[[crossing]]
scheme = "synchroniser"
from = ["u_sideband.done_q_reg", "u_sideband.error_request_q_reg", "u_sideband.error_acknowledge_q_reg"]
reason = "DONE of the sideband handshake, registered on clk_sb and synchronized as sbinit_done, and the request and acknowledge levels that pass sideband errors to clk_core as one link_error pulse each (interface specification, Sideband initialization and credits, and Framing)"

[[crossing]]
scheme = "synchroniser"
from = ["sbinit_start_reg"]
reason = "sbinit_start from training, a level that stays 0 for at least 32 clk_core cycles before each rise (interface specification, Sideband initialization and credits)"

# Receive settings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_merge.x16_reg", "set_use_rvalid_reg", "rx_deliver_reg"]
reason = "one-bit settings that the write side uses each on its own, through lphy_sync: the receive width from training, the valid select of CONTROL and the delivery level from training, which changes only at the entry to Active, where the lane buffer is flushed, and when training leaves Active (interface specification, Capture and lane buffer)"

# Outputs fixed by the specification
[[allow]]
what = "constant_output"
names = ["pl_cerror"]
reason = "always 0, because this PHY detects no correctable errors (interface specification, RDI state and status)"

[[allow]]
what = "constant_output"
names = ["pl_speedmode"]
reason = "3'b011 (16 GT/s) at all times (interface specification, RDI state and status)"

[[allow]]
what = "constant_output"
names = ["pl_lnk_cfg[2]"]
reason = "pl_lnk_cfg is only ever 3'b011, 3'b010 or 3'b000, so bit 2 is always 0 (interface specification, RDI state and status)"

[[allow]]
what = "constant_output"
names = ["tx_valid[4]", "tx_valid[5]", "tx_valid[6]", "tx_valid[7]", "tx_valid[12]", "tx_valid[13]", "tx_valid[14]", "tx_valid[15]", "tx_rvalid[4]", "tx_rvalid[5]", "tx_rvalid[6]", "tx_rvalid[7]", "tx_rvalid[12]", "tx_rvalid[13]", "tx_rvalid[14]", "tx_rvalid[15]"]
reason = "tx_valid is 16'h0F0F or 0 and tx_rvalid is a copy of it, so these bits are always 0 (interface specification, Framing and forwarded clock)"

[[allow]]
what = "constant_output"
names = ["tx_track[1]", "tx_track[3]", "tx_track[5]", "tx_track[7]", "tx_track[9]", "tx_track[11]", "tx_track[13]", "tx_track[15]"]
reason = "tx_track is 16'h5555 or 0, so its odd bits are always 0 (interface specification, Framing and forwarded clock)"
