r37: both levels laid out again with the reset mends
====================================================

The reset mends of r36 (commit 49014f1) change ``vsr_reset_ctrl`` and ``vsr_resolve``
at both levels, so the base's netlist differs from release 1.4's and the layout was made
anew rather than as an ECO: ``make signoff`` of a fresh clone of 49014f1, both levels
side by side (8 and 7 threads) with an empty build folder. The flow is the branch's, as
in r35; only the RTL changed.

Base
----

Synthesis gave 72,181 cells and 14,215.4 um² (release 1.4: 72,695 and 14,277.6). The
reset controller gained one flop and resolve two phases, and the mapping moved with them.
The layout then ran as trial r28's did: repair from -125.1 ps to +21.1 ps at SS, global
route -10.4 ps and +1.1 ps after its repair with hold met, no overflow, detailed routing
clean in 42 minutes (peak 14.4 GB), the threshold recovery swapping 1,204 cells, and no
work for the hold ECO stage::

    route_repaired: gpu_clk, setup slow WNS 1.1 ps TNS 0.0 ps (0), hold slow WNS 20.8 ps TNS 0.0 ps (0), hold fast WNS 7.4 ps TNS 0.0 ps (0)
    [INFO DRT-0199]   Number of violations = 0.
    hold_eco: 0 endpoints below 0.00 ps
    final: gpu_clk, setup slow WNS 10.0 ps TNS 0.0 ps (0), hold slow WNS 23.0 ps TNS 0.0 ps (0), hold fast WNS 2.7 ps TNS 0.0 ps (0)
    final: fabric_clk, setup slow WNS 26.3 ps TNS 0.0 ps (0), hold slow WNS 33.6 ps TNS 0.0 ps (0), hold fast WNS 7.4 ps TNS 0.0 ps (0)
    SIGNOFF PASS otley_vsr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make base-equivalence`` on this synthesized netlist fails, as it must now that the
reset controller has a flop more than release 1.4's::

    base_equivalence: the text differs; cells 72167 against 72681
    base_equivalence: FAIL no miter, the netlists may differ in ports or in flop, clock-gate or macro instances (see build/equivalence/miter.log)

