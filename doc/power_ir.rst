Otley-VSR power and IR report
=============================

Every figure in the first three sections is sign-off's, measured on the routed layout of
release 1.4 (commit 0df99e1, run r27, built from a clean checkout; run r26 read the same
figures on the working build). Later sections name the run and layout that they come
from. Power is the typical corner's, with the activity of the testbench run named and
the extracted parasitics of the layout.

The base's layout on the branch, the reset-handshake ECO on the layout of 182a600 (run
r39, signed off from a clean clone of 2f1f5f5), not yet released, reads 24.41 mW of
standard-cell power at full load, 8.32 mW (34.1%) in replay only and 1.34 mW (5.5%)
idle, and a ``power_mw`` of 58.21 mW. Its static drop at sign-off's load is 1.74% on
VDD and 1.40% on VSS, and 2.17% and 1.75% at 1.25 times full load (the maps in
``doc/figures``, from r39). Its standard-cell area is 11,594.2 um² with 1,402 hold
buffers, of which the ECO's 62 patch cells take 6.6 um². The layout of 49014f1 without
the ECO (run r37) read the same power and drop, with 11,587.6 um².

Power
-----

.. list-table::
   :header-rows: 1

   * - run
     - standard cells
     - share of full load
     - limit
     - macros
     - clock network
   * - full load (``test=workload``)
     - 25.14 mW
     - 100%
     -
     - 33.81 mW
     - 7.00 mW
   * - replay only (``test=replay``)
     - 8.48 mW
     - 33.7%
     - 45%
     - 33.60 mW
     - 3.30 mW
   * - idle (``test=idle``)
     - 1.40 mW
     - 5.6%
     - 15%
     - 33.60 mW
     - 0.81 mW

The macro column is the specification's full-load figure for each macro (33.6 mW in
all), which sign-off adds whatever the macros' activity, plus the switching of the nets
that they drive. The macros have typical views only, so their figures, and the totals
with them, are estimates. Sign-off's ``power_mw`` at full load is 58.95 mW, under the
release's goal of 60.16 mW. Sign-off read the activity of 100% of the 286,149 pins in
each run. No SRAM chip, read or write enable toggles in the idle run (28 enable pins of
the 14 macros, ``scripts/idle_sram_enables.py``).

Release 1.3 (run r20, the layout of ac304d1 with its SRAM-margin ECO) drew 27.73 mW of
standard-cell power at full load, 9.51 mW in replay only and 1.77 mW idle.

Power and area by class, release 1.3 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_classes.py`` (``make power-classes``) sorts sign-off's per-instance power
of the workload run by class from the final netlist and the cells' LEF sizes, and
reproduces sign-off's standard-cell total exactly. Release 1.3's figures are from run
r21 on the database of run r20; release 1.4's from run r27. Ties (23 cells, 1.0 um²,
no power) are counted in the totals only.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 cells
     - release 1.4 cells
     - release 1.3 um²
     - release 1.4 um²
     - release 1.3 mW
     - release 1.4 mW
   * - clock tree buffers and gates
     - 2,697
     - 2,463
     - 593.4
     - 422.2
     - 8.468
     - 6.997
   * - registers
     - 15,807
     - 15,807
     - 5,761.8
     - 5,761.8
     - 9.923
     - 9.457
   * - logic
     - 51,625
     - 51,625
     - 4,859.7
     - 4,861.0
     - 4.809
     - 4.590
   * - hold buffers
     - 4,689
     - 1,339
     - 341.9
     - 136.5
     - 0.666
     - 0.150
   * - other flow buffers and cells
     - 4,790
     - 5,262
     - 425.6
     - 592.7
     - 3.863
     - 3.949
   * - standard cells
     - 79,631
     - 76,519
     - 11,983.6
     - 11,775.3
     - 27.731
     - 25.141

