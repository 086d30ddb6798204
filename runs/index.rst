Runs
====

Every flow run that decided something, in order. Slack is at SS (0.63 V, 100 C)
with 5% derates and the setup uncertainty of the functional SDC. Before the
clock tree the clocks are ideal, so hold is not analysed. Overflow at placement
is the global placer's final density overflow; routing overflow comes with the
first global route. Area is the placed design area including the 14 macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - instances
     - gpu_clk WNS / TNS (ps)
     - fabric_clk WNS / TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um²)
   * - :doc:`r01-first-synthesis` (PRIMS 1,024)
     - 748ab39
     - synthesis
     - 85,954 cells
     - not timed
     - not timed
     - not analysed
     - n/a
     - n/a
     - 17,416
   * - :doc:`r01-first-synthesis` (PRIMS 512)
     - a95efbb
     - synthesis
     - 69,759 cells
     - not timed
     - not timed
     - not analysed
     - n/a
     - n/a
     - 14,198
   * - :doc:`r02-trial-placement-1024`
     - 748ab39
     - global and detailed placement
     - 88,396
     - -86.3 / -5,235
     - +45.7 / 0
     - not analysed
     - 0.100 (density)
     - n/a
     - 18,803
   * - :doc:`r03-trial-placement-512`
     - a95efbb
     - global and detailed placement
     - 73,480
     - -32.6 / -2,230
     - +55.7 / 0
     - not analysed
     - 0.100 (density)
     - n/a
     - 15,560
   * - :doc:`r04-first-ir`
     - a95efbb
     - IR on the placed trial
     - 73,480
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,560

   * - :doc:`r06-ci-flow-and-early`
     - 5062411
     - global and detailed placement, early sign-off
     - 73,255
     - +2.8 / 0
     - +85.6 / 0
     - not analysed
     - density as r03
     - n/a
     - 15,552
   * - :doc:`r09-known-reset-state`
     - 6b481d2
     - global and detailed placement, early sign-off
     - 73,384
     - -40.3 / -6,974
     - +91.0 / 0
     - not analysed
     - n/a
     - n/a
     - 15,545
   * - :doc:`r10-first-back-end-pass`
     - a95efbb
     - scan stitch, clock tree, global route (detailed route not run)
     - 93,684
     - -92.6 / -28,734
     - -14.0 / -14
     - +15.6 SS, -6.6 FF
     - 0 (global route)
     - not run
     - not read
   * - :doc:`r11-stitch-after-tree`
     - 09b0373
     - clock tree, scan stitch by leaf clock net, repair
     - 78,964
     - -79.1 / -18,133
     - +4.4 / 0
     - +10.3 SS, +2.9 FF (1,770 hold buffers)
     - n/a
     - n/a
     - 16,347
   * - :doc:`r12-route`
     - 09b0373
     - global route; first detailed route stopped
     - 78,964 before route repair
     - -120.2 / -36,882
     - -30.9 / -65
     - +11.7 SS, -5.0 FF (4,611 hold buffers)
     - 0 (global route)
     - 17,145 router markers after two passes
     - not read
   * - :doc:`r13-area-script-route`
     - 09b0373
     - area-script synthesis, route, GDS, whole sign-off run (sign-off ``slack``, extracted)
     - 80,316 (without fillers)
     - -34.4 / -454
     - +39.0 / 0
     - -1.4 FF (2 endpoints), met at SS (1,915 hold buffers)
     - 0 (global route)
     - 0 router markers; sign-off drc passes
     - 16,229
   * - :doc:`r14-closure-pass`
     - 423ed85
     - root clock gates, kept register names, frozen outline, whole sign-off run of a clean checkout (sign-off ``slack``, extracted)
     - 77,564 (without fillers)
     - -14.2 / -32.7
     - met
     - -0.8 FF (1 endpoint), met at SS (2,926 hold buffers)
     - 0 (global route)
     - 0 router markers; sign-off drc passes
     - 16,428
   * - :doc:`r17-signed-off`
     - 8c58210
     - gear-select copies, clock-pin slew buffers, port-register trim, input hold margin; whole sign-off run of a clean checkout, SIGNOFF PASS (sign-off ``slack``, extracted)
     - 79,628 (without fillers)
     - +21.2 / 0
     - met
     - +1.0 FF, +14.6 SS (3,927 and 759 hold buffers)
     - 0 (global route)
     - 0 router markers; sign-off drc passes
     - 16,609
   * - :doc:`r19-release-1.2`
     - 8c58210
     - release 1.1's layout, stages reused by content hash; hand-off set and own checks with release 1.2's scripts; whole sign-off run, SIGNOFF PASS
     - 79,628 (without fillers)
     - +21.2 / 0
     - met
     - +1.0 FF, +14.6 SS
     - 0 (global route)
     - 0 router markers; sign-off drc passes
     - 16,609
   * - :doc:`r20-sram-margin-eco`
     - 8c58210
     - ECO on the release database: SRAM check margin, 8 threshold swaps, 3 buffers, 6 nets routed again; whole sign-off runs of both configurations, SIGNOFF PASS
     - 79,631 (without fillers)
     - +21.2 / 0
     - met
     - +0.001 FF with the SRAM margin, +14.6 SS
     - n/a (incremental)
     - 0 router markers; sign-off drc passes
     - 16,609
   * - :doc:`r21-power-area-classes`
     - 8c58210
     - standard-cell power and area of release 1.3 by class, from r20's routed netlist and sign-off power, with no flow stage or check run
     - 79,631 (without fillers)
     - as r20
     - as r20
     - as r20 (4,689 hold buffers)
     - n/a
     - n/a
     - 16,609
   * - :doc:`r22-trial-layout-1.4`
     - 8c58210
     - sign-off of the first layout with the release 1.4 levers
     - 77,150 (without fillers)
     - +19.4 / 0
     - +49.7 / 0
     - -2.3 ps at SS (one input path), 2,492 hold buffers
     - 0
     - 0
     - 16,328
   * - :doc:`r23-lever-trials`
     - 8c58210
     - trials of the hold cells, scan order, DRT-1231 and threshold recovery on release 1.3's databases
     - as r20
     - as r20
     - as r20
     - as r20
     - n/a
     - 0
     - as r20
   * - :doc:`r24-release-1.4-candidate`
     - 8c58210
     - the whole flow, threshold recovery and hold ECO, sign-off and own checks (layout of b6dcf0e)
     - 76,354 (without fillers)
     - +10.1 / 0
     - +13.3 / 0
     - +2.6 ps at FF, 1,344 hold buffers
     - 0
     - 0
     - 16,358
   * - :doc:`r25-fixes-for-r24`
     - 8c58210
     - clock tree to detailed route with r24's fixes (1558b0e); stopped in threshold recovery
     - not counted
     - +1.0 / 0 (routed, flow's view)
     - not read
     - +0.4 ps at FF (routed, flow's view)
     - 0
     - 0
     - 16,400
   * - :doc:`r26-release-1.4-layout`
     - 8c58210
     - r25's routed database through the corrected recovery stage (83c7137) to GDS;
       whole sign-off with ``--release``
     - 76,519 standard cells
     - +1.7 / 0 (sign-off)
     - met (sign-off)
     - +0.45 ps at FF, 1,339 hold buffers
     - 0
     - 0
     - 16,400
   * - :doc:`r27-release-1.4`
     - 8c58210
     - clean checkout of 0df99e1: ``make signoff`` and ``--release``, same layout as r26
     - 76,519 standard cells
     - +1.7 / 0 (sign-off)
     - met (sign-off)
     - +0.45 ps at FF, 1,339 hold buffers
     - 0
     - 0
     - 16,400
   * - :doc:`r28-scan-enable-leaves`
     - 8c58210
     - placement of r25 to GDS with 32-pin scan-enable leaves and no unloaded clock
       buffers (f22b036), whole sign-off (trial, not released)
     - 76,193 standard cells
     - +10.0 / 0 (sign-off)
     - met (sign-off)
     - +1.5 ps at FF, 1,250 hold buffers
     - 0
     - 0
     - 16,249
   * - :doc:`r30-derivative-first-synthesis` (``otley_vsr_2k``, PRIMS 2,048)
     - 13420fd
     - synthesis (125,944 cells), floorplan sized at 52% and placement
     - 128,508
     - -26.7 / -224.8
     - +71.1 / 0
     - not analysed
     - 0.20% of tiles
     - n/a
     - 25,844
   * - :doc:`r34-derivative-first-pass` (``otley_vsr_2k``)
     - 4ce8aa6
     - placement with the registered slice select, then the clock tree, repair and global
       route of the first full pass (not finished)
     - 124,508 at placement
     - +7.3 / 0 at placement
     - +90.2 / 0 at placement
     - not analysed at placement
     - 0.16% of tiles
     - n/a
     - 25,714
   * - :doc:`r35-base-on-the-branch`
     - 8c58210 (base netlist of 1768536, equal in text)
     - clean clone of 1768536: ``make signoff-otley_vsr``, r28's layout rebuilt byte for
       byte, SIGNOFF PASS
     - 76,193 standard cells
     - +10.0 / 0 (sign-off)
     - met (sign-off)
     - +1.5 ps at FF, 1,250 hold buffers
     - 0
     - 0
     - 16,249
   * - :doc:`r37-reset-mends-layout`
     - 49014f1 (the reset mends)
     - clean clone of 49014f1: ``make signoff``, SIGNOFF PASS
     - 76,108 standard cells
     - +10.0 / 0 (sign-off)
     - met (sign-off)
     - +1.4 ps at FF, 1,402 hold buffers
     - 0
     - 0
     - 16,213
   * - :doc:`r37-reset-mends-layout` (``otley_vsr_2k``)
     - 49014f1 (the reset mends)
     - clean clone of 49014f1: ``make signoff``, through detailed routing
     - 125,773 nets at global route
     - -28.9 / -197.1 after detailed routing (+1.7 / 0 at global route)
     - +43.0 / 0 at global route
     - -10.4 ps at FF (26 endpoints) after detailed routing
     - 0
     - 0 (router)
     - n/a
   * - :doc:`r38-derivative-closure` (``otley_vsr_2k``)
     - 49014f1 (the reset mends); recovery and hold ECO of b15606a
     - r37's build from detailed routing: setup swaps, tie and hold ECO, ``make
       signoff-otley_vsr_2k``, SIGNOFF FAIL (port-register skew at FF only)
     - 125,754 standard cells
     - +5.4 / 0 (sign-off)
     - met (sign-off)
     - +0.01 ps at FF, 1,476 hold buffers
     - 0
     - 0
     - 50,365 (die)
   * - :doc:`r38-derivative-closure` (``otley_vsr``)
     - 49014f1 (the reset mends); flow of 48be9ec
     - r37's clone at 48be9ec: ``make signoff-otley_vsr``, SIGNOFF PASS; the same database
       at b15606a
     - 76,108 standard cells
     - +10.0 / 0 (sign-off)
     - met (sign-off)
     - +1.4 ps at FF, 1,402 hold buffers
     - 0
     - 0
     - 16,213
   * - :doc:`r39-reset-handshake-eco` (``otley_vsr``)
     - 6c322da (the handshake mend) as an ECO on 182a600; 2f1f5f5
     - ECO on the recovered database, setup step, hold ECO, ``make signoff-otley_vsr``
       from a clean clone of 2f1f5f5, SIGNOFF PASS
     - 76,170 standard cells
     - +6.1 / 0 (sign-off)
     - met (sign-off)
     - +0.5 ps at FF, no hold buffer added
     - 0
     - 0
     - 16,219
   * - :doc:`r39-reset-handshake-eco` (``otley_vsr_2k``)
     - 6c322da as an ECO on 182a600 (with the port-skew step); 2f1f5f5 and ad0d4ab
     - ECO on the recovered database with the port-skew step, hold ECO, ``make
       signoff-otley_vsr_2k`` at 2f1f5f5: SIGNOFF FAIL on a stale pending row only; sign-off again
       from a clean clone of ad0d4ab: SIGNOFF PASS
     - 125,813 standard cells
     - +5.4 / 0 (sign-off)
     - met (sign-off)
     - +0.07 ps at FF, 20 hold buffers and ties added
     - 0
     - 0
     - 26,655

Other records:

- :doc:`r36-reset-faults`: two reset faults (overlapping resets, and a second fabric
  reset before an ABORTED descriptor is answered), the command-protocol model's new
  property, the mends and the bench and unit-bench tests that fail before them.

- :doc:`r31-base-equivalence`: the base's synthesized netlist after the derivative's RTL
  changes, equal in text to release 1.4's, and the check failing on a netlist with one
  inverter swapped.
- :doc:`r33-groute-estimate`: the global-route estimate's lengths, capacitance, resistance
  and slews against the extraction on the worst hold paths at FF, on trial r28's databases.
- :doc:`r29-groute-hold-view`: where the global-route hold view parts from sign-off, by
  part of the hold check, on release 1.4's databases.
- :doc:`releases`: each release by its commit, with the run that signs it off.
- :doc:`r18-flow-hold-view`: the flow's input-hold view against sign-off's, and the own
  IR and port-skew checks judged.
- :doc:`r07-grid-and-ir`: where the IR drop arises, the analysis faults fixed
  and the first grid change (5.27% on VDD at an 83 mW estimate).
- :doc:`r08-mutants`: the surviving mutants, two new tests and five reasoned
  survivors.
- :doc:`r16-mutant-survivors`: the survivors after the replay gearbox change, busy-term
  checks in the root-gate bench and finished proofs at the record and ID store ports.
- :doc:`r15-mutant-survivors`: the survivors after the root clock gates, a test for
  the AW bubble and port miters for the other three, which did not finish.
- :doc:`r05-own-checks-on-bad-input`: each of the project's own checks failing
  once on a damaged input.