The sign-off run took 29 minutes and the own checks about an hour (the scan shift
simulation 25 minutes). ``lock`` ran against the locked files beside the clone and
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r35 (trial r28's layout, 1768536)
     - r37 (49014f1)
   * - setup at SS, worst path
     - +10.0 ps
     - +10.0 ps (``u_replay.gear_select[24]`` to ``u_replay.u_rank.lookup_count[4][6]``)
   * - hold at FF / SS
     - +1.5 / +12.8 ps
     - +1.4 / +23.0 ps (``rast_data[70]`` to ``u_ingress.in_body[70]`` at FF)
   * - shift setup at SS
     - +6.12 ns
     - +6.14 ns
   * - port-register skew at SS, gpu_clk / fabric_clk
     - 25.0 / 17.0 ps
     - 24.7 / 20.1 ps
   * - clock slew at TT
     - 51.4 ps
     - 38.8 ps
   * - signal slew at SS
     - 0.278 ns
     - 0.308 ns (limit 0.32)
   * - standard cells placed / logic cells
     - 76,193 / 67,524
     - 76,108 / 67,016
   * - standard-cell area (own bound 11,624.09 um²)
     - 11,624.0 um²
     - 11,587.6 um²
   * - standard-cell power at TT (own bound 26.34 mW)
     - 24.94 mW
     - 24.40 mW
   * - sign-off ``power_mw`` (goal 60.16 mW)
     - 58.75 mW
     - 58.21 mW
   * - hold buffers (own bound 2,343)
     - 1,250
     - 1,402
   * - idle / replay-only standard-cell power
     - 5.4% / 33.4%
     - 5.5% / 34.1%
   * - IR drop at sign-off's load; at 1.25 times, VDD / VSS
     - 1.72%; 2.15% / 1.75%
     - 1.74%; 2.17% / 1.75%
   * - SLVT share
     - 2.56%
     - 2.21%
   * - coverage, lines / branches
     - 99.4% / 98.5%
     - 99.4% / 98.5%
   * - mutants, all / control
     - 29 of 30 / 16 of 20
     - 30 of 30 / 16 of 20
   * - scan chains
     - 2,167 to 2,182 and 1,374, 1,380 flops
     - 2,169 to 2,180 and 1,375, 1,379 flops, all shift clean (4,423 cycles)
   * - flow's hold view at FF, global route / final
     - 6 / 46 of 46 within 2 ps
     - 2 / 46 of 46 within 2 ps (up to 17.0 ps optimistic at global route)

Every own check passes but the global-route hold view, which stays listed. The four
control mutants that survive are the derivative's four of r34: ``u_id_store.partial``
twice, ``u_record.busy`` and ``u_axi_manager.manager_busy``. The fifth survivor of
r35, on an S4 forward bit, is not among them. The hand-off set was written and
read back: every model within 0.1 ps of the netlist and every hand-off SDC within 0.1 ps
of the committed constraints, at 1,218 port checks for each mode and corner. The base's
part of ``make signoff`` took 4 h 7 min: layout 2 h 20 min, sign-off run 29 min, own
checks 64 min and hand-off with its read-back 14 min.

Derivative
----------

The derivative ran beside it from the same clone. Its outline, sized from its own
netlist at 52%, is again 672 rows of 5,040 sites (core 272.16 x 181.44 um)::

    place: gpu_clk WNS 19.2 ps TNS 0.0 ps
    place: fabric_clk WNS 62.1 ps TNS 0.0 ps
    repair: gpu_clk, setup slow WNS 16.4 ps TNS 0.0 ps (0), hold slow WNS 2.6 ps TNS 0.0 ps (0), hold fast WNS -2.3 ps TNS -2.5 ps (2)
    route_global: gpu_clk, setup slow WNS -42.7 ps TNS -1001.5 ps (80), hold slow WNS -25.7 ps TNS -221.8 ps (24), hold fast WNS -21.2 ps TNS -668.4 ps (149)
    route_repaired: gpu_clk, setup slow WNS 1.7 ps TNS 0.0 ps (0), hold slow WNS 16.4 ps TNS 0.0 ps (0), hold fast WNS 9.0 ps TNS 0.0 ps (0)
    route_repaired: fabric_clk, setup slow WNS 43.0 ps TNS 0.0 ps (0), hold slow WNS 34.7 ps TNS 0.0 ps (0), hold fast WNS 9.0 ps TNS 0.0 ps (0)

Global routing ended with no overflow (1.40 m of wire). Its repair first buffered 365
nets for 429 slew misses of the estimate and then repaired 722 setup endpoints, which
took 81 minutes (23 in r34). Stage times beside the base's run, on a machine shared by
both levels:

.. list-table::
   :header-rows: 1

   * - stage
     - ``otley_vsr_2k``
     - ``otley_vsr``
   * - synthesis to placement
     - 32 min
     - 13 min
   * - clock tree and scan stitch
     - 60 min
     - 24 min
   * - repair
     - 39 min
     - 18 min
   * - global route with repair
     - 81 min
     - 17 min
   * - detailed route
     - 1 h 41 min (peak 23.0 GB)
     - 51 min

Detailed routing ended clean, and the recovery stage then timed the routed layout with
its extraction::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:10:11, elapsed time = 01:24:25, memory = 19338.62 (MB), peak = 23026.07 (MB)
    recover: before setup slow WNS -28.9 ps TNS -197.1 ps (23)
    recover: before hold slow WNS -7.4 ps TNS -7.4 ps (1)
    recover: before hold fast WNS -10.4 ps TNS -51.9 ps (26)
    recover: before slew over 320 ps: 1 pins, capacitance over the limit: 0 pins

The routed derivative is therefore 28.9 ps short of setup on 23 gpu_clk endpoints and
10.4 ps short of hold at FF on 26, where the base came out of routing with setup met
(+18.4 ps before its recovery). The recovery, hold ECO and final stages, the sign-off
run, own checks and hand-off had not run when this record was written, so the
derivative's closure is open: its setup misses are the first work, read from its paths
before any further run.
