r27: release 1.4 from a clean checkout
======================================

Release 1.4's sign-off run: ``make signoff`` in a fresh clone of commit 0df99e1, with
``build/`` a new, empty folder and nothing carried over from the working build, then
``signoff run signoff/otley_vsr.toml --release`` in the same checkout with the pending
list empty. The flow ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - ended (UTC)
   * - synthesis to the final stage (``make final``)
     - 02:51:53
     - 04:36:01
   * - sign-off with ``--record``
     - 04:36
     - 04:57
   * - own checks, hand-off set and its read-back
     - 04:57
     - 05:53:09
   * - ``--release`` run
     - 05:55:18
     - 06:13:46

The clean build reproduced the working build of run r26 exactly: every stage log gave
the same figures, and the final netlist and DEF have the same checksums. The IR maps
that ``make ir-map`` drew in the checkout equal the committed ones byte for byte.

Sign-off with ``--record``::

    PASS  equiv        6 of 6 items passed, 185 s
    PASS  frozen       4 of 4 items passed, 246 s
    PASS  slack        42 of 42 items passed, 420 s
    PASS  clocks       16 of 16 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1166 s
    PASS  mutants      2 of 2 items passed, 1255 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=11775 wire_length_um=5.9034e+05 power_mw=58.95 period_ns=0.909 setup_slack_ns=0.001749 hold_slack_ns=0.00045 ...
    SIGNOFF PASS otley_vsr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``--release`` run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  frozen       4 of 4 items passed, 200 s
    PASS  slack        42 of 42 items passed, 339 s
    PASS  clocks       16 of 16 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 1097 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS otley_vsr: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` itself exited with status 2, because two own checks fail, as they do on
run r26, and both are listed in the README:

::

    power_classes: standard-cell power 25.141 mW, at most 26.34 mW: pass
    power_classes: FAIL standard-cell area 11775.3 um2, at most 11623 um2
    power_classes: hold buffers 1339, at most 2343: pass
    hold_view: 6 of 46 endpoints within 2.0 ps
    hold_view: 46 of 46 endpoints within 2.0 ps

The first line of the hold view is the global-route stage, the second the final stage.
Every other own check passed (scan shift through 8 chains in 4,427 cycles, four-state,
idle 5.6% and replay-only 33.7% of full load, no SRAM enable toggling in idle, SLVT
2.61%, port-register skew 26.5 ps and 18.2 ps at SS, IR 2.16% and 1.75% at 1.25 times
full load). The hand-off set was written and read back within its bounds::

    handoff_top: func slow: 1218 port checks compared, model minus layout from -0.1 ps (shd_data[56] setup) to 0.1 ps (rast_data[100] setup)
    handoff_check: netlist: 76533 instances, 15799 scan flops, all on the 8 chains of the description (2171, 2178, 2170, 2177, 2182, 2167, 1374, 1380)
    handoff_check: pass (files, reports and pin map)

The recorded figures are committed in ``runs/signoff.csv``.
