include = ["signoff/otley_vsr_2k.limits.toml", "signoff/common.toml"]
design = "designs/otley_vsr_2k.json"
patience = 6

[files]
synth = "build/flow_2k/synth.v"
odb = "build/eco/flow_2k/final.odb"
gds = "build/eco/flow_2k/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# primitive IDs of each slot, eight to a row at PRIMS = 2,048
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]
lib = { slow = "build/views/macros/fakeram7_256x256.lib", typical = "build/views/macros/fakeram7_256x256.lib", fast = "build/views/macros/fakeram7_256x256.lib" }
