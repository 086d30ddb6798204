include = "signoff/otley_vsr.limits.toml"
design = "design.json"
patience = 4

# the bench run whose activity gives power; the own power script sets it with -D
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# PRIMS = 512 uses the 256x64 ID macro; it is held at the ID macro's full-load
# power that the limits give for the 1,024-entry macro
[power.macro_mw]
fakeram_256x64 = 1.8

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
