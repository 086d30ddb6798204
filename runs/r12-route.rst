r12: global and detailed route of the frozen RTL
================================================

The route stage ran on the repaired database of r11 (RTL 09b0373, 8 threads).

Global route and its repair::

    route_global: gpu_clk, setup slow WNS -130.5 ps TNS -40922.0 ps (601), hold slow WNS -41.3 ps, hold fast WNS -44.3 ps
    route_global: fabric_clk, setup slow WNS -26.3 ps TNS -51.5 ps (3), hold slow WNS 1.7 ps, hold fast WNS -12.4 ps
    route_repaired: gpu_clk, setup slow WNS -119.8 ps TNS -35314.5 ps (599), hold slow WNS 6.7 ps, hold fast WNS -4.3 ps (31)
    route_repaired: fabric_clk, setup slow WNS -23.6 ps TNS -43.1 ps (2), hold slow WNS 12.7 ps, hold fast WNS 0.4 ps

The setup misses are the S2 lane adders of r11, 40 ps worse with the global
routes' parasitics.

First detailed route: stopped
-----------------------------

The first detailed route kept most of its markers on M5::

    [INFO DRT-0199]   Number of violations = 49356.    (pass 0, 25 minutes)
    [INFO DRT-0199]   Number of violations = 17145.    (pass 1, 30 minutes)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Rect Only            0      0      0      0      0      0      0  11109      0    242      0

The clock tree stage assigns the clock nets a rule of twice the layer width
and spacing. On M5 that is a 0.048 um wire, and the layer's width table allows
0.024, 0.12, 0.216 um and so on (M6: 0.032, 0.16 um and up), so every clock
wire on M5 is a marker that no pass can remove. The route was stopped, and
the route stage now gives the clock nets a rule of the layer width and twice
the spacing on M5 and M6 before global routing. The tree stage still assigns
the double-width rule, which the route stage replaces; the tree stage was not
rerun for it.

Second route
------------

The second detailed route started at 15:25 and had not ended an hour later,
when this record was written; its log is written only at the end of a pass.

With the clock rule of layer width and double spacing, global routing had no
overflow (26.6% of the capacity used). The repair at global route added 2,841
hold buffers, since the narrower clock wires moved the leaf arrivals::

    route_global: gpu_clk, setup slow WNS -142.8 ps TNS -41163.1 ps (566), hold slow WNS -81.8 ps, hold fast WNS -81.6 ps (999)
    route_repaired: gpu_clk, setup slow WNS -120.2 ps TNS -36881.9 ps (566), hold slow WNS 11.7 ps, hold fast WNS 1.9 ps
    route_repaired: fabric_clk, setup slow WNS -30.9 ps TNS -64.9 ps (4), hold slow WNS 12.5 ps, hold fast WNS -5.0 ps (11)

Checks on the repaired netlist
------------------------------

On ``write_verilog`` of the repaired database (clock tree, stitched chains and
hold buffers, before routing):

- ``scripts/scan_shift.py``: all 8 chains shift a pattern clean, 4,363 shift
  cycles (10 minutes);
- ``scripts/four_state.py``: no control output unknown after both resets
  (13 outputs).

Synthesis with the area script
------------------------------

A copy of the flow with ``ABC_AREA = 1`` (whose ABC mapper works to the clock
period) was taken through repair on the same RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - speed script (09b0373)
     - area script
   * - synthesis cells
     - 70,112
     - 71,472
   * - core
     - 211.41 x 140.94 um
     - 210.60 x 140.40 um
   * - placement, gpu_clk WNS / TNS (ps)
     - -11.3 / -179
     - -68.2 / -2,055
   * - repair, gpu_clk WNS / TNS (ps)
     - -79.1 / -18,133
     - +0.1 / 0
   * - repair, hold SS / FF (ps)
     - +10.3 / +2.9
     - +7.1 / +2.8
   * - hold buffers
     - 1,770
     - 1,800
   * - global route with the double-width clock rule, gpu_clk WNS / TNS before repair (ps)
     - -130.5 / -40,922
     - -188.7 / -34,659
   * - global route with the layer-width clock rule, gpu_clk WNS / TNS before repair (ps)
     - -142.8 / -41,163
     - -171.6 / -15,152

The area script met setup after the tree. At global route it reads a worse WNS
than the speed script but less than half the TNS. Its route repair had not
ended and its detailed route was not run, so it is not taken. It stays the
first candidate for closing setup.

Function checks on the frozen RTL
---------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on 09b0373 passed:
coverage 99.4% of lines and 98.3% of branches, mutants 29 of 30 and 17 of 20 in
control logic. The four survivors are sites that r08 reasons about: 29 (bit 6
of the S4 tag forward), 90 and 102 (the ID store's part-row flag) and 98
(``axi_awready`` in the AW load condition, r08's 97).

CI from a fresh clone of 6c20988 (``bash .ci/run`` with an empty environment)
passed: cases 2 s, function (with coverage) 284 s, flow through placement
955 s, early sign-off 118 s.
