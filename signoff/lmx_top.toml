include = "signoff/lmx_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/lmx_top.sdc"]
vars = { LMX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lmx_top.sdc"]
vars = { LMX_MODE = "shift" }

[files]
synth = "build/flow/lmx_top/1_synth.v"
odb = "build/flow/lmx_top/6_final.odb"
gds = "build/flow/lmx_top/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "lmx_rxpart"
lef = "build/flow/lmx_rxpart/lmx_rxpart.lef"
gds = "build/flow/lmx_rxpart/6_final.gds"
lib = { slow = "build/flow/lmx_rxpart/lmx_rxpart_SS.lib", typical = "build/flow/lmx_rxpart/lmx_rxpart_TT.lib", fast = "build/flow/lmx_rxpart/lmx_rxpart_FF.lib" }

# drivers, loads and the ports that the specification leaves to the project
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_in*"
input_ns = [0.025, 0.200]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.200]

# shift mode keeps the functional budgets
[[timing.port]]
name = "ucie*_rx_*"
modes = ["shift"]
input_ns = [0.250, 0.550]

[[timing.port]]
name = "serdes_tx_data*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf_write.write_pointer_gray", "u_ebuf_read.read_pointer_gray"]
reason = "Gray-coded elastic buffer pointers between core_clk and serdes_tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf_clear.a_req_q", "u_ebuf_clear.a_ack2_q", "u_ebuf_clear.b_req_q", "u_ebuf_clear.b_ack1_q", "u_core_rst_sync.sync_q", "u_tx_rst_sync.sync_q"]
reason = "clear request and acknowledge levels of the elastic buffers' reset handshake, and each side's reset level, which clears the other side while the reset is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.request_q"]
to = ["u_map_active.u_req_sync.meta_q", "u_tx_config.u_load.u_req_sync.meta_q"]
reason = "level requests of the map swap and the transmit configuration"

[[crossing]]
scheme = "synchroniser"
from = ["u_map_active.map_ack", "u_tx_config.u_load.ack", "u_rxpart*.cfg_ack", "u_rxpart*.prbs_ack"]
reason = "acknowledge levels back into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_misalign_toggle.toggle", "u_lock_lost_toggle.toggle", "u_marker_drop_toggle.toggle", "u_tx_overflow_toggle.toggle", "u_tx_underrun_toggle.toggle", "u_rxpart*.ovf_toggle"]
reason = "error events as toggles, each held for 14 cycles of its clock after a flip"

[[crossing]]
scheme = "synchroniser"
from = ["u_bond.locked", "u_core_in_reset.busy_q", "u_tx_in_reset.busy_q", "u_core_rst_sync.sync_q", "u_tx_rst_sync.sync_q", "u_rxpart*.fclk_in_reset"]
reason = "status levels into hclk: the bond's lock and each domain's in-reset level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "serdes_tx_rst_n"]
to = ["u_core_rst_sync.meta_q", "u_core_rst_sync.sync_q", "u_tx_rst_sync.meta_q", "u_tx_rst_sync.sync_q"]
modes = ["func"]
reason = "raw resets into their two-flop reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_map_shadow.select_q"]
reason = "shadow map, loaded into the active map at a marker after the synchronized swap request; it cannot be written while the request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.tx_idle_word", "u_regfile.tx_start_level"]
reason = "staged idle word and start level, held until acknowledged and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_rxpart*.prbs_count"]
reason = "PRBS snapshot, held by the partition while its acknowledge is high and captured after the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["u_regfile.rx_cfg_data", "u_regfile.prbs_lane", "u_regfile.prbs_clear", "u_regfile.prbs_req", "u_regfile.request_q"]
to = ["u_rxpart*.cfg_data", "u_rxpart*.prbs_lane", "u_rxpart*.prbs_clear", "u_rxpart*.prbs_req", "u_rxpart*.cfg_req"]
reason = "into the partitions, which synchronize the requests and load the staged words on them; their own sign-off checks that structure"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fclk*_rst_n"]
to = ["u_rxpart*.core_rst_n", "u_rxpart*.fclk_rst_n"]
reason = "raw resets into the partitions, which hold their own reset synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the flow after synthesis"

# AHB-Lite inputs that the register file does not read: burst type and protection are not used
# (interface, AHB-Lite port), and a transfer is active on htrans[1] alone (NONSEQ or SEQ), BUSY
# and IDLE both being no transfer
[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that the interface leaves unused; a transfer is active on htrans[1] alone"

[[fault]]
name = "lock_lost_from_locked_sync"
build = "patch -s -p1 < faults/lock_lost_from_locked_sync.patch"
fails = "bench"

[[fault]]
name = "lock_lost_any_resync"
build = "patch -s -p1 < faults/lock_lost_any_resync.patch"
fails = "bench"

[[fault]]
name = "prbs_busy_frozen_ack"
build = "patch -s -p1 < faults/prbs_busy_frozen_ack.patch"
fails = "bench"

[[fault]]
name = "pending_frozen_ack"
build = "patch -s -p1 < faults/pending_frozen_ack.patch"
fails = "bench"

[[fault]]
name = "reset_level_not_sent"
build = "patch -s -p1 < faults/reset_level_not_sent.patch"
fails = "bench"

[[fault]]
name = "prbs_snapshot_reset"
build = "patch -s -p1 < faults/prbs_snapshot_reset.patch"
fails = "bench"
