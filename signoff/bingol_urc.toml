include = "signoff/bingol_urc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/bingol_urc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bingol_urc/base/6_final.odb"
gds = "build/flow/results/asap7/bingol_urc/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched in placement, so the RTL leaves scan_in unread and ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_en only opens the clock gates in the RTL"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_*.u_fifo.wr_gray", "u_*.u_fifo.rd_gray", "u_*.u_fifo.wr_bin[2]", "u_*.u_fifo.rd_bin[2]"]
reason = "Gray pointers of the four async_fifo instances. The top Gray bit equals the top binary bit, so synthesis keeps it in wr_bin[2] and rd_bin[2]"

[[crossing]]
scheme = "synchroniser"
from = ["u_*.u_fifo.wr_req", "u_*.u_fifo.rd_req", "u_*.u_fifo.rd_ack"]
reason = "levels of the four-phase flush handshake in each async_fifo, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_*.rx_pkt_seen", "u_rx_*.rx_sum_seen", "u_rx_*.rx_rfail"]
reason = "header toggles and the remote-failure level of each receive port, taken into protection_ctrl through sync_bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_prot.rfail_tx_*", "u_reg_file.idle_interval"]
reason = "remote-failure level and the IDLE_INTERVAL setting, taken into each transmit port through sync_bits. The setting is written before the transmit reset is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.req", "u_reg_file.ack"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.irq", "u_rst_core.stage_reg[1]"]
reason = "interrupt level and the core reset state, taken into reg_ring through sync_bits"

[[crossing]]
scheme = "qualified"
from = ["u_rx_*.u_fifo.mem", "u_tx_*.u_fifo.mem"]
gated_by = ["u_*.u_fifo.wr_gray", "u_*.u_fifo.wr_bin[2]"]
reason = "FIFO words, read only from entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.req_write", "u_reg_ring.req_addr", "u_reg_ring.req_wdata"]
gated_by = ["u_reg_ring.req"]
reason = "request fields, held from before req rises until ack falls, and used by reg_file only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.ack_rdata", "u_reg_file.ack_error"]
gated_by = ["u_reg_file.ack"]
reason = "answer fields, loaded with ack and held until the next access, and taken by reg_ring only when the synchronised ack is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "east_rx_rst_n", "west_rx_rst_n", "ring_tx_rst_n", "reg_rst_n"]
to = ["u_rst_*.stage_reg"]
modes = ["func"]
reason = "every reset port is asserted asynchronously and released through the reset_sync of its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "east_rx_rst_n", "west_rx_rst_n", "ring_tx_rst_n", "reg_rst_n"]
to = ["u_rst_*.stage_reg"]
modes = ["shift"]
reason = "in shift mode the reset ports still reach only their reset_sync, whose stages are left off the scan chains, so each is asserted asynchronously and released through its own synchroniser as in func"

# planted faults
[[fault]]
name = "replay_load_stale"
patch = "tests/faults/replay_load_stale.patch"
fails = "bench"

[[fault]]
name = "live_during_replay"
patch = "tests/faults/live_during_replay.patch"
fails = "bench"
