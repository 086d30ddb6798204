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

![routed block, PRIMS = 512, bumps named by rail](doc/figures/eco.jpg)

The picture is the routed block of release 1.3 (the ECO of run r20 on the layout of
ac304d1): the north band of depth and tag macros, the ID macros in the south-west, the
standard cells, and each bump of the chip's 50 um array named by its rail over its 25 um
pad on the M9 straps. Signal wires are not drawn. It is drawn by
`make picture PICTURE_STAGE=eco PICTURE_DB=build/eco/eco.odb`.

## Status

The design is **signed off** at release 1.3, commit bb16975 (run r20), and the table
below gives that release's figures. Release 1.3 is the layout of release 1.2 (ac304d1)
with one ECO: every SRAM input check carries a margin of 10% of its view's constraint,
and the 9 data inputs that missed it were mended by 8 threshold swaps and 3 buffers, with
6 nets routed again and nothing moved. Both of its sign-off configurations pass:

    SIGNOFF PASS otley_vsr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS otley_vsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first is the ECO's configuration (both modes with the margin, the `[frozen]` check
against the release database and the ECO's own goals, run r20), the second the
release's (run r19, on the layout of ac304d1). No run of release 1.3 started from a clean
checkout. The releases and the runs that sign them off are listed in
[runs/releases.rst](runs/releases.rst). Release 1.3 and its ECO build from their own
commit.

