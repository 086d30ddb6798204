r26: the release 1.4 layout, signed off with ``--release`` on the working build
===============================================================================

Run r25's routed database (the flow of 1558b0e, from synthesis to detailed routing at 8
threads) went on through the stages after routing with the corrected recovery stage of
83c7137 (the stages before it matched by content hash), and the whole sign-off
configuration ran on the result with ``--release``. The flow that builds this layout is
that of commit 0df99e1, whose only later change is the empty pending list; run r27 builds
it again from a clean checkout.

The recovery stage
------------------

Run r25 stopped in the recovery stage: a swap took 0.12 ps from ``u_ingress.ready_q``,
whose setup slack was already under the stage's 10 ps margin (+0.99 ps), and the
put-back pass did not find the cell. A report of that path (a probe session on the
routed database) showed why: the path starts at ``rast_data[125]``, and the input
budget counts from the clock arrival at the gpu_clk reference register that the
constraints choose (``at_mean_arrival``; here ``u_replay.head_id[31]``), so every
register on that register's clock network moves the launch edge. The stage now puts back
the swaps on the nets of the path and on the clock networks, back to the clock port, of
the launch and capture registers and of both reference registers, and where it finds none
there it puts back the whole batch, once::

    recover: before setup slow WNS 1.0 ps TNS 0.0 ps (0)
    recover: before hold fast WNS 0.4 ps TNS 0.0 ps (0)
    recover: 12305 candidates, 2345 clock network cells left as they are, 136 s
    recover: 2 reference registers, 28 nets on their clock paths
    recover: batch 4 put back whole (1453 cells): no swapped cell beside max slow u_ingress.ready_q$_SDFF_PP1_/D at 0.866 ps
    recover: batch 6 put back whole (1007 cells): no swapped cell beside max slow u_ingress.ready_q$_SDFF_PP1_/D at 0.751 ps
    recover: batch 9 at 10.0 ps, 1799 swapped, 1513 put back, 8553 kept in all, 258 s
    recover: after setup slow WNS 1.0 ps TNS 0.0 ps (0)
    recover: after hold fast WNS 0.4 ps TNS 0.0 ps (0)

Two batches were put back whole, both for ``ready_q``: a swap in them reached it from a
place that the wider search still does not cover. Which cell it was was not traced. The
stage kept 8,553 swaps against run r24's 9,268: logic 2,673 SLVT to RVT, 2,351 SLVT to
LVT and 214 LVT to RVT; buffers 2,643 LVT to RVT, 315 SLVT to RVT and 279 SLVT to LVT;
78 registers LVT to RVT. No endpoint missed hold,
so the hold ECO stage copied the database through, and the final stage read:

::

    final: gpu_clk, setup slow WNS 1.0 ps TNS 0.0 ps (0), hold slow WNS 17.9 ps TNS 0.0 ps (0), hold fast WNS 0.4 ps TNS 0.0 ps (0)
    final: fabric_clk, setup slow WNS 18.6 ps TNS 0.0 ps (0), hold slow WNS 21.2 ps TNS 0.0 ps (0), hold fast WNS 7.1 ps TNS 0.0 ps (0)

Detailed routing ran in one session: 28,899 violations after the first pass, 0 after the
seventh, and the pin-access join found 12 split wires on pins in 11 nets.

Sign-off
--------

``signoff run signoff/otley_vsr.toml --release -j 8`` on the working build, 02:31 to
02:50 UTC, with the project's own two rows still in ``signoff/pending``::

    PASS  equiv        6 of 6 items passed, 140 s
    PASS  frozen       4 of 4 items passed, 183 s
    PASS  rtl          6 of 6 items passed, 348 s
    PASS  electrical   13 of 13 items passed, 350 s
    PASS  slack        42 of 42 items passed, 353 s
    PASS  clocks       16 of 16 items passed, 839 s
    PASS  ir           2 of 2 items passed, 936 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1138 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=11775 wire_length_um=5.9034e+05 power_mw=58.95 period_ns=0.909 setup_slack_ns=0.001749 hold_slack_ns=0.00045 ...
    SIGNOFF PASS otley_vsr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four checks that failed on run r24 pass: equiv and rtl (the late port registers'
gates now hang below the root gate), clocks (clock slew 47.7 ps at TT, port-register skew
26.5 ps at gpu_clk and 18.2 ps at fabric_clk at SS), electrical (worst signal slew
0.2725 ns at FF). Setup is +1.7 ps at SS and hold +0.45 ps at FF, both on the flow's
endpoints within 0.7 ps. The power goal reads 58.95 mW against 60.16. IR drop is 1.73% on
VDD and 1.40% on VSS at full load.