Standard-cell power fell 9.3% (target 5%), the hold buffers 71% (target 50%), and the
standard-cell area 1.74%, short of the 3% target. The clock tree (smaller branch
buffers, 20-sink leaves, gates moved up their chains) and the hold cells
(``HB4xp67_ASAP7_75t_R``, RVT flops before hold repair, no blanket input margin) gave
back 376 um², and the other flow buffers took 167 um² of it: 532 load-slew buffers at
global route (16 in release 1.3), 378 of them ``BUFx16f`` on the nets of the scan-enable
tree's 64-pin leaves, and 174 long-wire buffers (40). The threshold recovery stage on
the routed database took 8,553 cells to a higher threshold; SLVT is 2.6% of the cells.

Static IR drop
--------------

Sign-off's ``ir`` check analyses each rail at the power of its own ``power`` check, fed
over the block's supply pins on M9, which are the strap lengths under the chip's 25 um
bump pads. On the release 1.4 layout it reads:

.. list-table::
   :header-rows: 1

   * - rail
     - at full load, 58.95 mW
     - worst point
     - at 1.25 times full load
     - limit at full load
   * - VDD
     - 1.73% (12.1 mV)
     - ``clock_macro_buffer_11`` (101.9, 139.1 um), mid macro band
     - 2.16% (15.1 mV)
     - 2.4%
   * - VSS
     - 1.40% (9.8 mV)
     - ``clock_macro_buffer_9`` (148.4, 139.3 um)
     - 1.75% (12.3 mV)
     - 2.4%

The limit at 1.25 times full load is 3%, which leaves 0.84 points on VDD and 1.25 on VSS.
Release 1.3 read 1.75% and 1.41% at full load (61.55 mW), and 2.18% and 1.76% at 1.25
times, at the same points.

Power that sign-off analyses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off gives each instance its Liberty power with the workload's activity
(``power/instances.tsv``) and adds ``power.macro_mw`` to every macro on top of it. The
kit's fakeram and fakeregfile views carry an internal energy of 1.345 pJ on each clock
edge, which at the 909 ps clock alone is 5.93 mW for each 1R1W macro (two clock pins)
and 2.96 mW for each ID macro. With those views the macros entered the IR analysis at
2.7 to 3.4 times the power that the specification states for them (r14, sign-off 1.6d
reads the same on that layout):

.. list-table::
   :header-rows: 1

   * - Macro
     - Liberty power
     - ``power.macro_mw``
     - Power in sign-off's IR run
     - Power the limit states
   * - ``fakeregfile_128x64`` (6)
     - 6.07 to 6.10 mW
     - 2.5 mW
     - 8.57 to 8.60 mW
     - 2.5 mW
   * - ``fakeregfile_64x64`` (6)
     - 6.06 to 6.07 mW
     - 2.5 mW
     - 8.56 to 8.57 mW
     - 2.5 mW
   * - ``fakeram_256x64`` (2)
     - 3.09 mW
     - 1.8 mW
     - 4.89 mW
     - 1.8 mW
   * - all 14 macros
     - 79.06 mW
     - 33.6 mW
     - 112.66 mW
     - 33.6 mW

With the standard cells' 27.51 mW, sign-off's full load was 140.17 mW against 61.3 mW
with the macros at the stated powers. Sign-off now reads each SRAM view without its
``internal_power`` groups and cell leakage, written at build time by
``make macro-views`` from the kit's view with timing, pins and limits unchanged, so
the locked ``power.macro_mw`` supplies the whole macro power. On the r13 layout that
read ``power_mw`` 61.32 and ``macro_power_mw`` 33.80 (33.6 mW and 0.20 mW of switching
on the nets that the macros drive), and on the r14 layout 60.99 mW with a drop of 1.90%
on VDD and 1.40% on VSS.

.. list-table::
   :header-rows: 1

   * - Routed r13 layout, bumps as built
     - Full-load power
     - VDD
     - VSS
   * - macro Liberty power plus ``power.macro_mw`` (sign-off as configured)
     - 140.17 mW
     - 4.94% (34.5 mV)
     - 3.55% (24.9 mV)
   * - ``power.macro_mw`` alone (the stated macro power)
     - 61.32 mW
     - 2.13% (14.9 mV)
     - 1.81% (12.7 mV)

The drop scales with the power (0.43 and 0.44), as expected when the macros dominate the
load. The r13 layout already meets 2.4% with the macro power that the requirements
state.

