# the bench run whose activity gives power; the own power script sets it with -D
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"

# The SRAM views without power groups (make macro-views): the specification's
# full-load figure under [power.macro_mw] is then each macro's whole power, as
# the power grid's analysis takes it, where sign-off would add it to the fake
# views' own clock-pin energy (1.345 pJ an edge). Timing is the kit's view.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib = { slow = "build/views/macros/fakeregfile_128x64.lib", typical = "build/views/macros/fakeregfile_128x64.lib", fast = "build/views/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib = { slow = "build/views/macros/fakeregfile_64x64.lib", typical = "build/views/macros/fakeregfile_64x64.lib", fast = "build/views/macros/fakeregfile_64x64.lib" }

# scan is stitched after the clock tree; the functional compare holds it off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by leaf clock net and location after the clock tree; scan_out is tied low in the RTL until then"

# beats are 16 bytes and bursts at most 4 beats, so these bits never change
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "16-byte beats and bursts of at most 4 beats; writes are 64-byte aligned records and reads 16-byte aligned, as the interface specifies"

# no packet kind defines rast_data[121:119]
[[allow]]
what = "unread_input"
names = ["rast_data[119]", "rast_data[120]", "rast_data[121]"]
reason = "no packet kind defines bits 121 to 119 of rast_data, and the interface specification (Rasterizer packets) has unlisted bits ignored"

# clock-domain crossings (specification, Clocks and resets; interface, Resets)
[[crossing]]
scheme = "reset"
from = ["gpu_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each asynchronous reset enters its domains only through a two-flop reset synchronizer (vsr_reset_sync), asserted at once and released on the clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.link_req", "u_reset_ctrl.link_ack"]
reason = "the reset handshake between the domains: request and acknowledge are levels of a four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_w_fifo.wr_gray", "u_w_fifo.rd_gray", "u_r_fifo.wr_gray", "u_r_fifo.rd_gray", "u_b_fifo.wr_gray", "u_b_fifo.rd_gray", "u_aw_fifo.wr_gray", "u_aw_fifo.rd_gray", "u_ar_fifo.wr_gray", "u_ar_fifo.rd_gray"]
gated_by = ["u_reset_ctrl.link_run", "u_reset_ctrl.fabric_link_run"]
reason = "Gray-coded pointers of the asynchronous FIFOs, each through a two-flop synchronizer; synthesis keeps every pointer flop apart from its binary twin. The synchronizers clear with both FIFO halves while the reset handshake holds link_run (gpu side) or fabric_link_run (fabric side) low (design review R4)"

[[crossing]]
scheme = "qualified"
from = ["u_w_fifo.g_entry[*].word", "u_r_fifo.g_entry[*].word", "u_b_fifo.g_entry[*].word", "u_aw_fifo.g_entry[*].word", "u_ar_fifo.g_entry[*].word"]
reason = "FIFO words are written in one domain and read in the other only at entries that the synchronized Gray write pointer shows as written"
