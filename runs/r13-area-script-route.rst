r13: the area-first synthesis to GDS, and the clock rule at global route
=======================================================================

RTL 09b0373, unchanged since the freeze. Flow at 6445b1b and later commits named
below, 8 threads.

Synthesis with the area-first ABC script
----------------------------------------

``ABC_AREA = 1`` replaced the speed script in ``flow/config.mk`` (6445b1b). The
reason is r12's comparison on the frozen RTL: after the tree and repair the
area script met gpu_clk setup (+0.1 ps, TNS 0) where the speed script missed
by 79.1 ps (TNS -18.1 ns) on the S2 lane adders, for 2% more cells. The RTL did
not change. The outline in the specification follows the new netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - speed script (r11)
     - area script (this run)
   * - synthesis cells
     - 70,112
     - 71,472
   * - scan flops, synchronizer flops
     - 15,610, 8
     - 15,610, 8
   * - cell area after the scan swap
     - 10,965 um²
     - 10,841 um²
   * - core
     - 211.41 x 140.94 um
     - 210.60 x 140.40 um
   * - die
     - 213.57 x 143.10 um (30,562 um²)
     - 212.76 x 142.56 um (30,331 um²)

The stages through repair repeat r12's copy of the flow with the area script
exactly (same figures at 8 threads)::

    repair: gpu_clk, setup slow WNS 0.1 ps TNS 0.0 ps (0), hold slow WNS 7.1 ps TNS 0.0 ps (0), hold fast WNS 2.8 ps TNS 0.0 ps (0)
    repair: fabric_clk, setup slow WNS 9.4 ps TNS 0.0 ps (0), hold slow WNS 16.9 ps TNS 0.0 ps (0), hold fast WNS 3.1 ps TNS 0.0 ps (0)
    repair: 1800 hold buffers

The clock rule at global route
------------------------------

The first route of this netlist (clock nets with the layer width and twice the
spacing on M5 and M6, assigned in the tree stage) read at global route,
before repair::

    route_global: gpu_clk, setup slow WNS -171.6 ps TNS -15152.3 ps (515), hold slow WNS -116.7 ps TNS -6185.6 ps (345), hold fast WNS -109.0 ps TNS -28391.8 ps (1286)
    route_global: fabric_clk, setup slow WNS -111.9 ps TNS -128.9 ps (2), hold slow WNS 5.8 ps TNS 0.0 ps (0), hold fast WNS -10.2 ps TNS -43.0 ps (7)

Hold had been met by 7.1 ps after repair, so the clock arrivals had moved.
The worst hold paths all ended at S3 registers of the record pipeline (scan
inputs from S5 and S6 registers, and S2 to S3 data), whose clock arrived about
180 ps later than in the placement estimate. On the S3 clock branch, the net
from the gate's first buffer carried 33.7 fF and the next level 50.2 fF with
global-route parasitics, against 14.4 and 14.1 fF in the placement estimate:
the global router had taken the clock trunks about three times the distance
between their pins. A probe on the same repaired database with the rule taken
off every clock net, global route only (no repair), read:

.. list-table::
   :header-rows: 1

   * - figure
     - with the spacing rule
     - without a rule
   * - S3 gate's first buffer net / second level
     - 33.7 fF / 50.2 fF
     - 14.6 fF / 14.2 fF
   * - hold at SS, worst / endpoints below 0
     - -116.7 ps / 342
     - +15.6 ps / 0
   * - hold at FF, worst / endpoints below 0
     - -109.0 ps / 1,286
     - +2.1 ps / 15

The route was stopped in its repair at global route, and the clock nets now
route on M5 and M6 with the default rule (30e6cdb). The rule stays in the
route stage, off, with the reason. The plan's clock wires on M5 and M6 hold;
their non-default rule is an open item.

Route without the rule
----------------------

Global route and its repair (``groute`` stage since a103904)::

    route_global: gpu_clk, setup slow WNS -51.1 ps TNS -5900.5 ps (283), hold slow WNS 7.2 ps TNS 0.0 ps (0), hold fast WNS -8.6 ps TNS -66.2 ps (30)
    route_global: fabric_clk, setup slow WNS -20.7 ps TNS -20.7 ps (1), hold slow WNS 15.3 ps TNS 0.0 ps (0), hold fast WNS 1.9 ps TNS 0.0 ps (0)
    route_repaired: gpu_clk, setup slow WNS 0.7 ps TNS 0.0 ps (0), hold slow WNS 7.2 ps TNS 0.0 ps (0), hold fast WNS 3.0 ps TNS 0.0 ps (0)
    route_repaired: fabric_clk, setup slow WNS 9.5 ps TNS 0.0 ps (0), hold slow WNS 15.3 ps TNS 0.0 ps (0), hold fast WNS 3.4 ps TNS 0.0 ps (0)

