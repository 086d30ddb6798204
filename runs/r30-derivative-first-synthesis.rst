r30: first synthesis, floorplan and trial placement of the derivative
======================================================================

The derivative ``otley_vsr_2k`` (``PRIMS`` = 2,048) was synthesized and placed by the
branch's flow at commit ea02221, with the RTL of 13420fd: the base's units at 2,048, before
the derivative's registered rank-select stage and the 8 KB record spacing. ``make place
LEVEL=otley_vsr_2k`` on 8 threads took 3.6 minutes to synthesize and 24 minutes in all.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - area with macros (um²)
     - macro area (um²)
   * - ``otley_vsr`` (r28, 512)
     - 72,695
     - 15,807
     - 122
     - 14,277.6
     - 4,410
   * - ``otley_vsr_2k`` (2,048)
     - 125,944
     - 19,791
     - 152
     - 24,214.3
     - 8,530

The count is 6.7% above the plan's 118,000, which was taken from the growth between the
trial syntheses at 512 and 1,024. The flops grew in the bitmap (899 to 2,819), in replay's
rank copy and prefix counts (3,741 to 5,608) and in the ID store's row buffer (85 to 277);
the rest grew in the bitmap's set-port decoders, the rank lookups and the list pass's
block search. The specification's planned size is corrected to about 126,000 synthesized
cells. Nothing was cut or padded.

Floorplan and grid
------------------

Before its RTL freeze the derivative's outline is sized from its own netlist after the scan
swap, 3:2 at 52%::

    floorplan: sized from the netlist at 52%: 674 rows of 5055 sites
    floorplan: cells 17125.6 um2 after scan swap, macros 8675.9 um2, core 272.97 x 181.98 um, 51.9%
    scan: 19783 flops swapped to SDFH

The die is 275.13 x 184.14 um (50,662 um²), against the plan's estimate of 274 x 183 um.
The macro and pin placement is the base's script, which finds every object by query: the
12 depth and tag macros in the north band in their lane groups, ending at the core's east
edge, and the two 33.25 x 84.0 um ID macros in the south-west, mirrored so that their pins
face east. The ID macros are 84 um tall, so the west pins take the 94 um of edge above them.
The bump array keeps the base's rule, a VSS bump with its whole pad in the die's north-east
corner, which gives 24 bumps (6 columns of 4) over the die, the first at (262.63, 171.64).

The grid is the base's. Static IR on the placed trial (``make ir-place``), with the macros
at the specification's power and the standard cells at the base's routed full-load density
(0.002135 mW per um² of cell area)::

    ir: full load 69.87 mW: standard cells 36.27 mW, macros 33.60 mW
    ir: VDD worst static drop 7.79 mV, 1.11% of 0.70 V at 69.87 mW (limit 2.4%); 1.39% at 1.25 times full load (limit 3%) ok
    ir: VSS worst static drop 7.68 mV, 1.10% of 0.70 V at 69.87 mW (limit 2.4%); 1.37% at 1.25 times full load (limit 3%) ok

Both rails are under half the limit, so the strap widths stay as the base's.

Placement
---------

::

    Macro                                    14    8675.86
    Tap cell                               6081     177.32
    Timing Repair Buffer                   7675     707.36
    Clock gate cell                         152      39.89
    Sequential cell                       19791    7213.94
    Multi-Input combinational cell        83175    8512.01
    Total                                128508   25843.79
    place: gpu_clk WNS -26.7 ps TNS -224.8 ps
    place: fabric_clk WNS 71.1 ps TNS 0.0 ps

The placer's congestion estimate is no worse than the base's, so the bitmap gets no cell
padding at this stage:

.. list-table::
   :header-rows: 1

   * - placer's estimate
     - ``otley_vsr`` (r28)
     - ``otley_vsr_2k``
   * - overflowed tiles
     - 0.26%
     - 0.20%
   * - average top 0.5% congestion
     - 1.024
     - 1.008
   * - average top 2% congestion
     - 0.946
     - 0.943

The placed units follow the data flow: the record pipeline under the band, ingress on the
west edge, the bitmap west of centre beside resolve and the ID macros, replay with its rank
copy in the centre and east, and the AXI4 manager and crossing FIFOs along the south edge.

gpu_clk misses by 26.7 ps, 2.9% of the period, which is within the 5% allowed before the
tree. All 16 failing endpoints are entry words of resolve's list-pass queue, from
``u_resolve.block_pending``: at 2,048 the list pass searches 16 bitmap blocks for the lowest
pending one, where the base searches four, and the selected block's slice feeds the queue
in the same cycle. The rank lookup's first stage, which the plan expected to miss by about
100 ps at 2,048, does not appear among the failing paths on ideal clocks.
