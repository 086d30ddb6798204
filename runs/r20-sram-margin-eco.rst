r20: the SRAM check margin as an ECO on the release database
============================================================

Every SRAM input check now carries a margin of 10% of its view's constraint (5 ps of
the flat 50 ps), set in ``eco/sram_margin.sdc`` as a check derate on the SRAM cells. The
change was made as an ECO on the routed database of release 1.2 (layout of ac304d1,
``build/flow/final.odb`` and ``final.spef``), with ``make eco`` at 8 threads, and signed
off with ``signoff/otley_vsr_eco.toml``. The release's RTL, constraints and flow scripts
are unchanged, so ``make`` still rebuilds its database.

What the margin left short
--------------------------

Sign-off's ``slack`` check on the release layout with the ECO's constraints (``--only
slack``)::

    FAIL  slack        40 of 42 items passed, 309 s
            fail hold/func/FF: -0.003995 ns (at least 0), u_record.rec_wr_tag[30]$_DFF_P_/QN to u_tile_store.g_slot[0].g_tag[0].u_sram.u_macro/wdata_in[30]; 9 of 33586 endpoints miss, by 0.01863 ns in all
            fail hold/shift/FF: -0.003995 ns (at least 0), u_record.rec_wr_tag[30]$_DFF_P_/QN to u_tile_store.g_slot[0].g_tag[0].u_sram.u_macro/wdata_in[30]; 9 of 33582 endpoints miss, by 0.01863 ns in all

The ECO's own session read the same 9 pins from the release SPEF, and nothing else:

.. list-table::
   :header-rows: 1

   * - SRAM inputs, with the margin
     - setup SS
     - hold SS
     - hold FF
   * - below 0
     - 0
     - 0
     - 9 (worst -4.0 ps)
   * - below 2 ps
     - 0
     - 0
     - 42
   * - after the ECO, below 0 (extracted)
     - 0
     - 0
     - 0
   * - after the ECO, below 2 ps
     - 0
     - 0
     - 37

The 9 are data inputs of ``u_tile_store.g_depth[2]`` (``wdata_in`` 11, 27, 32, 36, 43,
48, 62) and of the two slot-0 tag macros (``wdata_in[30]``). At TT the worst SRAM hold
check with the margin is +16.3 ps, and setup into the SRAMs has hundreds of picoseconds.

Why incremental routing failed before, and what fixed it
--------------------------------------------------------

The detailed router treats a database in which nets already have wires as incremental:
in its first three passes it routes only the nets without wires and leaves every wired
net alone, and later passes rip up only the nets at markers. The ECO of r13 and r14 did
not end clean for three reasons, two of which were seen again here.

1. Every fresh session of the router on this layout stops at one untouched pin::

       [ERROR DRT-1231] Pin u_w_fifo.g_entry\[6\].word\[104\]$_DFF_P_/D does not have access point

   Pin access is computed anew in each session, and for this flop it finds no access
   point that meets the pin's existing wire. The error comes at about 50% of the first
   pass, in the first attempt of both ECO runs below.

2. The r14 stage freed that net and ran ``detailed_route`` again in the same session. The
   router keeps its design between calls, and after a failed run that state is stale: the
   first trial here did the same and read 6,062 markers at 30% of the first pass, as r14's
   second round read 8,098. The route stage now runs in a session of its own for each
   attempt, from the placed ECO database, with the nets named by earlier DRT-1231 stops
   freed (``eco/route.tcl``). The second attempt then routed clean in both runs.

3. r14 cleared the guides of every net that kept its wires, and its global routes came
   from a plain ``global_route`` between rounds, which gave every net new guides. The
   stage now lets the global router follow the edits (``-start_incremental`` before,
   ``-end_incremental`` after), so the unchanged nets keep their guides, and it frees no
   neighbours.

The r13 and r14 repairs also put their cells where routing was crowded (43 hold buffers
among the ingress input buffers, slew buffers on nets of over 100 pins). This ECO touches
only the write-data pins of three macros.

Two trials
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first trial: a buffer on each pin
     - the ECO taken: swaps first, then buffers
   * - SRAM inputs below 0 before
     - 9
     - 9
   * - threshold swaps (``_L`` to ``_R``)
     - none
     - 8 (``place4628``, ``place4633``, ``place4647``, ``place4672``, ``place4677``,
       ``place4681``, ``place4718``, ``place4804``)
   * - buffers added (``BUFx2_ASAP7_75t_R``)
     - 9
     - 3
   * - fillers removed beside them
     - 108
     - not counted by the stage
   * - nets without wires, then freed at DRT-1231
     - 17, then 1
     - 5, then 1 (``net3490``)
   * - markers by pass, second attempt
     - 65, 0
     - 40, 0
   * - SRAM inputs below 0 after extraction
     - 4 new ones, worst -0.84 ps (``g_depth[2]/wdata_in[25]``)
     - 0

