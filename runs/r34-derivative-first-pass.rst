r34: the derivative's list-pass select and its first full pass
===============================================================

Placement with the derivative's RTL
-----------------------------------

The derivative's RTL of ac9df1b (8 KB records, the visible-count check at min(``PRIMS``,
1,024) and the registered rank select) was placed by the flow of 5a16394, which pins the
derivative at 7 threads. Placed timing was far worse than the trial of run r30::

    place: gpu_clk WNS -84.9 ps TNS -6067.4 ps
    place: fabric_clk WNS 110.4 ps TNS 0.0 ps

All 283 failing endpoints were in resolve: the entry words of its write queue, the group
flags and the block register of the list pass. The worst path ran from ``u_resolve.phase``
through the slice select's decode (``phase == PHASE_BITMAP`` choosing between the bitmap
count and the lowest pending block), the buffer trees that take each of the 16 select
lines to 128 bitmap bits, the 16:1 slice multiplexer and the queue's input multiplexer::

    0.00  61.22   61.22 v u_resolve.phase[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         103.48  234.94 ^ _160248_/Y (AND4x1_ASAP7_75t_R)
          40.42  321.02 v _160250_/Y (NOR2x2_ASAP7_75t_SL)
          33.72  403.18 v place7435/Y (BUFx6f_ASAP7_75t_L)
          ...
          56.59  934.94 ^ _164804_/Y (OA21x2_ASAP7_75t_R)
    -84.87   slack (VIOLATED)

At 512 the same select chooses among four blocks and leaves 64.5 ps (r28). The rank
lookup, which the plan expected to fail at 2,048, had 41 ps to spare. Run r30's trial
had missed by 26.7 ps on the same paths, so the miss moves with the placement of the
bitmap and the list pass, and the cure belongs in the RTL.

Fix (4ce8aa6): at ``PRIMS`` above 1,024 the slice select is a register, loaded with the
decode of the next phase, the next bitmap count and the next pending blocks, which the
list pass's own next-state logic already forms. The list pass and the bitmap beats keep
their cycles, so the slot hold, the model and the cases are unchanged. An assertion
compares the register with the decode of the present state in every cycle. The
derivative's twelve bench runs pass with it, and with the priority search fed the
present blocks instead of the next ones the assertion fails in ten of the twelve runs (all but idle and replay). The base's
branch keeps the release's statements: its synthesized netlist is still equal in text
to release 1.4's (``scripts/base_equivalence.sh``, 72,695 instances).

.. list-table::
   :header-rows: 1

   * - figure
     - r30 (13420fd)
     - ac9df1b
     - 4ce8aa6
   * - synthesized cells
     - 125,944
     - 124,727
     - 122,356
   * - flops
     - 19,791
     - 20,596
     - 20,612
   * - core (um), 52% after the scan swap
     - 272.97 x 181.98
     - 273.40 x 182.25
     - 272.16 x 181.44
   * - placed instances
     - 128,508
     - 127,007
     - 124,508
   * - gpu_clk WNS / TNS at placement (ps)
     - -26.7 / -224.8
     - -84.9 / -6,067.4
     - +7.3 / 0
   * - fabric_clk WNS (ps)
     - +71.1
     - +110.4
     - +90.2
   * - placer's top 0.5% congestion
     - 1.008
     - 1.007
     - 0.999

At 4ce8aa6 the worst placed path is ``shd_ready`` to ``u_replay.replay_busy`` (+7.3 ps),
then ``u_bitmap.bm_bits[299]`` into the new select register (+25.9 ps) and the rank
lookup's registered select (+41.1 ps).

The placed block (``make picture LEVEL=otley_vsr_2k PICTURE_STAGE=place
PICTURE_UNITS=1``), with the units in the GUI's highlight colours: the bitmap (green)
west of centre between ingress (red) and the record pipeline (magenta) under the band,
resolve (cyan) beside the ID macros, replay with its rank copy (yellow) in the centre and
east, the plane setup (blue) at the band's west end, and the crossing FIFOs (dark green)
and the AXI4 manager (purple) along the south edge. The bumps are named by rail over
their pads.

.. image:: ../doc/figures/2k/place.jpg

First full pass
---------------

``make final LEVEL=otley_vsr_2k`` on a fresh clone of 4ce8aa6 at the derivative's 7
threads, with the base's flow run r35 at 8 threads beside it. The pass reached detailed
routing, where the kernel ended the router for want of memory twelve minutes in::

    Out of memory: Killed process 1247 (openroad.bin) total-vm:16457352kB, anon-rss:15869684kB

The router held 15.9 GB. A CI run had started beside it, and its derivative mutant step
runs two Yosys processes of about 13.8 GB each (seen in this session), so the two did not
fit in the machine's 48 GB. A second attempt was ended the same way 15 minutes in, at
17.2 GB, when sign-off runs of both levels started beside it. A third was started alone.
Its routed timing, DRC, sign-off and own checks are not recorded here. CI, sign-off runs
and the derivative's detailed routing must not share the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - ``otley_vsr_2k`` (7 threads)
     - ``otley_vsr`` (r35, 8 threads)
   * - synthesis, floorplan to grid
     - 3.5 min
     - 2 min
   * - placement
     - 21 min
     - 7 min
   * - clock tree and scan stitch
     - 41 min
     - 19 min
   * - repair
     - 68 min
     - 16 min
   * - global route with repair
     - 23 min
     - 9 min

Slack at SS (setup) and at SS and FF (hold), by stage::

    repair_before: gpu_clk, setup slow WNS -147.3 ps TNS -4216.1 ps (192), hold slow WNS -112.2 ps TNS -38422.5 ps (1024), hold fast WNS -96.6 ps TNS -49223.6 ps (1601)
    repair: gpu_clk, setup slow WNS 5.1 ps TNS 0.0 ps (0), hold slow WNS -7.1 ps TNS -63.7 ps (17), hold fast WNS -6.9 ps TNS -56.1 ps (15)
    route_global: gpu_clk, setup slow WNS -39.6 ps TNS -1233.2 ps (128), hold slow WNS -22.7 ps TNS -204.9 ps (31), hold fast WNS -21.9 ps TNS -274.9 ps (43)
    route_repaired: gpu_clk, setup slow WNS -1.0 ps TNS -1.0 ps (1), hold slow WNS 9.6 ps TNS 0.0 ps (0), hold fast WNS 5.5 ps TNS 0.0 ps (0)
    route_repaired: fabric_clk, setup slow WNS 47.0 ps TNS 0.0 ps (0), hold slow WNS 30.3 ps TNS 0.0 ps (0), hold fast WNS 9.1 ps TNS 0.0 ps (0)

Global routing ended with no overflow, at 49.6% of M2, 45.6% of M3 and 37.9% of M4 (the
base: 48.2%, 38.8% and 33.6%), 1.41 m of wire on 126,618 nets. Detailed routing started
with timing nearly met: one gpu_clk endpoint 1.0 ps short, hold met at both corners.

The scan stitch made eight chains, none across a domain: six in gpu_clk of 2,967 to
2,981 flops and two in fabric_clk of 1,376 and 1,378. The scan enable is buffered in five
levels of 1,171 buffers with leaves of 32 pins.

The base's flow settings, judged on these reports:

.. list-table::
   :header-rows: 1

   * - setting
     - carried over
     - on the derivative's reports
   * - placement density 0.60
     - yes
     - the placer's top 0.5% congestion 0.999 and no global-route overflow, so no cell
       padding around the bitmap
   * - scan-enable leaves of 32 pins
     - yes
     - five levels of 1,171 buffers; its slew after routing is not yet read
   * - tree of 20-sink leaves, gate moves
     - yes
     - the registers of the rank lookup's prefix gates were up to 152 ps late on the
       mean before the gate moves and up to 45 ps after; the repair stage's chains
       brought seven unit gates within 8 ps
   * - hold margins (none in the repair stage, 9 ps at global route, 6 ps in the
       recovery stage)
     - yes
     - hold at global route +9.6 ps at SS and +5.5 ps at FF; whether the hold ECO stage
       has work is known only after detailed routing
   * - recovery margin 10 ps, hold ECO stage
     - yes, not yet run
     - after detailed routing

The repair stage took four times the base's time. It took 238 port-register steps in
three rounds and put delay chains of 9 to 17 buffers on seven unit clock gates, and it
estimates the parasitics of the whole design after each step. A stack sample of the
running stage found it in that estimate. The cost grows with the design and with the
number of steps. Sizing each chain from one estimate, instead of one buffer at a time, is
the next change to try; it was not made in this pass.
