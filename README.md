# Otley-VSR

Otley-VSR is the visibility-stream recorder and replay unit of one shader
cluster of a tile-based deferred GPU. It records the depth and primitive
visibility of a 16x16-pixel tile at 4x MSAA from the rasterizer stream, one
coverage block per cycle, while the previous tile is resolved into a
visible-primitive list and a per-sample index buffer over a 128-bit AXI4
manager. Later it replays that record to the shader core as attribute records
and per-pixel sample indices. It is one flat block, `otley_vsr`, in ASAP7 at
1.1 GHz (`gpu_clk`) with an 800 MHz AXI4 clock (`fabric_clk`) and 14 SRAM
macros. The specification is [doc/specification.rst](doc/specification.rst)
and the port-level behaviour [doc/interface.rst](doc/interface.rst).

![routed block, PRIMS = 512, bumps named by rail](doc/figures/final.jpg)

The picture is the routed block of release 1.4 (commit 0df99e1, the layout of run r26):
the north band of depth and tag macros, the ID macros in the south-west, the standard
cells, and each bump of the chip's 50 um array named by its rail over its 25 um pad on the
M9 straps. Signal wires are not drawn. It is drawn by
`make picture PICTURE_STAGE=final PICTURE_DB=build/flow/final.odb`.

## Status

