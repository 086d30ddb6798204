r35: the base built and signed off by the branch's flow
=======================================================

``make signoff-otley_vsr`` on a fresh clone of commit 1768536, which carries the
derivative's RTL (under generates on ``PRIMS``), the flow and sign-off configuration by
level and the area bound at the 3% target itself. The base's flow runs at its pinned
8 threads; the derivative's flow ran at 7 threads beside it the whole time.

The base's synthesized netlist is equal in text to release 1.4's (run r31), and the
stages rebuilt trial r28's layout exactly:

.. list-table::
   :header-rows: 1

   * - file
     - against trial r28 (flow of f22b036)
   * - ``floorplan.odb``, ``place.odb``
     - equal byte for byte
   * - ``final.v``, ``final.def``
     - equal byte for byte

The flow took 93 minutes to GDS, and the sign-off run 25 minutes::

    SIGNOFF PASS otley_vsr: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` found no locked files to compare beside the clone; in the project's own
checkout ``signoff lock`` passes. The figures that ``--record`` wrote to
``runs/signoff.csv`` are r28's: setup +10.0 ps and hold +1.5 ps at FF, 58.75 mW at full
load, 11,624.0 um² of standard cells, 76,193 placed standard cells.

The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - pass, 8 chains, 4,427 shift cycles
   * - ``four-state``
     - pass, none of 13 control outputs unknown after reset
   * - ``power-ratio``
     - pass
   * - ``power-classes``
     - pass: 24.941 mW (bound 26.34), 11,624.0 um² (bound 11,624.092, 3% below
       11,983.6), 1,250 hold buffers (bound 2,343)
   * - ``idle-sram-enables``
     - pass
   * - ``layout-targets``
     - pass: SLVT 2.56%, port-register skew 25.0 and 22.9 ps at gpu_clk (limit 45.45),
       17.0 and 14.4 ps at fabric_clk (limit 62.5)
   * - ``ir-map``
     - pass, every rail under 3% at 1.25 times full load
   * - ``hold-view``
     - **fail**: global route within 2 ps of sign-off on 6 of 46 endpoints, the final
       stage on 46 of 46 (the listed miss, run r33)

With the bound at the target as filed, the area target that release 1.4 missed is met
by this layout.

``make handoff`` wrote the set in ``build/handoff/otley_vsr`` and ``make handoff-check``
read it back: every timing model within 0.1 ps of the netlist and every hand-off SDC
within 0.1 ps of the committed constraints, over 1,218 port checks for each mode and
corner; the abstract's 641 pins against the layout; the pin map and supply pad tables of
the integration notes match the abstract. ``make signoff-otley_vsr`` took 2 h 40 min in
all and exited non-zero on the hold view alone.