In the first trial each buffer's driver net lost its wire and was routed again, and the
wires around the depth macro's pins changed. Pins next to the mended ones moved by up to
1.8 ps: the net that drives ``wdata_in[25]``, which the ECO did not change, read 10.97 fF
after the route against 12.18 fF before, and its pin went from +0.99 to -0.84 ps. The
cause was not traced further than that. Swapping the threshold flavour of the buffers in
front of a pin changes no wire, so the release's parasitics stay exact for the swapped
paths and the neighbours do not move. The stage therefore swaps first, from the pin back
through buffers and inverters, until the pin reaches a guard of 1 ps, and buffers only
the pins whose paths have no slower flavour left: ``g_depth[2]/wdata_in[11]`` (+0.26 ps
after its swap), and the two tag pins behind ``place4804`` (+0.49 and -0.42 ps).

A second run of the same script on the same database (to check that the stage repeats)
gave the same swaps, the same three buffer places and the same routes, but the buffers'
names were exchanged: the stage sorted the missing pins by the timer's object handles,
whose order follows memory addresses. It now sorts them by pin name (bb16975), and the
database, sign-off run, own checks and hand-off set below are from a third run with that
script. The first run's sign-off gave the same verdict and figures.

Sign-off
--------

The goals of the ECO configuration are derived from the 9 missing checks: at most two
swaps and one buffer each (18 resized and 9 added cells), two nets a buffer and one net
for each route attempt that stops at DRT-1231 (21 nets routed again), and no cell moved.

``signoff run signoff/otley_vsr_eco.toml -j 8 --record`` on the ECO's database, netlist
and GDS::

    PASS  frozen       7 of 7 items passed, 264 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_stream_rate=1 bench_short_tile_rate=0.8012 synth_cells=72681 die_area_um2=30331 core_area_um2=29568 cell_area_um2=11984 wire_length_um=6.0228e+05 power_mw=61.545 period_ns=0.909 setup_slack_ns=0.021161 hold_slack_ns=1e-06 timed_endpoints=67864 exceptions=18 excepted_endpoints=2212 max_delays_ns=12.159
    SIGNOFF PASS otley_vsr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base configuration on the release database passes as before (run r19, 29 passed).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r19)
     - ECO (this run)
   * - hold at FF, worst, with the SRAM margin
     - -4.0 ps, 9 endpoints in each mode
     - +0.001 ps (``rec_wr_depth[148]`` to ``g_depth[2]``, untouched by the ECO)
   * - hold at FF without the margin
     - +1.0 ps
     - not run
   * - hold at SS and TT, both modes
     - +14.6 and +8.4 ps
     - +14.6 and +8.4 ps
   * - setup at SS, gpu_clk
     - +21.2 ps
     - +21.2 ps
   * - cells added, resized, moved, removed
     - n/a
     - 3, 8, 0, 0 (goals 9, 18, 0)
   * - nets routed again
     - n/a
     - 6 (goal 21)
   * - wire length
     - 602,298 um
     - 602,282 um
   * - worst signal slew
     - 0.303 ns at SS
     - 0.303 ns at SS, 0.316 ns at FF
   * - power at full load, static IR drop on VDD
     - 61.55 mW, 1.75%
     - 61.55 mW, 1.75%

The worst hold with the margin lies on a pin that the ECO did not touch and that met the
margin before it, so the margin is met with nothing to spare there. The ECO mends only the checks that miss,
as the goals were derived. Not run: the hold of the ECO layout without the margin, and
a ``--release`` run of either configuration.

Own checks and hand-off set
---------------------------

``make own-checks`` with the ECO's netlist, database, SPEF and sign-off folders
(``ECO_OWN`` in the Makefile; ``ir-map`` after the sign-off run), then ``make handoff``
and ``make handoff-check`` with ``ECO_HANDOFF``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 8 chains, ECO netlist
     - pass, 4,421 shift cycles, 0 wrong bits
   * - four-state after reset
     - pass, 13 control outputs known
   * - idle and replay-only power (sign-off's power check on each run)
     - pass: full load 27.73 mW of standard cells, idle 1.77 mW (6.4%), replay only
       9.51 mW (34.3%)
   * - SRAM enables in idle
     - pass, none of 28 toggles
   * - SLVT share and port-register skew
     - pass: 9.45% (7,529 of 79,631 standard cells); 18.8 and 19.4 ps at ``gpu_clk``,
       31.3 and 36.5 ps at ``fabric_clk`` (SS, FF)
   * - IR maps at 1.25 times full load
     - pass, 2.18% on VDD and 1.76% on VSS
   * - ``make handoff-check``
     - pass: each model within 0.1 ps of the ECO netlist at every port, mode and corner,
       each hand-off SDC (the committed constraints with the margin) within 0.1 ps of
       them, all 15,799 scan flops of the 79,645-instance netlist on the 8 described
       chains

Not run: a ``--release`` run of either configuration, and any run from a clean checkout.
The release database came from run r17's clean-checkout build by content hash.
