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
