# Otley-VSR

Otley-VSR is the visibility-stream recorder and replay unit of one shader
cluster of a tile-based deferred GPU. It records the depth and primitive
visibility of a 16x16-pixel tile at 4x MSAA from the rasterizer stream, one
coverage block per cycle, while the previous tile is resolved into a
visible-primitive list and a per-sample index buffer over a 128-bit AXI4
manager. Later it replays that record to the shader core as attribute records
and per-pixel sample indices. It is built in ASAP7 at 1.1 GHz (`gpu_clk`) with an
800 MHz AXI4 clock (`fabric_clk`) and 14 SRAM macros, as two flat levels from one RTL:
the base `otley_vsr` at 512 primitives a tile pass, and the derivative `otley_vsr_2k` at
2,048 for GPUs whose binner passes longer lists. The specification is
[doc/specification.rst](doc/specification.rst) and the port-level behaviour
[doc/interface.rst](doc/interface.rst).

![routed block, PRIMS = 512, bumps named by rail](doc/figures/final.jpg)

The picture is the routed block of release 1.4 (commit 0df99e1, the layout of run r26):
the north band of depth and tag macros, the ID macros in the south-west, the standard
cells, and each bump of the chip's 50 um array named by its rail over its 25 um pad on the
M9 straps. Signal wires are not drawn. It is drawn by
`make picture PICTURE_STAGE=final PICTURE_DB=build/flow/final.odb`.

## Status

**Base `otley_vsr`: SIGNOFF PASS (r39, commit 2f1f5f5), not released.** The last release
is 1.4, commit 0df99e1, signed off by run r27 (`make signoff` of a clean checkout, then a
`--release` run with an empty pending list). The releases and their runs are listed in
[runs/releases.rst](runs/releases.rst); each release builds from its own commit.

Since then three reset faults have been mended in the RTL (review rows F1 to F3):

- After overlapping resets of unequal length the gpu side could leave reset on an offer
  of the link that the fabric side was taking back, and clear the link with both reset
  inputs high. RISE now takes an offer that it saw on entry only after `link_req` has
  been up for 15 cycles (49014f1, runs r36 and r37). Tests: the command-protocol model,
  144 episodes in `reset_both`, and `make reset-overlap`.
- A second fabric reset before an aborted tile's ABORTED descriptor was answered left
  the record holding the older tile's complete descriptor. The aborted tile now stays in
  resolve until that response and writes its descriptor again after a link clear
  (49014f1). Tests: 14 episodes in `reset_fabric`.
- A fabric reset that fell while the gpu side was still in its handshake, after a longer
  gpu reset, let the gpu domain leave reset on an offer that the fabric side then took
  back, with the same result as the first. From RISE the fabric side now goes to HOLD at
  once on its own reset request, and the gpu side in RISE takes no offer while it sees a
  fabric reset and counts an offer that stood then as stale (6c322da). Tests: the
  model's property that an acknowledgement the gpu side has taken falls only on a fabric
  reset that it had not seen (the rules before fail it after 1,781 states, the fabric rule
  alone after 1,320), 80 episodes in `reset_gpu` at both levels, and 4,000 more episodes
  at each of five clock pairs in `make reset-overlap`.

The first two mends were laid out in new runs (r37). The third is laid out at both
levels as an ECO (`make final ECO=reset_handshake`, `eco/`) on the recovered databases
of 182a600, the layouts of the first two with the recovery stage's port-skew step: 62
patch cells in front of the D pins of 25 registers of the reset controller, 110 nets
routed again, then the recovery stage's setup step and the hold ECO. Each level's start
is rebuilt from 182a600 in a worktree where it is missing. `make signoff-otley_vsr` from
a clean clone of 2f1f5f5 (run r39):

    SIGNOFF PASS otley_vsr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its own checks, run by that recipe at 2f1f5f5: scan shift (4,423 cycles), four-state,