Release 1.4, a new layout of the same RTL in the same floorplan that spends less
standard-cell power and area, is in progress on this branch and is **not signed off**
(see [Release 1.4](#release-14) below). Every figure in the next table is from run r20
unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| throughput `stream_rate` | at least 1.0 | 1.0 (RTL bench and the final netlist's gatesim) | sign-off, r20 |
| acceptance to masked write | at most 7 cycles | 6 cycles: 2 in ingress, 4 in the record pipeline | bench |
| gpu_clk setup at SS, 5% OCV | slack at least 0 at 909 ps | +21.2 ps | sign-off `slack`, r20 |
| fabric_clk setup at SS | slack at least 0 at 1,250 ps | met | sign-off `slack`, r20 |
| hold at SS and FF, both modes | slack at least 0 | +0.001 ps at FF into a depth macro's data input with the SRAM margin (5.0 ps against the view's own check), +14.6 ps at SS | sign-off `slack`, r20 |
| SRAM input checks | 10% of each view's constraint (5 ps) | every check met with the margin at SS, TT and FF in both modes | sign-off `slack` with the ECO's constraints, r20 |
| shift mode (10 ns) | setup and hold met | setup +6.15 ns, hold as above | sign-off `slack`, r20 |
| port-register clock skew | 5% of the period (45.5 ps at gpu_clk, 62.5 ps at fabric_clk) | 18.8 ps and 31.3 ps at SS (19.4 and 36.5 ps at FF) | sign-off `clocks`, `make layout-targets`, r20 |
| clock slew | at most 60 ps at TT | 28.8 ps | sign-off `clocks`, r20 |
| signal slew | at most 0.32 ns | 0.316 ns at FF, 0.303 ns at SS | sign-off `electrical`, r20 |
| routing, DRC, LVS | no marker beyond a stock block's | 0 router markers; drc, lvs and routing pass | sign-off, r20 |
| outline | 3:2, die at most 30,332 um² | core 210.60 x 140.40 um, die 212.76 x 142.56 um (30,331 um²) | sign-off `goals`, r20 |
| equivalence to the RTL | proved | ECO netlist proved equal to the RTL (`rtl`) and to the synthesized netlist (`equiv`) | sign-off, r20 |
| ECO size | derived from the 9 missing checks: at most 9 cells added, 18 resized, 21 nets routed again, none moved | 3 added, 8 resized, 6 nets routed again, 0 moved or removed | sign-off `frozen` and `goals`, r20 |
| SLVT share | at most 25% of cells | 9.45% (7,529 of 79,631 standard cells) | `make layout-targets`, r20 |
| idle standard-cell power | at most 15% of full load | 6.4% (1.77 of 27.73 mW at TT) | sign-off `power` on each run, r20 |
| replay-only standard-cell power | at most 45% of full load | 34.3% (9.51 mW) | sign-off `power` on each run, r20 |
| SRAM enables in idle | none toggles | none of 28 enable pins of the 14 macros toggles | `scripts/idle_sram_enables.py`, r20 |
| static IR drop | 3% at 1.25 times full load (2.4% at full load) | 1.75% VDD at sign-off's 61.55 mW; 2.18% VDD and 1.76% VSS at 1.25 times (maps in the power and IR report) | sign-off `ir`, `scripts/ir_map.py`, r20 |
| size | about 50,000 placed instances; sign-off's bound 150,000 | 67,524 logic cells, buffers and ties aside (79,631 placed standard cells without fillers) | sign-off `size`, r20 |
| scan chains | 8 chains, none across a domain | 6 gpu_clk chains of 2,171 to 2,179 flops, 2 fabric_clk chains of 1,377; all shift clean through the ECO netlist (4,421 cycles) | `scripts/scan_shift.py`, r20 |
| four-state after reset | no control output unknown | all 13 known on the ECO netlist | `scripts/four_state.py`, r20 |
| coverage | 90% of lines and branches | 99.4% lines, 98.5% branches | sign-off `coverage`, r20 |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20 | sign-off `mutants`, r20 |
| hand-off models and constraints | no port check more than 2 ps more optimistic than the netlist, constraints within 1 ps | every model within 0.1 ps of the netlist, every hand-off SDC within 0.1 ps of the committed constraints (1,218 port checks for each mode and corner) | `make handoff-check`, r20 |

Closed in release 1.2 (commit 0bdf601, run r19): timing models that read each port check
within 0.1 ps of the routed netlist and hand-off constraints within 0.1 ps of the
committed ones, where release 1.1's read up to 386 ps and 93.6 ps apart; only sign-off's
reports and tables handed off; review row G5 proved on the RTL; `make ir` and
`make layout-targets` judging what they print; the flow's input-hold view explained
(run r18). Closed in release 1.3 (run r20): the SRAM check margin, made as an ECO on the
routed database that routes only the changed nets.

Left open:
- the hold slack with the SRAM margin is +0.001 ps at FF, on an input that the ECO did not
  touch, and the SRAM views are typical-only, so every SRAM figure is an estimate.
- the hand-off models are fitted at the constraints' driving cell and 5 fF load; at other
  drivers and loads their arcs follow the tool's tables, which the read-back does not
  cover (integration notes, Hand-off views).
- review row G5 rests on one rule of the specification at the proof's cut (the R FIFO
  offers the gpu side only beats of reads pushed since the link last started), which was
  not proved on the RTL: pdr gave no answer in 30 minutes.
- the flow reads its constraints before the parasitics, so its input-hold view differs
  from sign-off's (run r18); release 1.3 keeps the 25 ps input hold margin.
- every fresh detailed-route session on this layout stops once at the D pin of
  `u_w_fifo.g_entry[6].word[104]` (DRT-1231), and the ECO stage routes that net again in
  a second session.
- the instance count, well above the plan's 50,000 at the smallest allowed `PRIMS`
  (the plan's flop estimate was low; nothing was cut or padded, see r01).
- five mutants survive in sign-off's drawing (29 of 30 caught, 16 of 20 in control
  logic, above the bars). None changes a port: two are caught by the root-gate bench in
  `make check-cases`, which sign-off does not run, and three are proved at the ports of
  their unit, two of them under input rules taken from the specification (r16).

The design is one flat level, so flat timing across a hierarchy does not arise. The
runs and their records are in [runs/](runs/index.rst); the power and IR report is
[doc/power_ir.rst](doc/power_ir.rst).

## Release 1.4

Release 1.4 lays the frozen RTL out again in release 1.3's floorplan (same outline, macro
places, pins and pin order, held by sign-off's `frozen` check against
`signoff/release-1.3-floorplan.def`) to spend less standard-cell power and area. Its
targets, set against release 1.3's run r20 and judged by `make own-checks`
(`scripts/power_classes.py`) and by the goal in `signoff/otley_vsr.toml`:

