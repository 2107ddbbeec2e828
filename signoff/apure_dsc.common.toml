# Apure-DSC sign-off settings that both revisions share
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/apure_dsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apure_dsc.shift.sdc"]

# Memories, with our own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# AHB-Lite outputs and inputs that the slave does not need
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has zero wait states and always answers OKAY, so hreadyout is tied to 1 and hresp to 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ act alike, and so do IDLE and BUSY, so only htrans[1] decides whether a transfer acts"

# Asynchronous reset pins, each into its own reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["func"]
reason = "asynchronous at the pin, first sampled by the domain's reset synchronizer"

# Crossings between the three clocks, each through a sync_bits wrapper or held by a four-phase handshake.
# Synchronizers are cleared by the reset of their crossing, which both ends enter and leave together.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_peers.up", "u_core_peers.seen_peer_down", "u_link_peers.up", "u_link_peers.seen_peer_down", "u_bus_peers.up", "u_bus_peers.seen_peer_down"]
reason = "each domain's reset state and its acknowledge of the others' states, as levels held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.write_gray", "u_stream_fifo.read_gray"]
gated_by = ["u_core_peers.crossing_rst_n", "u_link_peers.crossing_rst_n", "u_bus_peers.crossing_rst_n"]
reason = "FIFO pointers in Gray code, so one bit changes at a time; the crossing's own reset, which both ends enter together, clears the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.fe_req", "u_link_rx.fs_req", "u_frame_ctrl.fe_ack", "u_frame_ctrl.fs_ack"]
gated_by = ["u_core_peers.crossing_rst_n", "u_link_peers.crossing_rst_n", "u_bus_peers.crossing_rst_n"]
reason = "frame-end and frame-start four-phase request and acknowledge levels; the crossing's own reset, which both ends enter together, clears the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.g_bank_byte[*].value"]
reason = "the PPS bytes are held while the frame-start request is up, and taken once its synchronized level is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_core_config.req", "u_ahb_regs.u_link_config.req", "u_frame_ctrl.u_config.ack", "u_link_rx.u_config.ack"]
gated_by = ["u_core_peers.crossing_rst_n", "u_link_peers.crossing_rst_n", "u_bus_peers.crossing_rst_n"]
reason = "configuration four-phase request and acknowledge levels; the crossing's own reset, which both ends enter together, clears the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_core_config.data", "u_ahb_regs.u_link_config.data"]
reason = "the configuration word is held while its request is up, and taken once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_snapshot.req", "u_frame_ctrl.count_ack"]
gated_by = ["u_core_peers.crossing_rst_n", "u_link_peers.crossing_rst_n", "u_bus_peers.crossing_rst_n"]
reason = "counter snapshot four-phase request and acknowledge levels; the crossing's own reset, which both ends enter together, clears the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.core_status", "u_frame_ctrl.frame_count", "u_frame_ctrl.pps_readback", "u_frame_ctrl.refused_count"]
reason = "the core's counters and status are held while the snapshot acknowledge is up, and taken once it is seen on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.u_events.req", "u_link_rx.u_events.req", "u_ahb_regs.u_core_events.ack", "u_ahb_regs.u_link_events.ack"]
gated_by = ["u_core_peers.crossing_rst_n", "u_link_peers.crossing_rst_n", "u_bus_peers.crossing_rst_n"]
reason = "event transfer four-phase request and acknowledge levels; the crossing's own reset, which both ends enter together, clears the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.u_events.held", "u_link_rx.u_events.held"]
reason = "the pending events are held while the request is up, and taken into IRQ_STATUS once the synchronized request is seen"
