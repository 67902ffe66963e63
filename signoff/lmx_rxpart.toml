include = "signoff/lmx_rxpart.limits.toml"
design = "designs/lmx_rxpart.json"

[[mode]]
name = "func"
sdc = ["constraints/lmx_rxpart.sdc"]
vars = { LMX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lmx_rxpart.sdc"]
vars = { LMX_MODE = "shift" }

[files]
synth = "build/flow/lmx_rxpart/1_synth.v"
odb = "build/flow/lmx_rxpart/6_final.odb"
gds = "build/flow/lmx_rxpart/6_final.gds"

# the bench runs the whole top, with its SRAMs
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# budgets at the partition pins, from the interface document
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "rx_*"
input_ns = [0.250, 0.550]
against = "pin"

[[timing.port]]
name = "pop"
input_ns = [0.025, 0.550]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.791]

[[timing.port]]
name = "cfg_ack"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "prbs_ack"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "prbs_count*"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "ovf_toggle"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "fclk_in_reset"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_in*"
input_ns = [0.025, 0.200]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.200]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "prbs_req"]
reason = "level requests from the register file, each into an lmx_sync ahead of its load pulse"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q", "u_fifo.read_gray_q", "u_fifo.read_bin_q[4]"]
reason = "Gray-coded FIFO pointers; synthesis shares the top bit of the read pointer with its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_clear.a_req_q", "u_fifo.u_clear.a_ack2_q", "u_fifo.u_clear.b_req_q", "u_fifo.u_clear.b_ack1_q", "u_fclk_rst_sync.sync_q", "u_core_rst_sync.sync_q"]
reason = "clear request and acknowledge levels of the two-clock FIFO's reset handshake, and each side's reset level, which clears the other side while the reset is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_overflow_toggle.toggle"]
reason = "overflow event as a toggle, held for 14 fclk cycles after each flip"

[[crossing]]
scheme = "reset"
from = ["fclk_rst_n", "core_rst_n"]
modes = ["func"]
reason = "raw resets into their two-flop reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_data_q", "u_fifo.entry_marker_q"]
reason = "FIFO words, loaded into the head registers only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["cfg_data"]
reason = "staged configuration, held by the register file and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["prbs_lane", "prbs_clear"]
reason = "staged PRBS lane and clear, held by the register file and used only on the synchronized request"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the flow after synthesis"

[[fault]]
name = "reset_level_not_sent"
build = "patch -s -p1 < faults/reset_level_not_sent.patch"
fails = "bench"

[[fault]]
name = "prbs_snapshot_reset"
build = "patch -s -p1 < faults/prbs_snapshot_reset.patch"
fails = "bench"
