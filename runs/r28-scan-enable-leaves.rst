r28: scan-enable leaves of 32 and no unloaded clock buffers (trial after release 1.4)
=====================================================================================

Release 1.4's table by class (run r26) showed 532 load-slew buffers at global route
against 16 in release 1.3, and 378 of them were ``BUFx16f`` on the output nets of the
scan-enable tree's leaves. Run r24 had raised those leaves from 32 to 64 enable pins
(585 buffers to 293, 21 um² saved), and the global-route repair then found 386 slew
violations and hung about 140 um² of buffers on them. The flat timing sessions of the
hand-off also found 19 clock-tree buffers with no load, left by the gate moves of the
tree and repair stages, and 11 more that drove only those.

The flow of release 1.4 was changed in two places and built from run r25's
placement (the stages up to it matched by content hash) to GDS at 8 threads, then signed
off and put through the own checks, in a separate checkout and build folder:

- ``flow/stitch.tcl``: scan-enable leaves of up to 32 pins again (585 buffers).
- ``flow/slack.tcl``, called by ``flow/cts.tcl`` and ``flow/repair.tcl``: clock-tree
  buffers whose output drives no pin are removed, and so in turn those that drove only
  them (29 in the tree stage, 1 more in the repair stage).

This is not a release: it has had no clean-checkout run.

.. list-table::
   :header-rows: 1

   * - figure
     - run r26 (release 1.4)
     - run r28
   * - slew violations and buffers inserted at global route
     - 386, 695
     - 121, 200
   * - setup at SS after the global-route repair, gpu_clk (flow)
     - -6.8 ps
     - +10.4 ps
   * - setup at SS on the routed database, before recovery (flow)
     - +1.0 ps
     - +17.6 ps
   * - threshold swaps kept by the recovery stage
     - 8,553 (two batches put back whole)
     - 9,400 (none)
   * - sign-off setup at SS, hold at FF
     - +1.7 ps, +0.45 ps
     - +10.0 ps, +1.5 ps
   * - standard-cell power at TT on the workload
     - 25.141 mW
     - 24.941 mW
   * - idle and replay-only shares
     - 5.6%, 33.7%
     - 5.4%, 33.4%
   * - hold buffers
     - 1,339
     - 1,250
   * - load-slew and long-wire buffers
     - 532 (154.8 um²), 174 (34.1 um²)
     - 81 (10.2 um²), 130 (20.5 um²)
   * - scan-enable tree
     - 293 (44.3 um²)
     - 585 (65.0 um²)
   * - standard-cell area
     - 11,775.3 um²
     - 11,624.0 um²
   * - port-register skew at SS, gpu_clk and fabric_clk
     - 26.5 ps, 18.2 ps
     - 25.0 ps, 17.0 ps
   * - IR drop at 1.25 times full load, VDD and VSS
     - 2.16%, 1.75%
     - 2.15%, 1.75%

Sign-off::

    PASS  slack        42 of 42 items passed, 403 s
    PASS  clocks       16 of 16 items passed, 822 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=11624 wire_length_um=5.9007e+05 power_mw=58.751 period_ns=0.909 setup_slack_ns=0.010015 hold_slack_ns=0.001511 ...
    SIGNOFF PASS otley_vsr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks pass except two. ``make power-classes`` fails on area::

    power_classes: standard-cell power 24.941 mW, at most 26.34 mW: pass
    power_classes: FAIL standard-cell area 11624.0 um2, at most 11623 um2
    power_classes: hold buffers 1250, at most 2343: pass

The area is 3.000% below release 1.3's 11,983.6 um² (the target's exact bound is
11,624.09 um²), but 1.0 um² over the check's bound of 11,623 um², which rounds the
target down; the bound was left as it is. ``make hold-view`` still fails at global route
(6 of 46 endpoints within 2 ps; the final stage 46 of 46).

The next release can take this flow: it keeps the power and hold gains of release 1.4,
gives back 151 um² and 8 ps of setup, and leaves the area at the target's edge.