The own checks
--------------

``make own-checks`` item by item on this build (the power runs by ``make power-runs``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: 8 chains (6 gpu_clk of 2,167 to 2,182 flops, 2 fabric_clk of 1,374 and
       1,380), 4,427 shift cycles, 0 wrong bits
   * - four-state
     - pass: all 13 control outputs known after reset
   * - power ratio
     - pass: idle 1.401 mW (5.6%), replay-only 8.476 mW (33.7%) of 25.141 mW
   * - power classes
     - **fail** on area: standard-cell power 25.141 mW (bound 26.34, pass), hold buffers
       1,339 (bound 2,343, pass), standard-cell area 11,775.3 um² (bound 11,623, miss)
   * - idle SRAM enables
     - pass: 28 enable pins, none toggles
   * - layout targets
     - pass: SLVT 2.61% (1,994 of 76,519), port-register skew 26.5 ps (gpu_clk, SS),
       24.3 ps (FF), 18.2 and 15.3 ps (fabric_clk)
   * - IR maps
     - pass: 2.16% VDD and 1.75% VSS at 1.25 times full load
   * - hold view
     - **fail** at global route: 6 of 46 endpoints within 2 ps, the rest 2.6 to 16.9 ps
       optimistic; final stage within 0.3 ps on 46 of 46

Power and area by class
-----------------------

From ``scripts/power_classes.py`` on this build (ties, 23 cells and 1.0 um², are counted
in the total only, as in the earlier tables):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 cells
     - r24 cells
     - r26 cells
     - release 1.3 um²
     - r24 um²
     - r26 um²
     - release 1.3 mW
     - r24 mW
     - r26 mW
   * - clock tree buffers and gates
     - 2,697
     - 2,411
     - 2,463
     - 593.4
     - 402.7
     - 422.2
     - 8.468
     - 6.401
     - 6.997
   * - registers
     - 15,807
     - 15,807
     - 15,807
     - 5,761.8
     - 5,761.8
     - 5,761.8
     - 9.923
     - 9.459
     - 9.457
   * - logic
     - 51,625
     - 51,625
     - 51,625
     - 4,859.7
     - 4,860.8
     - 4,861.0
     - 4.809
     - 4.566
     - 4.590
   * - hold buffers
     - 4,689
     - 1,344
     - 1,339
     - 341.9
     - 137.0
     - 136.5
     - 0.666
     - 0.126
     - 0.150
   * - other flow buffers and cells
     - 4,790
     - 5,144
     - 5,262
     - 425.6
     - 570.0
     - 592.7
     - 3.863
     - 3.900
     - 3.949
   * - standard cells
     - 79,631
     - 76,354
     - 76,519
     - 11,983.6
     - 11,733.4
     - 11,775.3
     - 27.731
     - 24.455
     - 25.141

Against run r24 the fixes cost 41.9 um² and 0.69 mW: the 40 ps clock-pin bound 19.5 um²
and 0.60 mW in the tree (97 slew and trim buffers against 44, and larger branch
buffers), the 35% slew margin at global route 22.7 um² (532 load-slew buffers against
480, 174 long-wire buffers against 110, most of them ``BUFx16f``). Standard-cell power is
9.3% below release 1.3's, and the area 1.74% below, not the 3% of the target.

What is open
------------

- Standard-cell area: 11,775.3 um² against 11,623 (run r28 measures the cause found afterwards).
- The global-route hold view (6 of 46 within 2 ps).
- The recovery stage's search misses the cell that reaches ``ready_q`` in two batches.
- Setup at SS is +1.7 ps at sign-off: the repairs reach the 10 ps recovery margin only
  where the layout gives it.