The design is **signed off** at release 1.4, commit 0df99e1: a new layout of the RTL of
release 1.3 (rtl/ as at 8c58210) in release 1.3's floorplan, which spends less
standard-cell power, with the SRAM check margin in the committed constraints. Its
sign-off run is r27, `make signoff` of a clean checkout of 0df99e1 followed by a
`--release` run with an empty pending list; run r26 read the same layout on the working
build. The releases and their runs are listed in [runs/releases.rst](runs/releases.rst);
each release builds from its own commit (release 1.3's ECO stage from bb16975).

    SIGNOFF PASS otley_vsr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS otley_vsr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first line is `make signoff`'s run, which writes the figures to `runs/signoff.csv`,
the second the `--release` run. The clean build reproduced run r26's netlist and DEF
exactly. `make signoff` exits non-zero because two own checks fail (the area target and
the global-route hold view, listed below); the hand-off set was written and read back
within its bounds.

The branch has moved on since the release: its flow now keeps the scan-enable leaves at
32 pins and removes clock buffers without a load, which trial run r28 signed off
(SIGNOFF PASS, 30 passed) at 11,624.0 um² of standard-cell area and +10.0 ps of setup.
That layout is not released, so `make signoff` on this branch builds run r28's layout;
release 1.4 builds from 0df99e1.

Every figure in the next table is from run r26 (the working build of 0df99e1's flow)
unless another run is named. Run r27 rebuilt the same layout from a clean checkout, and
its sign-off and own checks gave the same figures.

| target | specification | measured | run |
|---|---|---|---|
| throughput `stream_rate` | at least 1.0 | 1.0 (RTL bench and the final netlist's gatesim) | sign-off, r26 |
| acceptance to masked write | at most 7 cycles | 6 cycles: 2 in ingress, 4 in the record pipeline | bench |
| gpu_clk setup at SS, 5% OCV | slack at least 0 at 909 ps | +1.7 ps (`rast_data[125]` to `u_ingress.ready_q`) | sign-off `slack`, r26 |
| fabric_clk setup at SS | slack at least 0 at 1,250 ps | met (+18.6 ps in the flow's final stage) | sign-off `slack`, r26 |
| hold at SS and FF, both modes, SRAM margin in the constraints | slack at least 0 | +0.45 ps at FF, +17.9 ps at SS | sign-off `slack`, r26 |
| SRAM input checks | 10% of each view's constraint (5 ps) | in the committed constraints of both modes; every check met at SS, TT and FF | sign-off `slack`, r26 |
| shift mode (10 ns) | setup and hold met | setup +6.13 ns, hold as above | sign-off `slack`, r26 |
| port-register clock skew | 5% of the period (45.5 ps at gpu_clk, 62.5 ps at fabric_clk) | 26.5 ps and 18.2 ps at SS (24.3 and 15.3 ps at FF) | sign-off `clocks`, `make layout-targets`, r26 |
| clock slew | at most 60 ps at TT | 47.7 ps | sign-off `clocks`, r26 |
| signal slew | at most 0.32 ns | 0.273 ns at FF, 0.261 ns at SS | sign-off `electrical`, r26 |
| routing, DRC, LVS | no marker beyond a stock block's | 0 router markers; drc, lvs and routing pass | sign-off, r26 |
| outline and floorplan | 3:2, die at most 30,332 um²; release 1.3's ports, pins, pin order and outline | core 210.60 x 140.40 um, die 212.76 x 142.56 um (30,331 um²); `frozen` passes against release 1.3's floorplan | sign-off `goals` and `frozen`, r26 |
| equivalence to the RTL | proved | final netlist proved equal to the RTL (`rtl`) and to the synthesized netlist (`equiv`) | sign-off, r26 |
| SLVT share | at most 25% of cells | 2.61% (1,994 of 76,519 standard cells) | `make layout-targets`, r26 |
| idle standard-cell power | at most 15% of full load | 5.6% (1.40 of 25.14 mW at TT) | sign-off `power` on each run, r26 |
| replay-only standard-cell power | at most 45% of full load | 33.7% (8.48 mW) | sign-off `power` on each run, r26 |
| SRAM enables in idle | none toggles | none of 28 enable pins of the 14 macros toggles | `scripts/idle_sram_enables.py`, r26 |
| static IR drop | 3% at 1.25 times full load (2.4% at full load) | 1.73% VDD at sign-off's 58.95 mW; 2.16% VDD and 1.75% VSS at 1.25 times (maps in the power and IR report) | sign-off `ir`, `scripts/ir_map.py`, r26 |
| size | about 50,000 placed instances; sign-off's bound 150,000 | 67,524 logic cells, buffers and ties aside (76,519 placed standard cells without fillers) | sign-off `size`, r26 |
| scan chains | 8 chains, none across a domain | 6 gpu_clk chains of 2,167 to 2,182 flops, 2 fabric_clk chains of 1,374 and 1,380; all shift clean through the final netlist (4,427 cycles) | `scripts/scan_shift.py`, r26 |
| four-state after reset | no control output unknown | all 13 known on the final netlist | `scripts/four_state.py`, r26 |
| coverage | 90% of lines and branches | 99.4% lines, 98.5% branches | sign-off `coverage`, r26 |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20 | sign-off `mutants`, r26 |
| hand-off models and constraints | no port check more than 2 ps more optimistic than the netlist, constraints within 1 ps | every model within 0.1 ps of the netlist, every hand-off SDC within 0.1 ps of the committed constraints (1,218 port checks for each mode and corner) | `make handoff-check`, r26 |

### Release 1.4 against release 1.3

Release 1.4's targets are set against release 1.3 (run r20) and judged by
`make own-checks` (`scripts/power_classes.py`) and by the `power_mw` goal in
`signoff/otley_vsr.toml`:

| target | bound | release 1.3 (r20) | release 1.4 (r26, r27) | trial r28, not released |
|---|---|---|---|---|
| standard-cell full-load power at TT | at most 26.34 mW (5% below 27.73) | 27.73 mW | 25.14 mW (9.3% below), pass | 24.94 mW, pass |
| sign-off `power_mw` (with the macros) | at most 60.16 mW | 61.55 mW | 58.95 mW, pass (`goals`) | 58.75 mW, pass |
| standard-cell area | at most 11,623 um² (3% below 11,983.6, rounded down) | 11,983.6 um² | 11,775.3 um² (1.74% below), **miss** | 11,624.0 um² (3.000% below), **miss** by 1.0 um² against the rounded bound |
| hold buffers | at most 2,343 | 4,689 | 1,339, pass | 1,250, pass |
| setup at SS, hold at FF (sign-off) | at least 0 | +21.2 ps, +0.001 ps | +1.7 ps, +0.45 ps, pass | +10.0 ps, +1.5 ps, pass |
| every check that release 1.3 passes | pass | pass | pass (SIGNOFF PASS with `--release`, own checks as above) | SIGNOFF PASS, same own checks |
| the flow's hold view at FF against sign-off | within 2 ps | 12.9 ps off at the final stage (r18) | final stage within 0.3 ps on 46 of 46 endpoints; global route 2.6 to 16.9 ps optimistic on 40 of them (6 within 2 ps), **miss** | final 46 of 46, global route 6 of 46, **miss** |

By class (standard cells; the whole table by class is in the power and IR report):

| class | release 1.3 um² | release 1.4 um² | release 1.3 mW | release 1.4 mW |
|---|---|---|---|---|
| clock tree buffers and gates | 593.4 | 422.2 | 8.468 | 6.997 |
| registers | 5,761.8 | 5,761.8 | 9.923 | 9.457 |
| logic | 4,859.7 | 4,861.0 | 4.809 | 4.590 |
| hold buffers | 341.9 | 136.5 | 0.666 | 0.150 |
| other flow buffers and cells | 425.6 | 592.7 | 3.863 | 3.949 |
| standard cells | 11,983.6 | 11,775.3 | 27.731 | 25.141 |

What changed, each with its run record: the power and area of release 1.3 by class and
the levers it supports (r21); the SRAM check margin in both modes' committed
constraints, so the flow repairs against it; the constraints read after the parasitics
in every repair session and no blanket input hold margin (r22); a clock tree of smaller
branch buffers and 20-sink leaves with late gates moved up their chains, and the gates
of late port registers fed below the root gate (r24, r26); `HB4xp67_ASAP7_75t_R` for
hold repair and RVT flops before it (r23); a threshold-recovery stage and a hold ECO
stage on the routed database (r24, r26); and the cause of DRT-1231 fixed by joining wire
pieces split on pins, so that detailed routing ends in one session (r23).

Closed in release 1.2 (commit 0bdf601, run r19): timing models and hand-off constraints
within 0.1 ps of the routed netlist and the committed constraints; review row G5 proved
on the RTL; `make ir` and `make layout-targets` judging what they print. Closed in
release 1.3 (run r20): the SRAM check margin, made as an ECO. Closed in release 1.4: the
margin in the constraints, the input-hold view at the final stage, DRT-1231, and the
standard-cell power, hold-buffer and power-goal targets.

Left open:
- the standard-cell area target: 11,775.3 um² against 11,623. Three layouts missed it:
  r22 (11,703.1 um², the tree and hold levers), r24 (11,733.4 um², with the flop swap and
  the recovery stage) and r26 (11,775.3 um², with the fixes for r24's sign-off misses).
  What limits it: the global-route slew repair hangs `BUFx16f` buffers on the scan-enable
  tree's 64-pin leaves (378 of them, about 120 um²), and 30 clock-tree buffers that reach
  no clock pin (19 with no load, left by the gate moves of the tree and repair stages,
  and 11 that drive only those) stay in the layout, drawing 0.12 mW. Trial r28 built the
  flow with both mended: 11,624.0 um², which is 3.000% below release 1.3 (the target's
  exact bound is 11,624.09 um²) but 1.0 um² over the own check's bound of 11,623, which
  rounds the target down. It is not part of release 1.4 and has had no clean-checkout run.
- the flow's hold view at global route reads 2.6 to 16.9 ps more optimistic than
  sign-off at FF on 40 of its 46 worst endpoints (clock-tree arrivals on global-route
  parasitics); the final stage agrees within 0.3 ps, and the 9 ps margin at global route
  and the hold ECO stage cover the difference (`make hold-view` fails on it). Run r29
  splits the difference: the data path reads 2 to 17 ps slower on global-route
  parasitics while the two clock paths nearly cancel.
- setup at SS is +1.7 ps at sign-off, on an input path whose budget counts from the
  reference register's clock arrival; the recovery stage keeps 10 ps only where routing
  left it, and put back two whole batches of swaps for that endpoint without finding the
  cell that reached it (r26).
- the SRAM views are typical-only, so every SRAM figure is an estimate.
- the hand-off models are fitted at the constraints' driving cell and 5 fF load; at other
  drivers and loads their arcs follow the tool's tables, which the read-back does not
  cover (integration notes, Hand-off views).
- review row G5 rests on one rule of the specification at the proof's cut (the R FIFO
  offers the gpu side only beats of reads pushed since the link last started), which was
  not proved on the RTL: pdr gave no answer in 30 minutes.
- the instance count, well above the plan's 50,000 at the smallest allowed `PRIMS`
  (the plan's flop estimate was low; nothing was cut or padded, see r01).
- five mutants survive in sign-off's drawing (29 of 30 caught, 16 of 20 in control
  logic, above the bars). None changes a port: two are caught by the root-gate bench in
  `make check-cases`, which sign-off does not run, and three are proved at the ports of
  their unit, two of them under input rules taken from the specification (r16).

The design is one flat level, so flat timing across a hierarchy does not arise. The
runs and their records are in [runs/](runs/index.rst); the power and IR report is
[doc/power_ir.rst](doc/power_ir.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off judge), with
Verilator, Yosys (with `read_slang`), OpenROAD and the OpenROAD flow scripts
with the ASAP7 platform (`$FLOW_HOME`), KLayout, rumur for the models, Python 3
and `xvfb-run` for the picture. `.ci/run` installs the Debian packages it uses.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: generated cases up to date, lock, design, bench, coverage and mutants under `signoff`, the flow through placement with its constraint, macro, supply and floorplan checks, and `signoff run --early` on the placed database |
| `make bench` | lock, design and bench only |
| `make macro-views` | the SRAM timing views that sign-off reads, without their power groups, in `build/views/macros` |
| `make place` | synthesis, floorplan, scan swap, taps, grid and placement into `build/flow/` |
| `make final` | the stages after placement too: clock tree, scan stitch, repair, global route with repair, detailed route and fillers, threshold recovery and the hold ECO on the routed database, then the final database, netlist, SPEF and GDS |
| `make signoff` | the layout to GDS, its whole sign-off run (recorded in `runs/signoff.csv`), then the own checks and the hand-off set (about three hours at 8 threads, outside CI); it exits non-zero while an own check fails |
| `make handoff` | GDS, LEF, Liberty models of both modes at three corners (a `-max` and a `-min` file each), netlist, SPEF, stand-alone SDCs of each mode and corner, scan chain description and sign-off's power and IR reports, gathered in `build/handoff` |
| `make handoff-check` | reads the hand-off set back and fails beyond 2 ps of model optimism or 1 ps of constraint difference at any port, mode and corner; also the abstract against the layout, the GDS, netlist, scan description and reports |
| `make own-checks` | the project's own checks beside sign-off: scan shift through every chain, four-state simulation after reset, idle and replay power ratios, standard-cell power, area and hold buffers by class against release 1.4's targets, idle SRAM enables, SLVT share and port-register skew, IR maps, and the flow's hold view at global route and at the final stage against sign-off's |
| `make ir` | static IR drop of the routed layout with the workload's activity (after `make power-runs` and `make macro-views`), failing above 2.4% at full load |
| `make root-gate-proof` | the proofs of review row G5 (outside CI, about 20 minutes) |
| `make model` | the two Murphi models (outside CI) |
| `make picture PICTURE_STAGE=final PICTURE_DB=build/flow/final.odb` | the picture above |

`build/` holds every result and may be a link to a cache folder; each stage
reruns only when the content of its inputs changes.