| target (against release 1.3, run r20) | bound | release 1.3 | release 1.4 candidate, run r24 |
|---|---|---|---|
| standard-cell full-load power at TT | at most 26.34 mW (5% below 27.73) | 27.73 mW | 24.46 mW, pass |
| sign-off `power_mw` (with the macros) | at most 60.16 mW | 61.55 mW | 58.27 mW, pass (`goals`) |
| standard-cell area | at most 11,623 um² (3% below 11,983.6) | 11,983.6 um² | 11,733.4 um² (2.1% below), **miss** |
| hold buffers | at most 2,343 | 4,689 | 1,344, pass |
| setup at SS, hold at SS and FF, both modes, SRAM margin in the constraints | at least 0 | met with the ECO's constraints | +10.1 ps setup, +2.6 ps hold at FF, pass |
| idle and replay-only power | 15% and 45% of full load | 6.4% and 34.3% | 6.1% and 34.5%, pass |
| SRAM enables in idle, SLVT share, IR at 1.25 times | none, 25%, 3% | pass | none, 2.65%, 2.13% VDD / 1.75% VSS, pass |
| port-register skew, clock slew | 45.5 ps at gpu_clk, 60 ps at TT | 18.8 ps, 28.8 ps | 40.6 ps pass; clock slew 61.4 ps on 6 pins, **miss** |
| signal slew | 0.32 ns | 0.316 ns | 0.349 ns on one 88-pin net, **miss** |
| equivalence to the netlist and the RTL | proved | proved | 231 registers differ, **miss** (the shader output gate fed beside the root gate) |
| routing, DRC, LVS, frozen floorplan | pass | pass | pass |
| scan shift, four-state, coverage, mutants | pass | pass | pass |
| the flow's hold view at FF against sign-off | within 2 ps | 12.9 ps off at the final stage (r18) | final within 0.3 ps; global route 3.4 to 11.6 ps optimistic, **miss** |
| hand-off read-back | within its bounds | pass | not run on this layout |

The levers, each with its run record: the power and area of release 1.3 by class (r21);
the SRAM check margin in both modes' committed constraints; the SDC read after the
parasitics in every repair session and no blanket input hold margin; a clock tree of
smaller branch buffers and 20-sink leaves, with late gates moved up their chains;
`HB4xp67_ASAP7_75t_R` for hold repair and RVT flops before it (r23); a threshold
recovery stage and a hold ECO stage on the routed database; and the cause of DRT-1231
fixed by joining wire pieces split on pins (r23). The scan order inside leaf clusters was
measured and left by location, since every failing hop joins two clusters (r23).

Run r24 (layout of b6dcf0e) is the candidate: sign-off gives SIGNOFF FAIL with 25 checks
passed and equiv, rtl, clocks and electrical failed, each listed in `signoff/pending`
with its cause. Commit 1558b0e puts the fix of each into the flow (the gate's chain from
the root gate's output, clock pins to 40 ps at SS, a 35% slew margin at global route).
Run r25 built that flow up to detailed routing, with no slew violation left, and then
stopped in the threshold-recovery stage, because the routed layout came with only
+1.0 ps of setup; no final layout or sign-off came of it. Not done yet: a layout that
keeps r24's setup with the fixes, the area target, a `make signoff` of a clean checkout of the release commit, the `--release`
run, the hand-off set of the new layout, and the removal of release 1.3's ECO stage from
this branch. The picture of the r24 layout is `doc/figures/final.jpg`
(`make picture PICTURE_STAGE=final PICTURE_DB=build/flow/final.odb`).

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
| `make eco` | release 1.3's SRAM-margin ECO, meant for the routed database of its own commit bb16975; release 1.4's constraints carry the margin and its `make signoff` leaves the ECO out |
| `make signoff` | the layout to GDS, its whole sign-off run (recorded in `runs/signoff.csv`), then the own checks and the hand-off set (hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty models of both modes at three corners (a `-max` and a `-min` file each), netlist, SPEF, stand-alone SDCs of each mode and corner, scan chain description and sign-off's power and IR reports, gathered in `build/handoff` |
| `make handoff-check` | reads the hand-off set back and fails beyond 2 ps of model optimism or 1 ps of constraint difference at any port, mode and corner; also the abstract against the layout, the GDS, netlist, scan description and reports |
| `make own-checks` | the project's own checks beside sign-off: scan shift through every chain, four-state simulation after reset, idle and replay power ratios, standard-cell power, area and hold buffers by class against release 1.4's targets, idle SRAM enables, SLVT share and port-register skew, IR maps, and the flow's hold view at global route and at the final stage against sign-off's |
| `make ir` | static IR drop of the routed layout with the workload's activity (after `make power-runs` and `make macro-views`), failing above 2.4% at full load |
| `make root-gate-proof` | the proofs of review row G5 (outside CI, about 20 minutes) |
| `make model` | the two Murphi models (outside CI) |
| `make picture PICTURE_STAGE=eco PICTURE_DB=build/eco/eco.odb` | the picture above |

`build/` holds every result and may be a link to a cache folder; each stage
reruns only when the content of its inputs changes.
