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

![placed block after the clock tree, PRIMS = 512](doc/figures/repair.jpg)

The picture is the block of the frozen RTL after the clock tree, the scan
stitch and timing repair (run r11): the north band of depth and tag macros,
the ID macros in the south-west, and the bump pads of the M9 straps. It is
drawn by `make picture PICTURE_STAGE=repair`.

## Status

The design is **not signed off**. The RTL is frozen at 09b0373 and the
outline is derived from its synthesis (specification, Floorplan). The flow
runs through the clock tree, the scan stitch, timing repair and global route;
the detailed route, the GDS and the whole sign-off run are not done (run r12:
the first detailed route was stopped on clock wires that M5's width table does
not allow, and the fixed route was still running when these figures were
taken). Figures come from the runs named, at the commit given.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput `stream_rate` | at least 1.0 | 1.0 | bench `workload`, 09b0373 |
| acceptance to masked write | at most 7 cycles | 6 cycles: 2 in ingress, 4 in the record pipeline (the 4 asserted in the RTL) | bench, 09b0373 |
| gpu_clk setup at SS, 5% OCV | 909 ps, slack at least 0 | -79.1 ps, TNS -18.1 ns after the tree and repair; -120.2 ps, TNS -36.9 ns at global route (S2 lane adders) | r11, r12, 09b0373 |
| fabric_clk setup at SS | 1,250 ps, slack at least 0 | +4.4 ps after repair; -30.9 ps at global route | r11, r12, 09b0373 |
| hold at SS and FF, func mode | slack at least 0 | +10.3 ps SS, +2.9 ps FF after repair (1,770 hold buffers); at global route +11.7 ps SS, gpu_clk +1.9 ps FF, fabric_clk -5.0 ps FF (2,841 more) | r11, r12, 09b0373 |
| shift mode (10 ns) | setup and hold met | not analysed on a routed layout | |
| utilization | 52% at RTL freeze | 51.9% of the core from the frozen netlist; 54.9% after the tree and repair | specification, r11 |
| outline | 3:2 | core 211.41 x 140.94 um, die 213.57 x 143.10 um (0.0306 mm²) | specification, 09b0373 |
| SLVT share | at most 25% of cells | 4.84% (3,603 of 74,454 standard cells) after repair | `make layout-targets`, r11 database |
| port-register clock skew | within the sign-off clock limits | gpu_clk 144.6 ps SS, 84.1 ps FF; fabric_clk 125.6 ps SS over the port registers | `make layout-targets`, r11 database |
| idle standard-cell power | at most 15% of full load | not measured: no routed netlist | |
| replay-only standard-cell power | at most 45% of full load | not measured: no routed netlist | |
| static IR drop | 3% at 1.25 times full load (2.4% at full load) | 5.27% VDD, 3.46% VSS at an estimated 83 mW full load | r07, a95efbb |
| size | about 50,000 placed instances | 73,505 placed, 78,964 after the tree and repair | r11, 09b0373 |
| scan chains | 8 chains, none across a domain | 6 gpu_clk chains of 2,139 to 2,150 flops, 2 fabric_clk chains of 1,370; all shift clean | `scripts/scan_shift.py`, r12 (repaired netlist) |
| four-state after reset | no control output unknown | all 13 known on the repaired netlist | `scripts/four_state.py`, r12 |
| coverage | 90% of lines and branches | 99.4% lines, 98.3% branches (in CI since 37f34b7) | sign-off `coverage`, r12, 09b0373 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20; the four survivors are sites reasoned in r08 | sign-off `mutants`, r12, 09b0373 |

Closed: lock, design and bench under the sign-off command, with coverage and
mutants above their bars and coverage in CI; the two Murphi models; the RTL
freeze and the outline; hold after the tree with 1,770 hold buffers (r11);
scan shift and four-state simulation on the repaired netlist.

Open:
- the detailed route, GDS, hand-off views and the whole sign-off run in both
  modes, with the own checks on the final netlist (`make signoff` runs all of
  them);
- gpu_clk setup: the S2 lane adders miss by 80 to 120 ps after the tree; a
  synthesis with the area script met setup after the tree (r12) and is the
  first candidate;
- the clock tree stage still assigns a double-width rule that the route stage
  replaces (r12);
- port-register skew of 85 to 145 ps;
- static IR drop, twice the limit, with the worst point at the band's
  north-east end far from the VDD bumps;
- the instance count, 47% above the plan at the smallest allowed PRIMS
  (the plan's flop estimate was low; nothing was cut or padded, see r01);
- four surviving mutants at sites that r08 reasons change nothing the ports
  can show.

The design is one flat level, so flat timing across a hierarchy does not
arise. Every open sign-off item stands in [signoff/pending](signoff/pending)
with its figure. The runs and their records are in [runs/](runs/index.rst).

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
| `make place` | synthesis, floorplan, scan swap, taps, grid and placement into `build/flow/` |
| `make ir` | static IR analysis of the placed design |
| `make signoff` | every stage to GDS in `build/flow`, the hand-off views, the whole sign-off run recorded in `runs/signoff.csv`, the own checks and the hand-off set in `build/handoff` (hours, outside CI) |
| `make views` | timing models at the slow, typical and fast corners and the abstract LEF of the final layout |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDCs, scan chain description and the power and IR reports, gathered in `build/handoff` |
| `make own-checks` | the project's own checks beside sign-off: scan shift through every chain, four-state simulation after reset, idle and replay power ratios, idle SRAM enables, SLVT share and port-register skew, IR maps |
| `make model` | the two Murphi models (outside CI) |
| `make picture PICTURE_STAGE=repair` | the picture above |

`build/` holds every result and may be a link to a cache folder; each stage
reruns only when the content of its inputs changes.