No overflow (25.8% of the capacity used, 731,683 um). The repair added 115
hold buffers (1,915 in all with the repair stage's 1,800).

The detailed route ended without a marker after 7 passes in 28 minutes::

    Number of violations = 29090, 3890, 2736, 43, 8, 8, 0

The first time, the stage then stopped on ``DPL-0050`` (no LVT filler) and
the routed database was lost with it: the rows hold cells of three threshold
flavours, each of which takes its own fillers. The stage now places all six
filler masters, and global route is a stage of its own (``groute``), so that a
detailed route restarts from its database (a103904). The second detailed
route gave the same 7 passes and 0 markers.

The routed layout without fillers holds 80,316 instances: 14 macros, 4,484
taps, 2,491 clock buffers, 6,465 repair and hold buffers, 110 clock gates,
15,618 flops and 51,134 other cells (flow ``report_cell_usage``).

The whole sign-off run
----------------------

``signoff run signoff/otley_vsr.toml -j 6 --record`` on the routed database,
the GDS and the final netlist of a103904 (build from that commit; 38
minutes). Verdict and figures::

    SIGNOFF FAIL otley_vsr (not signed off): 9 passed; failed: gatesim, size, equiv, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, clocks, record; open: rtl, structure, crossings, power, ir, slack, electrical; not applicable: frozen, rebuilt, levels, faults
    figures: bench_stream_rate=1 bench_short_tile_rate=0.8012 synth_cells=71458 die_area_um2=30331 core_area_um2=29568 cell_area_um2=11604 wire_length_um=5.8668e+05 period_ns=0.909 setup_slack_ns=-0.03443 hold_slack_ns=-0.001362 timed_endpoints=67084 exceptions=18 excepted_endpoints=2160 max_delays_ns=12.159

Every check listed as failed failed only on its pending row, which no longer
had anything to cover ("nothing fails under the pending row: remove the
row"): their items pass. Those rows are gone from ``signoff/pending``. The
checks with real misses:

- ``slack``: setup func SS -34.43 ps, 40 of 33,200 endpoints, 454 ps in all,
  worst ``u_replay.gear_word[1][2]`` to ``u_replay.u_rank.lookup_count[1][60]``;
  hold func and shift FF -1.36 ps, 2 endpoints, worst
  ``u_record.s6_tag[26]`` to ``u_record.s5_tag[53]/SI``.
- ``electrical``: slew over 0.32 ns at 27 to 36 pins in each mode and corner,
  worst 0.3815 ns at SS on ``_122046_/A``: the port buffers of the constant
  AXI4 outputs (``axi_awlen[5]`` and the like), which one tie net drives.
- ``rtl``: 12 of 349 outputs (``axi_wstrb`` bits), 1,640 of 15,042 registers'
  next states (``u_bitmap.bm_bits`` first) and 2 macro inputs (the ID macros'
  ``ce_in``) not shown equal to the RTL. The notes: 739 RTL registers have no
  partner (``u_replay.burst_beat[0]``, ``u_replay.index_popped[5]`` and on) and
  418 flops of the final netlist have none (``_122015_`` and on). Those flops
  have no register name in the synthesized netlist already, and ``equiv``
  proves the final netlist equal to the synthesized one, while ``gatesim``
  passes on both. The cause is taken to be the lost names, which leave the
  logic they feed free in the proof; it was not shown here.
- ``power`` and ``ir``: the run stops on ``power.macro_mw: fakeram_256x128
  must be a macro of the layout, with a power above zero``. The requirements
  and the locked limits give the ID store two 256x128 macros; at ``PRIMS`` =
  512 the RTL uses fakeram_256x64.
- ``structure``: three unread inputs, ``rast_data[121:119]``, which no packet
  kind defines; listed under ``[[allow]]`` with the interface's rule that
  unlisted bits are ignored.
- ``crossings``: 6,752 crossings had no ``[[crossing]]`` entry. Entries were
  written for the two reset synchronizers, the reset handshake's request and
  acknowledge, the FIFOs' Gray pointers (gated by the handshake's clears) and
  the FIFO words (qualified). ``signoff run --only crossings,structure`` with
  them passes both checks (``build/signoff/xcheck``).

The own checks on the final netlist and layout
----------------------------------------------

- ``make scan-shift``: all 8 chains shift a pattern clean, 4,363 shift cycles.
- ``make four-state``: no control output unknown after both resets (13
  outputs).
- ``make layout-targets`` (on ``final.odb`` with placement-estimated wires):
  SLVT 6.90% (5,234 of 75,818 standard cells), utilization 54.89%; port paths'
  clock insertion gpu_clk 304.6 to 437.0 ps at SS, 198.8 to 281.2 ps at FF;
  fabric_clk 124.7 to 249.5 ps at SS, 74.7 to 149.5 ps at FF. The early ends
  are the clock gates whose enables come from ports (``u_ingress.u_in_gate``,
  ``u_replay.u_out_gate`` and the AXI4 channel gates), which sit near the
  clock roots; the port registers themselves lie within about 30 ps of their
  mean. Sign-off's ``clocks`` check passes.
- ``make power-ratio``: the idle run's sign-off power measurement stopped on
  the same locked entry as ``power`` (7 minutes); the replay and workload runs
  were stopped, since they stop the same way. ``make idle-sram-enables`` and
  ``make ir-map`` have no input and fail.

Power ratios from sign-off's per-instance power
-----------------------------------------------

The three runs were repeated in parallel (``signoff run --only power -D
power_run=test=RUN -j 2``, 5.5 minutes each). Each check stops with the
same error, but only after the measurement: ``power/power.log`` ends with
``SCRIPT FINISHED`` and ``power/instances.tsv`` lists every instance's power.
``scripts/power_ratio.py`` now takes the standard-cell power from that table
where the check did not pass, after checking that the run finished and ran
the named test, and fails on an unreadable line (seen on a copy of the idle
folder with one damaged power figure, and with a copy whose run command named
another test). At the typical corner:

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - share of full load
     - limit
   * - workload
     - 27.515
     - 100%
     -
   * - idle
     - 5.239
     - 19.0%
     - 15% (miss)
   * - replay
     - 10.014
     - 36.4%
     - 45%

In idle, the clock buffers take 2.23 mW and the flops 2.04 mW (of 7.40 and
10.48 mW at full load): the trunks ahead of the clock gates and the flops on
clocks without a gate keep switching. ``scripts/idle_sram_enables.py`` on the
idle run: 28 enable pins of 14 macros, none toggles.

A timing ECO on the routed database
-----------------------------------

``flow/eco.tcl`` (stage ``eco``, run in a copy of the build folder) read the
routed database, extracted it and read the SPEF at both corners; its slack
then equalled sign-off's::

    eco_before: gpu_clk, setup slow WNS -34.4 ps TNS -454.1 ps (40), hold slow WNS 9.5 ps TNS 0.0 ps (0), hold fast WNS -1.4 ps TNS -3.5 ps (6)
    eco_before: fabric_clk, setup slow WNS 39.0 ps TNS 0.0 ps (0), hold slow WNS 17.4 ps TNS 0.0 ps (0), hold fast WNS 1.6 ps TNS 0.0 ps (0)

The first two attempts stopped in the global router's incremental mode:
``RSZ-0074`` (no route tree for a pin) while the repair asked for global-route
parasitics, and ``GRT-0703`` once the changed nets were estimated from
placement. The third kept the placement source for changed nets, repaired
with a 10 ps setup and 5 ps hold margin (25 cells resized, 178 hold buffers,
1 slew buffer; 202 instances new, resized or moved, only those free to move),
removed every signal wire and routed again (0 markers after the router's
passes). Extracted afterwards::

    eco: gpu_clk, setup slow WNS -49.8 ps TNS -895.9 ps (42), hold slow WNS 12.2 ps TNS 0.0 ps (0), hold fast WNS -1.3 ps TNS -1.3 ps (1)
    eco: fabric_clk, setup slow WNS 37.4 ps TNS 0.0 ps (0), hold slow WNS 16.2 ps TNS 0.0 ps (0), hold fast WNS 3.8 ps TNS 0.0 ps (0)

Routing every net again moved the wires of paths that the repair had not
touched, and setup came out 15 ps worse. The result was not taken: the
final stage reads the route stage's database, and ``eco`` stays a stage of
its own. A next attempt should keep the untouched nets' wires (route only the
changed nets, or repair with more setup margin before the detailed route).

The final stage now reads the SPEF at each corner after extraction: without
that, its report read gpu_clk setup +127.1 ps and hold -22.7 ps at FF on the
same layout where sign-off reads -34.4 ps and -1.4 ps.

CI
--

CI from a fresh clone of b354d1a (``bash .ci/run`` with an empty environment
and ``MAKEFLAGS=NUM_CORES=6``, so that it shared the machine with a route)
passed: cases 1 s, function with coverage 243 s, flow through placement
658 s, early sign-off 97 s.
