r23: trials of the hold cells, the scan order, DRT-1231 and threshold recovery
==============================================================================

Four levers of release 1.4 were tried on copies of release 1.3's databases (layout of
ac304d1, ``build/flow`` of run r20) before they went into the flow, at 2 or 3 threads.
Sign-off ran only where it is named.

Hold cells
----------

Release 1.3 has 4,686 hold buffers, all ``BUFx2_ASAP7_75t_R``. The kit's hold cells
``HB1xp67`` to ``HB4xp67`` are barred by the ``*xp*_ASAP7*`` pattern of the flow's
dont-use list. Delay at FF with 12 ps input slew into 1.5 fF (one SI pin and 5 um of
wire), energy per transition and leakage at TT, area from the LEF:

.. list-table::
   :header-rows: 1

   * - cell
     - um²
     - delay FF (ps)
     - delay SS (ps)
     - ps per um²
     - energy (fJ)
     - leakage (pW)
     - ps per fJ
   * - ``HB1xp67_R``
     - 0.058
     - 18.7
     - 36.9
     - 320
     - 0.192
     - 51
     - 97
   * - ``HB2xp67_R``
     - 0.073
     - 26.1
     - 51.6
     - 358
     - 0.239
     - 42
     - 109
   * - ``HB3xp67_R``
     - 0.088
     - 34.2
     - 68.1
     - 391
     - 0.278
     - 40
     - 123
   * - ``HB4xp67_R``
     - 0.102
     - 43.0
     - 86.0
     - 422
     - 0.315
     - 40
     - 137
   * - ``BUFx2_R``
     - 0.073
     - 15.0
     - 27.2
     - 206
     - 0.379
     - 136
     - 40

``HB4xp67_R`` gives 2.05 times the delay of ``BUFx2_R`` per unit of area, 3.4 times per
unit of energy and 9.9 times per unit of leakage. Its LVT and SLVT twins are faster but
leak 9 and 92 times more. ``repair_timing -hold`` picks one buffer for a whole run, the
one with the most delay into its own input pin per unit of area among the allowed buffers
of the least leaky flavour, and it picks ``HB4xp67_R`` once that cell is allowed. On
release 1.3's stitched database with its own repair settings it inserted 2,082
``HB4xp67_R`` and, in a second call with the cell barred again, 10 ``BUFx2_R``, against
4,183 ``BUFx2_R`` with the present list (92 um² less). ``repair_design`` and setup repair
after the list was restored picked no HB cell. The costs: ``HB4xp67`` reaches the 320 ps
slew limit at about 14 fF at SS against 60 fF for ``BUFx2``, and its output edge is
slower, which lowers the SI hold requirement by 0.7 to 2.4 ps. ``pin_access`` found an
access point on every pin of the placed design with the cells in it. The flow lifts the
dont-use on ``HB4xp67_ASAP7_75t_R`` around the hold repairs alone.

Scan order within leaf clusters
-------------------------------

The chains are stitched after the tree by leaf clock net and location. A Q-to-SI hop
gains hold margin where the launching flop's clock arrives no earlier than the capturing
flop's. The 15,791 hops were timed at FF on placement parasitics with ``scan_en`` free;
the deficit is the sum of each hop's shortfall under 6 ps.

.. list-table::
   :header-rows: 1

   * - order inside each cluster
     - hops below 0
     - hops below 6 ps
     - deficit (ps)
     - hop wire (mm)
   * - by location (release 1.3)
     - 305
     - 504
     - 6,926
     - 67.4
   * - latest clock first
     - 347
     - 664
     - 7,798
     - 77.9
   * - earliest clock first
     - 331
     - 580
     - 7,305
     - 77.9
   * - earliest clock first, latest output last
     - 301
     - 567
     - 6,635
     - 76.4

Every failing hop joins two leaf clusters (1,848 such hops). Hops inside one leaf keep at
least 14.5 ps, because the clock spread inside a cluster is tiny (median 0.46 ps). The
hops between leaves follow slack ≈ 9.6 + 1.03 × skew (r = 0.81), and the failing ones
have a median skew of -11.7 ps. Ordering latest first makes every cluster exit at its
earliest flop and enter at its latest, the worst pairing for exactly those hops, and
lengthens the wire. A best choice of first and last flop in each cluster would gain at
most about 12% (305 to about 272 failing hops). The order inside the clusters was left by
location. The lever is the skew between leaves, which the smaller, better balanced tree
and the RVT flops of release 1.4 address.

DRT-1231
--------

Every fresh detailed-route session on release 1.3's routed database stopped at
``u_w_fifo.g_entry[6].word[104]$_DFF_P_/D``. The flop is an ``SDFHx1_ASAP7_75t_L``
placed MX at (55.566, 7.830). Its D pin is an M2 rectangle from x 55.850 to 56.002 um,
and every access point of the pin lies at x 55.863 or more. The router wrote the pin's M2
wire (net ``net3490``) as two pieces that meet at x 55.860, the edge of a first-pass
routing tile (7 by 7 gcells of 0.57 um), with a truncated end there. A fresh session on
the routed database takes such an end on a pin as a connection of the tile that holds it,
finds none of the pin's access points in that tile and stops. The route stage itself
converged before that tile came round again. Placement, orientation, neighbours, fillers
and the power grid play no part: ``pin_access`` on the routed database with its fillers
gave the same access points as the database for all 1,093 master pins. Five more scan
flop pins (D, SI and SE) carried the same split on third-pass tile edges.

``flow/pin_access.tcl``, sourced after ``detailed_route``, joins such pieces, which leaves
the metal unchanged, and then stops if any wire end or via on a pin is cut off from all of
the pin's access points at any of the seven tile offsets. On release 1.3's routed
database it joined 16 splits in 16 nets. A fresh route of the result, an ECO edit routed
in one session, and a further fresh session then all ended with 0 violations and no net
freed. With the join turned off (``PIN_ACCESS_MERGE=0``) the check lists the 6 pins and
fails. A crop of 16,472 cells around the flop reproduces the stop in 32 s.

Threshold recovery after routing
--------------------------------

``flow/recover.tcl`` reads the routed database and its extraction, times both corners
with ``scan_en`` free as the repair stages do, and swaps SLVT and LVT cells off the clock
network to RVT (SLVT to LVT where RVT does not fit) in batches by setup slack, keeping
setup at 10 ps at SS, hold at the flow's margin at SS and FF, and slew 20% under the
320 ps limit on every swapped cell, and putting back what breaks a bound. On release
1.3's layout the session's slacks agreed with sign-off's run r20 within 0.32 ps for setup
and 0.04 ps for hold on every endpoint within 100 and 30 ps. It swapped 23,460 cells
(14,396 flops, 3,554 buffers, 5,510 logic cells) in 8.1 minutes. Sign-off's slack check
then read setup at SS 21.16 to 10.05 ps and hold unchanged, and its electrical, clocks,
placement, routing, DRC and LVS checks passed. With the workload's activity at TT,
standard-cell power fell from 27.73 to 27.03 mW (registers 9.92 to 9.56 mW, logic 9.34 to
9.03 mW). A copy of the stage that forces RVT onto the worst setup path fails with
``recover: 78 endpoints under a bound lost slack``.

Downsizing was left out of the stage: taking every one of the 5,224 cells off the clock
network that has a smaller drive to that drive, ignoring timing, would save at most
0.115 mW at TT, and each of them would need its nets routed again.
