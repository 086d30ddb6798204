include = "signoff/otley_vsr.common.toml"

# The SRAM check margin, made as an ECO on the routed database of the release
# (eco/sram_margin.tcl). Both modes take the release constraints and the margin.
[files]
synth = "build/flow/synth.v"
odb = "build/eco/eco.odb"
gds = "build/eco/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/sram_margin.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "eco/sram_margin.sdc"]

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "the SRAM check margin adds hold buffers and sizes only; every start cell, the clock tree and the pins stay"

# The ECO's size. With the margin, 9 SRAM data inputs miss hold on the release
# layout (sign-off slack, func and shift at FF, the same 9 in each). Each is
# mended by threshold swaps of the buffers and inverters in front of it, at most
# two on these paths, and where those are not enough by one buffer. A buffer
# splits one net in two, and each route attempt that stops at a pin without an
# access point frees one more net (at most three attempts). Nothing moves.
[[goal]]
figure = "cells_resized"
max = 18

[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "nets_rerouted"
max = 21

[[goal]]
figure = "cells_moved"
max = 0

# the margin itself: with the ECO's constraints every SRAM check keeps 10% of
# its view's constraint, so sign-off's slack in both modes must not fall below 0
[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0
