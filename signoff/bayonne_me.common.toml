# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The kit's model of the two-clock register file has the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; scan_in and scan_out stand in the RTL unused and tied low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stages"]
modes = ["func"]
reason = "outside pin, asynchronous; its reset_sync asserts at once and releases on the second clk_core edge"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_axi_rst_sync.stages"]
modes = ["func"]
reason = "outside pin, asynchronous; its reset_sync asserts at once and releases on the second clk_core edge"

[[crossing]]
scheme = "reset"
from = ["fwd_rst_n"]
to = ["u_fwd_rst_sync.stages"]
modes = ["func"]
reason = "outside pin, asynchronous; its reset_sync asserts at once and releases on the second fwd_clk edge"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_h_rst_sync.stages"]
modes = ["func"]
reason = "outside pin, asynchronous; its reset_sync asserts at once and releases on the second hclk edge"

[[crossing]]
scheme = "other"
from = ["hrst_n"]
to = ["u_ahb_regs.enable", "u_ahb_regs.width", "u_ahb_regs.height", "u_ahb_regs.focal", "u_ahb_regs.awqos", "u_ahb_regs.arqos", "u_ahb_regs.base0", "u_ahb_regs.base1", "u_ahb_regs.base2", "u_ahb_regs.cfg_update", "u_ahb_regs.status", "u_ahb_regs.irq_mask", "u_ahb_regs.irq", "u_ahb_regs.gyro_staged", "u_ahb_regs.ois_staged", "u_ahb_regs.gyro_wen", "u_ahb_regs.ois_wen", "u_ahb_regs.gyro_count", "u_ahb_regs.ois_count", "u_ahb_regs.gyro_wptr", "u_ahb_regs.ois_wptr", "u_ahb_regs.link_errors", "u_event_sync.h_events", "u_event_sync.frame_seen", "u_event_sync.h_frames_done", "u_cfg_handshake.send_toggle", "u_cfg_handshake.dirty"]
modes = ["func"]
reason = "assertion passes through the synchronizer's asynchronous set, and each of these registers takes h_rst as its synchronous reset, so a late or metastable edge only delays its reset by a cycle; release is synchronous"

[[crossing]]
scheme = "other"
from = ["hrst_n"]
to = ["u_ahb_regs.rst_last", "u_ahb_regs.error_first", "u_cfg_handshake.h_rst_last"]
modes = ["func"]
reason = "h_rst sampled by a single flop for each use: error_first for the address phase, whose wait state, write and second ERROR cycle follow from it, rst_last for the first cycle after release, and h_rst_last for the configuration send, whose snapshot and toggle follow from it"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_ring_rst_sync.meta", "u_event_sync.u_h_rst_sync.meta"]
modes = ["func"]
reason = "h_rst follows the pin at once on assertion and enters clk_core only at the first stage of the ring reset and status handshake synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_h_rst_sync.stages[1]"]
reason = "hclk's synchronized reset, seen by clk_core through its own sync_bits as the ring reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray", "u_link_fifo.read_gray"]
reason = "Gray-coded link FIFO pointers through sync_bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.gyro_wptr", "u_ahb_regs.ois_wptr"]
reason = "Gray-coded ring commit counts through sync_bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_handshake.send_toggle", "u_cfg_handshake.take_toggle", "u_event_sync.send_toggle", "u_event_sync.take_toggle", "u_link_fifo.overflow_toggle"]
reason = "toggle handshakes through sync_bits, one bit each"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.reset_held", "u_link_fifo.restart_flag", "u_link_fifo.accept_echo"]
reason = "link FIFO reset handshakes, one level each way through sync_bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_handshake.reload_done", "u_event_sync.active", "u_stream_ctrl.link_accept"]
reason = "slow one-bit levels through sync_bits"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.entries"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_handshake.held"]
to = ["u_cfg_handshake.cfg", "u_cfg_handshake.held_off"]
reason = "configuration snapshot held until acknowledged, taken on the synchronized send toggle"

[[crossing]]
scheme = "qualified"
from = ["u_event_sync.held"]
to = ["u_event_sync.frame_seen", "u_event_sync.h_events"]
reason = "status events held until acknowledged, taken on the synchronized send toggle"

# UNREAD PORTS
# The AXI4 bits that the specification makes constant (axi_awlen[7:4],
# axi_arlen[7:4], axi_awid[3:1]) leave from registers that synthesis keeps,
# so the netlist holds no constant output to list.
[[allow]]
what = "unread_input"
names = ["axi_bid[1]", "axi_bid[2]", "axi_bid[3]"]
reason = "B responses carry only the write IDs 0 and 1"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every transfer moves a whole word register: size, burst and protection are ignored, addresses are word aligned, and SEQ and NONSEQ are alike"

# GOALS OF RELEASE 1.1
# Clock gating of the SRAMs and register banks, in the outline of release
# 1.0. Power is at the typical corner on the workload. The logic figure
# leaves out the macros, whose power rests on the kit's abstract SRAM models.
# The logic power goal of release 1.1 (16.27 mW) gave way to release 2.3's
# 13.0 mW, which each outline's limits file holds.
[[goal]]
figure = "power_mw"
max = 42.0

[[goal]]
figure = "synth_cells"
max = 54000
