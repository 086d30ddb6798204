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

The picture is the routed block of run r17 (layout of ac304d1): the north band of
depth and tag macros, the ID macros in the south-west, the standard cells, and each
bump of the chip's 50 um array named by its rail over its 25 um pad on the M9 straps;
signal wires are not drawn. It is drawn by `make picture PICTURE_STAGE=final`.

## Status

The design is **signed off**. The whole sign-off run of a clean checkout (`make signoff`,
run r17, layout of ac304d1 with RTL 8c58210, recorded in [runs/signoff.csv](runs/signoff.csv))
ends in

    SIGNOFF PASS otley_vsr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and `signoff run signoff/otley_vsr.toml --release` on the same layout gives
`SIGNOFF PASS otley_vsr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`. The lock check is not applicable only because that
checkout lies outside the project's folder, where the lock is not found; in the
project's own checkout it passes. Release 1.1 is the commit tagged `v1.1`. Release 1.0
(`v1.0`, run r14) was not signed off. Every figure below names its run; r17's are from the
layout of ac304d1.

| target | specification | measured | run |
|---|---|---|---|
| throughput `stream_rate` | at least 1.0 | 1.0 (RTL bench and the final netlist's gatesim) | sign-off, r17 |
| acceptance to masked write | at most 7 cycles | 6 cycles: 2 in ingress, 4 in the record pipeline | bench |
| gpu_clk setup at SS, 5% OCV | slack at least 0 at 909 ps | +21.2 ps | sign-off `slack`, r17 |
| fabric_clk setup at SS | slack at least 0 at 1,250 ps | met | sign-off `slack`, r17 |
| hold at SS and FF, both modes | slack at least 0 | +1.0 ps at FF (into a tag macro's data input), +14.6 ps at SS | sign-off `slack`, r17 |
| shift mode (10 ns) | setup and hold met | setup +6.15 ns; hold as above | sign-off `slack`, r17 |
| port-register clock skew | 5% of the period (45.5 ps at gpu_clk, 62.5 ps at fabric_clk) | 18.8 ps and 31.3 ps at SS (19.4 and 36.5 ps at FF) | sign-off `clocks`, r17 |
| clock slew | at most 60 ps at TT | 28.8 ps | sign-off `clocks`, r17 |
| signal slew | at most 0.32 ns | 0.303 ns at SS | sign-off `electrical`, r17 |
| routing, DRC, LVS | no marker beyond a stock block's | 0 router markers; drc, lvs and routing pass | sign-off, r17 |
| outline | 3:2, die at most 30,332 um² | core 210.60 x 140.40 um, die 212.76 x 142.56 um (30,331 um²) | sign-off `goals`, r17 |
| equivalence to the RTL | proved | final netlist proved equal to the RTL (`rtl`) and to the synthesized netlist (`equiv`) | sign-off, r17 |
| SLVT share | at most 25% of cells | 9.46% (7,529 of 79,628 standard cells) | `make layout-targets`, r17 |
| idle standard-cell power | at most 15% of full load | 6.4% (1.77 of 27.73 mW at TT) | sign-off `power` on each run, r17 |
| replay-only standard-cell power | at most 45% of full load | 34.3% (9.51 mW) | sign-off `power` on each run, r17 |
| SRAM enables in idle | none toggles | none of 28 enable pins of the 14 macros toggles | `scripts/idle_sram_enables.py`, r17 |
| static IR drop | 3% at 1.25 times full load (2.4% at full load) | 1.75% VDD and 1.41% VSS at sign-off's 61.55 mW; 2.18% and 1.76% at 1.25 times | sign-off `ir`, `scripts/ir_map.py`, r17 |
| size | about 50,000 placed instances; sign-off's bound 150,000 logic cells | 67,524 logic cells, buffers and ties aside (79,628 placed standard cells without fillers) | sign-off `size`, r17 |
| scan chains | 8 chains, none across a domain | 6 gpu_clk chains of 2,171 to 2,179 flops, 2 fabric_clk chains of about 1,377; all shift clean through the final netlist (4,421 cycles) | `scripts/scan_shift.py`, r17 |
| four-state after reset | no control output unknown | all 13 known on the final netlist | `scripts/four_state.py`, r17 |
| coverage | 90% of lines and branches | 99.4% lines, 98.5% branches | sign-off `coverage`, r17 |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20 | sign-off `mutants`, r17 |

Closed in r17: every check of sign-off, with nothing on the pending list; the own
checks above; the hand-off set and its read-back (`make handoff-check`). The figures of
r17 came from one clean checkout of the commits named in
[r17](runs/r17-signed-off.rst), which also gives the causes and fixes since r14.

Left open, outside sign-off:
- the ECO stage (`make eco`): routing only the changed nets never ended clean (three
  attempts, r13 and r14); its fourth attempt took every wire off and routed the block
  again along its global routes, which ended with 0 markers, but 35 pins then went over
  the slew or load limit, so no fix has gone through it. The signed-off layout needed no
  ECO, and the final stage does not read the ECO's database.
- the instance count, well above the plan's 50,000 at the smallest allowed `PRIMS`
  (the plan's flop estimate was low; nothing was cut or padded, see r01).
- five mutants survive in sign-off's drawing (29 of 30 caught, 16 of 20 in control
  logic, above the bars). None changes a port: two are caught by the root-gate bench in
  `make check-cases`, which sign-off does not run, and three are proved at the ports of
  their unit, two of them under input rules taken from the specification (r16).
- the hold slack at FF is +1.0 ps, on a path into an SRAM whose timing view is
  typical-only, so that figure is an estimate.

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
| `make final` | the stages after placement too: clock tree, scan stitch, repair, global route with repair, detailed route and fillers, then the final database, netlist, SPEF and GDS |
| `make ir` | static IR analysis of the placed design |
| `make eco` | a timing and slew ECO on the routed database (`ECO_FULL_ROUTE=1` routes the whole block again along its global routes); the final stage does not read it |
| `make signoff` | every stage to GDS in `build/flow`, the hand-off views, the whole sign-off run recorded in `runs/signoff.csv`, the own checks and the hand-off set in `build/handoff` (hours, outside CI) |
| `make views` | timing models at the slow, typical and fast corners and the abstract LEF of the final layout |
| `make handoff` | GDS, LEF, Liberty models of both modes at three corners, netlist, SPEF, stand-alone SDCs of each mode and corner, scan chain description and the power and IR reports, gathered in `build/handoff` |
| `make handoff-check` | reads the hand-off set back: the abstract against the layout, each model under a small top against the routed netlist and SPEF, the GDS, netlist, scan description and reports |
| `make own-checks` | the project's own checks beside sign-off: scan shift through every chain, four-state simulation after reset, idle and replay power ratios, idle SRAM enables, SLVT share and port-register skew, IR maps |
| `make model` | the two Murphi models (outside CI) |
| `make picture PICTURE_STAGE=final` | the picture above |

`build/` holds every result and may be a link to a cache folder; each stage
reruns only when the content of its inputs changes.
