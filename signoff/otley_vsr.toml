include = ["signoff/otley_vsr.limits.toml", "signoff/common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.4 is a new layout of the frozen RTL in the floorplan of release
# 1.3: the same ports, pin shapes and order, die and core, and macro places.
# The start is reduced from release 1.3's routed database by
# scripts/frozen_floorplan.py, since the database itself is not committed.
[frozen]
start = "signoff/release-1.3-floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the power and area recovery rebuilds placement, clock tree and routing in release 1.3's floorplan"

# Full-load power at TT on the workload, standard cells and macros. Release
# 1.3 read 61.55 mW (run r20), of which 33.81 mW are the macros and the nets
# they drive, fixed by the specification's macro power. The goal takes the
# standard cells' 27.73 mW down by 5% (1.39 mW).
[[goal]]
figure = "power_mw"
max = 60.16

# primitive IDs of each slot, two to a row at PRIMS = 512
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]
lib = { slow = "build/views/macros/fakeram_256x64.lib", typical = "build/views/macros/fakeram_256x64.lib", fast = "build/views/macros/fakeram_256x64.lib" }
