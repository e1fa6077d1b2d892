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
modes = ["func"]
reason = "assertion passes through the synchronizer's asynchronous set into its own domain, whose flops all take the reset synchronously, so a late or metastable edge only delays entry into reset by a cycle; release is synchronous"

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
from = ["u_link_fifo.reset_held", "u_link_fifo.restart_flag"]
reason = "link FIFO reset handshake, one level each way through sync_bits"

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
to = ["u_cfg_handshake.cfg"]
reason = "configuration snapshot held until acknowledged, loaded on the synchronized send toggle"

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