the power shares, idle SRAM enables, SLVT share and port-register skew, and the IR maps
pass. The power-class table failed on the ECO's patch cells, which no class took; with
the class that dff735f adds it passes (24.405 mW, 11,594.2 um², 1,402 hold buffers,
inside release 1.4's targets). The hold view fails at both stages: every one of its 46
endpoints is an input or scan-in path, 2.2 ps more optimistic at the final stage than
sign-off, whose input budget now counts from another register nearest the mean (listed
below). The hand-off set was written by that recipe; its read-back was stopped
to free memory for the derivative's sign-off run and run again by hand at the same
commit (`make handoff-check ECO=reset_handshake`): every model and hand-off SDC within
0.1 ps at each of 1,218 port checks for each mode and corner, and the files, reports,
pin map and pad table pass.

**Derivative `otley_vsr_2k`: SIGNOFF PASS (r39, commit ad0d4ab), not released.** Its
function is complete at 2,048 primitives: bench, coverage and mutants at the bars, the
resolve-unit slot-hold bench, and review rows D1 to D5 (runs r30, r34). Run r38's layout
failed only the gpu_clk port-register skew at FF (46.0 ps against 45.45 ps): seven ingress
input registers sit behind a 70 um wire from their branch buffer, which delays the same
at every corner while the cells speed up at FF. The recovery stage now brings port
registers beyond 80% of that limit in by flavours of their clock buffers before its setup
step (`flow/port_skew.tcl`, 182a600; 9 clock buffers to SLVT), and the reset-handshake
ECO followed on that database: 62 patch cells and 110 nets routed with 0 markers, no
setup miss, then the hold ECO's 20 buffers and ties. Its sign-off run from the clean
clone of 2f1f5f5 passed every check but failed on a stale pending row ("nothing fails
under the pending row otley_vsr_2k:clocks: remove the row"); ad0d4ab removes that row and
the layout-targets row and changes nothing that the layout is built from. The same
layout's sign-off run from a clean clone of ad0d4ab (`make final` up to date, then the
recipe's `signoff run ... -j 7 --record`, 70 min with the machine to itself):

    SIGNOFF PASS otley_vsr_2k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks on this layout pass but the hold view at global route (2 of 46 within
2 ps; the final stage 46 of 46): scan shift (6,027 cycles), four-state, the power shares
(6.5% and 38.1%), idle SRAM enables, power classes, SLVT share and port-register skew
(40.6 ps at FF), and the IR maps. They were run by hand from the recipe's targets at
2f1f5f5 and ad0d4ab on the same build, the power runs without the recipe's rewrite of
the macro views, which the running sign-off read. Its hand-off set was not written for
this layout (r38's, of the layout before the ECO, read back clean).

Both levels are thus signed off, the base from 2f1f5f5 and the derivative from ad0d4ab,
which differ only in `scripts/power_classes.py` and `signoff/pending`; no release is
declared, since a release needs both levels signed off from one commit with an empty
pending list (`--release`).

### Base `otley_vsr`

Every figure in the next table is from run r39 (the reset-handshake ECO on the layout of
182a600, signed off from a clean clone of 2f1f5f5) unless another run is named. Release
1.4's own layout (run r26) is compared with the branch under [Release 1.4 against release
1.3](#release-14-against-release-13).

| target | specification | measured | run |
|---|---|---|---|
| throughput `stream_rate` | at least 1.0 | 1.0 (RTL bench and the final netlist's gatesim) | sign-off, r39 |
| acceptance to masked write | at most 7 cycles | 6 cycles: 2 in ingress, 4 in the record pipeline | bench |
| gpu_clk setup at SS, 5% OCV | slack at least 0 at 909 ps | +6.1 ps (`u_reset_ctrl.link_run` to `u_resolve.resolve_busy`) | sign-off `slack`, r39 |
| fabric_clk setup at SS | slack at least 0 at 1,250 ps | met (+26.4 ps in the flow's final stage) | sign-off `slack`, r39 |
| hold at SS and FF, both modes, SRAM margin in the constraints | slack at least 0 | +0.5 ps at FF (`rast_data[70]`), +22.9 ps at SS | sign-off `slack`, r39 |
| SRAM input checks | 10% of each view's constraint (5 ps) | in the committed constraints of both modes; every check met at SS, TT and FF | sign-off `slack`, r39 |
| shift mode (10 ns) | setup and hold met | setup +6.14 ns, hold as above | sign-off `slack`, r39 |
| port-register clock skew | 5% of the period (45.5 ps at gpu_clk, 62.5 ps at fabric_clk) | 24.5 ps and 20.1 ps at SS (21.6 and 19.7 ps at FF) | sign-off `clocks`, `make layout-targets`, r39 |
| clock slew | at most 60 ps at TT | 38.8 ps | sign-off `clocks`, r39 |
| signal slew | at most 0.32 ns | 0.308 ns at SS, 0.246 ns at FF | sign-off `electrical`, r39 |
| routing, DRC, LVS | no marker beyond a stock block's | 0 router markers; drc, lvs and routing pass | sign-off, r39 |
| outline and floorplan | 3:2, die at most 30,332 um²; release 1.3's ports, pins, pin order and outline | core 210.60 x 140.40 um, die 212.76 x 142.56 um (30,331 um²); `frozen` passes against release 1.3's floorplan | sign-off `goals` and `frozen`, r39 |
| equivalence to the RTL | proved | the ECO's final netlist proved equal to the RTL (`rtl`) and to the synthesized netlist of the present RTL (`equiv`) | sign-off, r39 |
| SLVT share | at most 25% of cells | 2.21% (1,680 of 76,170 standard cells) | `make layout-targets`, r39 |
| idle standard-cell power | at most 15% of full load | 5.5% (1.34 of 24.41 mW at TT) | sign-off `power` on each run, r39 |
| replay-only standard-cell power | at most 45% of full load | 34.1% (8.32 mW) | sign-off `power` on each run, r39 |
| SRAM enables in idle | none toggles | none of 28 enable pins of the 14 macros toggles | `scripts/idle_sram_enables.py`, r39 |
| static IR drop | 3% at 1.25 times full load (2.4% at full load) | 1.74% VDD and 1.40% VSS at sign-off's 58.21 mW; 2.17% VDD and 1.75% VSS at 1.25 times (maps in the power and IR report, from r37's layout, which reads the same) | sign-off `ir`, `scripts/ir_map.py`, r39 |
| size | about 50,000 placed instances; sign-off's bound 150,000 (1.5 times the limits' 100,000) | 67,285 logic cells, buffers and ties aside (76,170 placed standard cells without fillers) | sign-off `size`, r39 |
| scan chains | 8 chains, none across a domain | 6 gpu_clk chains of 2,169 to 2,180 flops, 2 fabric_clk chains of 1,375 and 1,379; all shift clean through the final netlist (4,423 cycles) | `scripts/scan_shift.py`, r39 |
| four-state after reset | no control output unknown | all 13 known on the final netlist | `scripts/four_state.py`, r39 |
| coverage | 90% of lines and branches | 99.6% lines, 98.7% branches | sign-off `coverage`, r39 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 16 of 20 | sign-off `mutants`, r39 |
| hand-off models and constraints | no port check more than 2 ps more optimistic than the netlist, constraints within 1 ps | every model within 0.1 ps of the netlist, every hand-off SDC within 0.1 ps of the committed constraints (1,218 port checks for each mode and corner) | `make handoff-check`, r39 |

### Release 1.4 against release 1.3

Release 1.4's targets are set against release 1.3 (run r20) and judged by
`make own-checks` (`scripts/power_classes.py`) and by the `power_mw` goal in
`signoff/otley_vsr.toml`:

| target | bound | release 1.3 (r20) | release 1.4 (r26, r27) | the branch with the reset mends (r39, ECO on 182a600), not released |
|---|---|---|---|---|
| standard-cell full-load power at TT | at most 26.34 mW (5% below 27.73) | 27.73 mW | 25.14 mW (9.3% below), pass | 24.41 mW, pass |
| sign-off `power_mw` (with the macros) | at most 60.16 mW | 61.55 mW | 58.95 mW, pass (`goals`) | 58.21 mW, pass |
| standard-cell area | at most 11,624.09 um² (3% below 11,983.6) | 11,983.6 um² | 11,775.3 um² (1.74% below), **miss** | 11,594.2 um² (3.25% below), pass |
| hold buffers | at most 2,343 | 4,689 | 1,339, pass | 1,402, pass |
| setup at SS, hold at FF (sign-off) | at least 0 | +21.2 ps, +0.001 ps | +1.7 ps, +0.45 ps, pass | +6.1 ps, +0.5 ps, pass |
| every check that release 1.3 passes | pass | pass | pass (SIGNOFF PASS with `--release`, own checks as above) | SIGNOFF PASS (r39); own checks as listed in the status |
| the flow's hold view at FF against sign-off | within 2 ps | 12.9 ps off at the final stage (r18) | final stage within 0.3 ps on 46 of 46 endpoints; global route 2.6 to 16.9 ps optimistic on 40 of them (6 within 2 ps), **miss** | final 0 of 46 (2.2 ps each), global route 0 of 46, **miss** |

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

Closed on the branch since release 1.4: the standard-cell area target, with the own
check's bound at the target as filed (11,624.09 um²). Trial r28's layout, which the
branch's flow rebuilt exactly (r35), met it at 11,624.0 um², and the layout with the
reset mends met it at 11,587.6 um² (r37), and its reset-handshake ECO meets it at
11,594.2 um² (r39). None is released yet.

Left open on the base:
- the flow's hold view at global route reads up to 17.0 ps more optimistic than sign-off
  at FF (2 of its 46 worst endpoints within 2 ps on r37, 0 of 46 and up to 17.9 ps on
  the ECO layout of r39, whose start is r37's global route); on r37 the final stage agreed
  within 1.3 ps on all 46, and the 9 ps margin at global route and the hold ECO stage
  cover the difference (`make hold-view` fails on it). On the ECO layout the final stage
  reads all 46, every one an input or scan-in path, 2.2 ps more optimistic than
  sign-off. Those paths' budget counts from the register nearest the mean clock arrival,
  which sign-off now finds at `u_resolve.held[0][0]` (at `u_record.rec_wr_depth[64]` on
  r37); which register the final stage picked on its own extraction was not read, so the
  cause is not settled. Sign-off's hold at FF is +0.5 ps. Run r33 compared the estimate with the extraction net by
  net: the estimate's capacitance on short nets (about twice their routed length) and on
  some long M5 nets slows the data-path cells, resistance plays almost no part, and the
  clock branches of the S5-to-S6 tag registers no longer cancel. Reading the constraints
  before global route, so that the router knows the clock nets, was noticed in r33 and
  not tried.
- release 1.4's own layout has +1.7 ps of setup on an input path whose budget counts
  from the reference register's clock arrival (r26); the branch's layout has +6.1 ps
  (r39), on a path from `link_run`, whose QN net the ECO routed again.
- the SRAM views are typical-only, so every SRAM figure is an estimate.
- the hand-off models are fitted at the constraints' driving cell and 5 fF load; at other
  drivers and loads their arcs follow the tool's tables, which the read-back does not
  cover (integration notes, Hand-off views).
- review row G5 rests on one rule of the specification at the proof's cut (the R FIFO
  offers the gpu side only beats of reads pushed since the link last started), which was
  not proved on the RTL: pdr gave no answer in 30 minutes.
- the instance count, well above the plan's 50,000 at the smallest allowed `PRIMS`
  (the plan's flop estimate was low; nothing was cut or padded, see r01).
- four control mutants survive in sign-off's drawing of the mended RTL (30 of 30
  caught, 16 of 20 in control logic, above the bars): `u_id_store.partial` twice,
  `u_record.busy` and `u_axi_manager.manager_busy`. None changes a port (r16 proved
  survivors of this kind at the ports of their unit).
- the reset controller's unit bench fails one episode with seed 24 at 1:1
  (`SEED=21 make reset-overlap`), on the controller before the mends too: a gpu reset
  in UP before its 7-cycle hold, then a fabric reset, leaves the gpu side in reset
  through ABORT, and its own handshake then drains and stops the fabric side once more
  with both inputs high. Neither domain leaves reset early (r36, specification, Reset
  handshake).

### Derivative `otley_vsr_2k`

Figures from run r39 (the reset-handshake ECO on the layout of 182a600, signed off from a
clean clone of ad0d4ab) unless another run is named.

![routed derivative, PRIMS = 2,048, units in colour, bumps named by rail](doc/figures/2k/final.jpg)

The routed derivative of run r38, before the port-skew swaps and the ECO of r39, which
move no cell but the hold ECO's and add 82 cells in place (not drawn again), its cells coloured by unit as in the GUI's highlight
colours (the bitmap green, replay with its rank copy yellow, resolve cyan, the record
pipeline magenta, ingress red, the plane setup blue, the crossing FIFOs dark green, the
AXI4 manager purple); at this size the GUI draws no other standard cell. Drawn by
`make picture LEVEL=otley_vsr_2k PICTURE_STAGE=final PICTURE_DB=build/flow_2k/final.odb PICTURE_UNITS=1`.

| target | specification | measured | run |
|---|---|---|---|
| throughput `stream_rate` | at least 1.0 | 1.0 (RTL bench and the final netlist's gatesim) | sign-off, r39 |
| slot hold at 2,048 | 167 + max(R, ⌈0.344·V⌉) cycles, R in groups of four IDs | no tile at the bound stalls in 7 cases; the tightest needs 157 | `make resolve-hold` |
| acceptance to masked write | at most 7 cycles | 6 cycles, as the base (same record pipeline) | bench |
| gpu_clk setup at SS, 5% OCV | slack at least 0 at 909 ps | +5.4 ps (`u_resolve.slice_select[13]` to `u_resolve.g_queue[0].entry_word[43]`) | sign-off `slack`, r39 |
| fabric_clk setup at SS | slack at least 0 at 1,250 ps | met (+48.6 ps in the flow's final stage) | sign-off `slack`, r39 |
| hold at SS and FF, both modes, SRAM margin in the constraints | slack at least 0 | +0.07 ps at FF (an ID macro's write data), +3.1 ps at SS | sign-off `slack`, r39 |
| shift mode (10 ns) | setup and hold met | setup +6.16 ns, hold as above | sign-off `slack`, r39 |
| port-register clock skew | 5% of the period (45.5 ps at gpu_clk, 62.5 ps at fabric_clk) | gpu_clk 34.2 ps at SS, 26.9 ps at TT, 40.6 ps at FF (0 of 249 over; 46.0 ps in r38); fabric_clk 34.3 and 19.0 ps | sign-off `clocks`, `make layout-targets`, r39 |
| clock slew | at most 60 ps at TT | 52.9 ps | sign-off `clocks`, r39 |
| signal slew | at most 0.32 ns | 0.302 ns at SS, 0.281 ns at FF | sign-off `electrical`, r39 |
| routing, DRC, LVS | no marker beyond a stock block's | 0 router markers; drc, lvs and routing pass | sign-off, r39 |
| outline | 3:2 at 52% of its netlist after the scan swap | core 272.16 x 181.44 um, die 274.32 x 183.60 um (50,365 um²); not yet frozen | sign-off `goals` figures, r38 |
| equivalence to the RTL | proved | the ECO's final netlist proved equal to the RTL (`rtl`) and to the synthesized netlist of the present RTL (`equiv`) | sign-off, r39 |
| SLVT share | at most 25% of cells | 5.27% (6,633 of 125,813 standard cells) | `make layout-targets`, r39 |
| idle standard-cell power | at most 15% of full load | 6.5% (1.71 of 26.43 mW at TT) | sign-off `power` on each run, r39 |
| replay-only standard-cell power | at most 45% of full load | 38.1% (10.07 mW) | sign-off `power` on each run, r39 |
| SRAM enables in idle | none toggles | none of 28 enable pins of the 14 macros toggles | `scripts/idle_sram_enables.py`, r39 |
| static IR drop | 3% at 1.25 times full load (2.4% at full load) | 1.73% VDD and 1.52% VSS at sign-off's 60.17 mW; 2.16% VDD and 1.90% VSS at 1.25 times | sign-off `ir`, `scripts/ir_map.py`, r39 |
| size | about 126,000 synthesized cells (plan, corrected); sign-off's limit 236,000 | 122,793 synthesized from the present RTL; 111,292 logic cells, buffers and ties aside (125,813 placed standard cells without fillers) | sign-off `size`, r39 |
| scan chains | 8, none across a domain | 6 gpu_clk chains of 2,966 to 2,982 flops, 2 fabric_clk of 1,373 and 1,381; all shift clean through the final netlist (6,027 cycles) | `scripts/scan_shift.py`, r39 |
| four-state after reset | no control output unknown | all 13 known on the final netlist | `scripts/four_state.py`, r39 |
| coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | sign-off `coverage`, r39 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 (one set aside by rule and redrawn), 16 of 20 | sign-off `mutants`, r39 |
| hand-off models and constraints | as the base | not written for r39's layout; on r38's, every model within 0.1 ps of the netlist, every hand-off SDC within 0.1 ps of the committed constraints (1,218 port checks for each mode and corner); the read-back first failed on the integration notes, which had no pin or pad table of the derivative; with them it passes | `make handoff-check`, r38 |

Left open on the derivative: its hand-off set on the ECO layout, and its own checks
through the recipe rather than by hand; then its RTL freeze and the `die_area_um2` goal, its floorplan check in CI,
and a clean-checkout release of both levels from one commit. The flow's hold view at
global route is up to 13.0 ps more optimistic than sign-off at FF (2 of 46 within 2 ps;
the final stage agreed on 46 of 46, r38). Hold at FF is +0.07 ps (r39), where the hold
ECO mends only endpoints under 0. Mutant 18 (an address bit inverted at the address pin
of a single-port ID macro, which permutes its rows) survived r38 and r39's first run,
whose step that tries survivors was ended by the kernel for memory (`yosys exited with
-9`) while another level's hand-off or read-back shared the machine; the run's own Yosys
processes and its sign-off process held about 43 GB together at their peak. The passing
run set it aside by rule, without proof, and drew another. Four control
mutants survive at both levels (`u_id_store.partial` twice, `u_record.busy`,
`u_axi_manager.manager_busy`); none changes a port, and all four are above the bars. The
power recovery put back eight of its nine batches whole on the port-skew layout (1,988
swaps kept, 3,409 in r38), since endpoints at 4 to 9 ps of setup lost slack with no
swapped cell beside them. Memory is a limit of running the levels side by side: the
derivative's detailed router held 15.9 GB when the kernel ended it beside a CI run (r34);
its hold ECO's router peaked at 23.5 GB (r38).

Each level is one flat block, so flat timing across a hierarchy does not arise. The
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
| `make ci` | the test command, both levels side by side: generated cases up to date and the reset controller's unit bench; for each level lock, design, bench, coverage and mutants under `signoff`; for the base the flow through placement with its constraint, macro, supply and floorplan checks and `signoff run --early` on the placed database; for the derivative the resolve-unit slot-hold bench, synthesis and `signoff run --early` on its netlist (19 min 33 s from a fresh clone of ba09279 with an empty HOME, beside a 7-thread flow run) |
| `make bench` | lock, design and bench only |
| `LEVEL=otley_vsr_2k` | with any target below, the derivative instead of the base (its flow in `build/flow_2k`) |
| `make macro-views` | the SRAM timing views that sign-off reads, without their power groups, in `build/views/macros` |
| `make place` | synthesis, floorplan, scan swap, taps, grid and placement into `build/flow/` |
| `make ir-place` | static IR drop of the placed trial with the macros at the specification's power and the standard cells at the base's full-load density, before the straps are fixed |
| `make final` | the stages after placement too: clock tree, scan stitch, repair, global route with repair, detailed route and fillers, threshold recovery and the hold ECO on the routed database, then the final database, netlist, SPEF and GDS |
| `make final ECO=reset_handshake` | the signed-off layout: the reset-handshake ECO on the recovered database of 182a600, rebuilt from that commit in a worktree under `build/eco_start` where it is missing, then the setup step, the hold ECO and the final stage, in `build/eco/` (base about an hour, derivative about two) |
| `make signoff` | both levels side by side (8 and 7 threads), each the synthesis of the present RTL and its ECO layout to GDS, its whole sign-off run (recorded in `runs/signoff.csv`), the own checks and the hand-off set, with each level's output in `build/signoff_LEVEL.log`; outside CI, and it exits non-zero while an own check fails |
| `make signoff-otley_vsr`, `make signoff-otley_vsr_2k` | the same for one level (r39, with every layout stage up to date: the base's sign-off run 28 min at 8 threads, own checks about 40 min, hand-off and read-back about 30 min; the derivative's sign-off run 77 min at 7 threads with the machine to itself, scan shift about 40 min; the ECO stages took about an hour on the base and two on the derivative) |
| `make handoff` | GDS, LEF, Liberty models of both modes at three corners (a `-max` and a `-min` file each), netlist, SPEF, stand-alone SDCs of each mode and corner, scan chain description and sign-off's power and IR reports, gathered in `build/handoff/LEVEL` |
| `make handoff-check` | reads the hand-off set back and fails beyond 2 ps of model optimism or 1 ps of constraint difference at any port, mode and corner; also the abstract against the layout, the GDS, netlist, scan description and reports |
| `make own-checks` | the project's own checks beside sign-off: scan shift through every chain, four-state simulation after reset, idle and replay power ratios, standard-cell power, area and hold buffers by class against release 1.4's targets, idle SRAM enables, SLVT share and port-register skew, IR maps, and the flow's hold view at global route and at the final stage against sign-off's |
| `make ir` | static IR drop of the routed layout with the workload's activity (after `make power-runs` and `make macro-views`), failing above 2.4% at full load |
| `make resolve-hold` | back-to-back tiles through resolve at 2,048 against the slot hold bound (in CI) |
| `make reset-overlap` | the reset controller alone under 2,000 random resets and 4,000 gpu resets with a fabric reset around their end, at each of five clock pairs (in CI, about 16 s; `SEED` picks the seeds, `RESET_CTRL` another copy of the controller) |
| `make base-equivalence` | the base's synthesized netlist against release 1.4's, rebuilt from 0df99e1 where it is absent; it held the derivative's changes to the base (r31), and it fails since the reset mends of 49014f1 change the base's netlist |
| `make root-gate-proof` | the proofs of review row G5 (outside CI, about 20 minutes) |
| `make model` | the two Murphi models (outside CI) |
| `make picture PICTURE_STAGE=final PICTURE_DB=build/flow/final.odb` | the picture above |

`build/` holds every result and may be a link to a cache folder; each stage
reruns only when the content of its inputs changes.