Bump array and pads
~~~~~~~~~~~~~~~~~~~

The bumps of a 50 um area array are about half the pitch across, 25 um, so that
neighbouring bumps keep 25 um between them and do not bridge at reflow. The landing pad
on M9 is the size of the bump, 25 um square. The M9 straps are 2 um wide and alternate
VDD and VSS at 3 um, so a pad covers the centres of four or five straps of its own rail.
The pad connects to each of them, and every such strap length (25 um, or up to the
strap's end at the die edge) is a supply pin. The earlier pad of 16 um met only two or
three straps.

The array keeps the chip's pitch and checkerboard. Its offset puts a VSS bump with its
whole pad in the north-east corner of the block, so the top row of bumps runs through
the macro band at y = 130.06 um and both rails have a bump within 50 um of each end of
the band.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bump pitch and pattern
     - 50 um, VDD and VSS alternating in both directions
   * - pad
     - 25 um square, on every M9 strap of its own rail whose centre lies under it
   * - bump centres
     - x = 50.26 + 50i um (i = 0 to 3), y = 30.06 + 50j um (j = 0 to 2), from the die's
       south-west corner
   * - rail
     - VDD where i + j is even, VSS where it is odd (the north-east bump is VSS)
   * - supply pins
     - 26 VDD and 24 VSS strap lengths on M9

Attempts on the r13 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each layout below is a copy of the routed r13 database whose VDD and VSS pin shapes were
replaced as ``flow/pdn.tcl`` draws them, checked to lie on an M9 strap of their own net,
and run through ``signoff run --only power,ir`` with a private configuration. The
standard-cell activity is the workload's in every run.

.. list-table::
   :header-rows: 1

   * - Bump array
     - Pad
     - VDD at 140.2 mW
     - VSS at 140.2 mW
     - VDD at 61.3 mW
     - VSS at 61.3 mW
   * - centred on the block, VDD in the south-west corner (r13)
     - 16 um
     - 4.94%
     - 3.55%
     - 2.13%
     - 1.81%
   * - VSS pad in the north-east corner
     - 16 um
     - 3.66%
     - 3.31%
     - 1.90%
     - 1.62%
   * - centred on the block
     - 25 um
     - 4.43%
     - 2.88%
     - 1.94%
     - 1.56%
   * - VSS pad in the north-east corner (kept)
     - 25 um
     - 3.06%
     - 2.67%
     - 1.67%
     - 1.40%
   * - VDD pad in the north-east corner
     - 25 um
     - 2.75%
     - 3.64%
     - 1.34%
     - 1.96%

The limit is 2.4% in every column. At 1.25 times full load the kept layout reads 3.83%
on VDD and 3.34% on VSS with sign-off's 140.2 mW, and 2.09% and 1.75% with the stated
61.3 mW, which leave 0.91 and 1.25 points of margin to 3%.

Sign-off's worst points on the kept layout at 140.2 mW:

::

    drop/VDD fail 3.0607 % (at most 2.4), 21.4 mV at u_tile_store.g_slot[1].g_tag[2].u_sram.u_macro (207.5, 127.392)
    drop/VSS fail 2.6707 % (at most 2.4), 18.7 mV at clock_macro_buffer_9 (148.446, 139.32)

and at 61.3 mW:

::

    drop/VDD pass 1.6707 % (at most 2.4), 11.7 mV at clock_macro_buffer_11 (101.898, 139.05)
    drop/VSS pass 1.397 % (at most 2.4), 9.78 mV at clock_macro_buffer_9 (148.446, 139.32)

Where the drop arises
~~~~~~~~~~~~~~~~~~~~~

The worst points lie on the north edge of the macro band midway between two bumps of a
rail, about 50 um from them, since in the bump row that runs through the band each rail
has a bump only every 100 um. Most of the drop is spreading in M8 and M9 (three quarters
in run r07), whose straps are already the widest that the deck allows. With the kit's
SRAM power (8.6 mW a macro) the band drew 103 mW and those points read 3.04% on VDD and
2.67% on VSS on the r13 layout; at the specification's macro power they read 1.75% and
1.41% on r17.

Bump offset for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip places its bump array so that a VSS bump lies 12.5 um inside the block's north
and east edges, at (200.26, 130.06) um from the block's south-west corner, with 25 um
landing pads. The other bumps over the block follow on the chip's 50 um checkerboard.

IR maps
~~~~~~~

``scripts/ir_map.py`` draws each rail from sign-off's ``ir/NET.voltage.csv`` at 1.25
times full load. Static drop is linear in current, so the map at 1.25 times full load is
the full-load drop scaled by exactly 1.25, and each map says so. Every bump is boxed at
its place and named by rail, the worst point is crossed, and the title gives the worst
drop and its margin to 3%. The script fails on a missing or unreadable voltage, bump or
report file (seen on a voltage file with a non-numeric coordinate, a missing file, a
bump line of two fields, a missing ``report.json`` and a file without the ``Voltage``
column). The maps below are release 1.4's (run r27).

.. image:: figures/ir_vdd.png

.. image:: figures/ir_vss.png

The flow's own analysis, ``make ir``, solves both rails of the routed layout with the
workload's activity (``make power-runs``), the SRAM views without power groups and each
macro at its full-load power, fed over the same supply pins, and fails above 2.4% at
full load. On r17 it reads 1.74% on VDD and 1.40% on VSS at 61.33 mW, beside sign-off's
1.75% and 1.41% (run r18). With the kit's SRAM views it read 3.11% and 2.67%, near
sign-off's figure with those views, so their clock-pin energy reaches the solver beside
the macro power that the script sets.


Derivative otley_vsr_2k
-----------------------

The derivative's routed layout of run r38 (the layout of 49014f1 with the recovery and
hold ECO stages of b15606a, not signed off) read, with the same benches, macros and
supplies as the base, the table below. Its signed-off layout, the reset-handshake ECO on
the port-skew layout of 182a600 (run r39, from a clean clone of ad0d4ab), reads 26.43 mW
of standard-cell power at full load, 10.07 mW (38.1%) in replay only and 1.71 mW (6.5%)
idle, a ``power_mw`` of 60.17 mW, and a static drop of 1.73% on VDD and 1.52% on VSS,
2.16% and 1.90% at 1.25 times full load (the maps below are r39's).

.. list-table::
   :header-rows: 1

   * - run
     - standard cells
     - share of full load
     - limit
     - macros
     - clock network
   * - full load (``test=workload``)
     - 26.36 mW
     - 100%
     -
     - 33.75 mW
     - 7.20 mW
   * - replay only (``test=replay``)
     - 10.07 mW
     - 38.2%
     - 45%
     - 33.60 mW
     - 3.57 mW
   * - idle (``test=idle``)
     - 1.71 mW
     - 6.5%
     - 15%
     - 33.60 mW
     - 0.90 mW

Sign-off's ``power_mw`` at full load is 60.11 mW. No SRAM enable toggles in the idle run
(28 enable pins of the 14 macros). Its static drop at that load is 1.73% on VDD (12.1 mV)
and 1.52% on VSS (10.6 mV), against the limits' 2.4%, and ``scripts/ir_map.py`` reads
2.16% and 1.90% at 1.25 times full load, against 3%, with the worst points under the
north band's clock macro buffers:

.. image:: figures/2k/ir_vdd.png

.. image:: figures/2k/ir_vss.png

Before the routed layout, the only IR figure was the estimate on its placed trial before
the strap widths were fixed (``make ir-place LEVEL=otley_vsr_2k``, run r30): the macros at
the specification's 33.60 mW (2.5 mW for each of the 12 1R1W macros, 1.8 mW for each
``fakeram7_256x256``) and the standard cells at the density that the base's routed layout
drew at full load, 0.002135 mW per um² of cell area (36.27 mW).

.. list-table::
   :header-rows: 1

   * - Rail
     - At full load (69.87 mW, estimate)
     - At 1.25 times full load
   * - VDD
     - 7.79 mV, 1.11%
     - 1.39%
   * - VSS
     - 7.68 mV, 1.10%
     - 1.37%

The trial's die had 24 bumps; the outline of run r34 has 20 under the same rule.
