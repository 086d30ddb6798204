r24: the release 1.4 candidate layout
=====================================

The RTL of release 1.3 (8c58210) was laid out again with the flow of commit b6dcf0e at 8
threads, from the clock tree to the final stage (synthesis to placement were the same as
in run r22, matched by content hash), and the whole sign-off configuration ran on it
with ``--record``. Against run r22 the flow adds: the late unit gates and register groups
moved up their chains in the tree stage (54 moves), the gates of late port registers with
faster cells and fed beside the root gate through a chain of ``BUFx4f``, 15,358 flops
taken to RVT before hold repair, a scan-enable tree with leaves of 64 pins (293 buffers,
from 585), the pin-access join after detailed routing (9 splits joined in 9 nets), the
threshold recovery stage (9,268 cells swapped, setup kept at 10 ps) and the hold ECO stage
(one buffer on one SI input that missed by 0.8 ps at FF, two nets routed again with 0
markers in one session).

Sign-off
--------

::

    FAIL  equiv        5 of 6 items passed, 269 s
            fail registers: 231 of 15808 registers' next states differ from the synthesised netlist: u_replay.shd_abort, u_replay.shd_data[0], ...
    FAIL  electrical   7 of 13 items passed, 322 s
            fail slew/func/SS: 18 pins over; worst _085742_/A1 0.3314 ns (at most 0.32), _086764_/A1 0.3313 ns (at most 0.32)
            fail slew/func/FF: 28 pins over; worst _085742_/A1 0.349 ns (at most 0.32), _086764_/A1 0.3488 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 324 s
    FAIL  clocks       14 of 16 items passed, 793 s
            fail slew/func/TT: 61.415 ps (at most 60), u_record.s6_depth[82]$_DFF_P_/CLK; 6 of 15807 pins over
    FAIL  rtl          5 of 6 items passed, 803 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=11733 wire_length_um=5.9028e+05 power_mw=58.265 period_ns=0.909 setup_slack_ns=0.010054 hold_slack_ns=0.002614 ...
    SIGNOFF FAIL otley_vsr (not signed off): 25 passed; failed: equiv, rtl, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup and hold pass in both modes at every corner (+10.1 ps setup at SS, +2.6 ps hold
at FF), and so do frozen against release 1.3's floorplan, the power goal (58.27 mW against
60.16), port-register skew, IR, routing, DRC, LVS, gate-level simulation, coverage and
mutants. The four failures and their causes:

- equiv and rtl: the shader output registers were 62 ps after the registers' mean at SS
  with their gate at the top of its chain and with faster cells, and the repair stage
  then fed that gate, and the spare gate, from the root gate's input through a delay
  chain. Port skew passed, but those 231 registers no longer see the root gate's enable,
  so their next-state functions differ from the netlist's and the RTL's. The unit gates'
  enables are covered by the root gate's in every reachable state (review row G5), but
  the equivalence check compares next states, and it is right to: the chain must start
  at the root gate's output.
- clocks: 6 record-pipeline clock pins read 61.4 ps at TT against 60. The tree stage
  holds clock pins to 45 ps at SS on placement estimates; routing took these over.
- electrical: one 88-pin read-select net of the R FIFO (``net6513``, driven by
  ``place6513``, a BUFx10) reads up to 0.349 ns at FF against 0.32. Global-route repair
  held it under its 25% margin; detailed routing took it over. A trial swap of the driver
  to SLVT on this database left 25 pins over 0.32 ns, so the net needs a split.

The own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through 8 chains
     - pass, 4,427 shift cycles, 0 wrong bits
   * - four-state after reset
     - pass, 13 control outputs known
   * - idle and replay-only power
     - pass, idle 1.49 mW (6.1% of 24.46 mW), replay 8.43 mW (34.5%)
   * - SRAM enables in idle
     - pass, none of 28 toggles
   * - SLVT share, port-register skew
     - pass, 2.65%; 40.6 ps at SS and 28.8 ps at FF on gpu_clk, 20.0 and 15.9 ps on fabric_clk
   * - IR maps at 1.25 times full load
     - pass, 2.13% VDD and 1.75% VSS
   * - power, area and hold buffers by class
     - fail: power 24.46 mW (at most 26.34) and 1,344 hold buffers (at most 2,343) pass,
       area 11,733.4 um² (at most 11,623) fails
   * - the flow's hold view at FF
     - the final stage within 0.3 ps of sign-off on all 46 endpoints; the global-route
       stage within 2 ps on 2 of 46 (3.4 to 11.6 ps optimistic on the rest)

The hand-off set was not made from this layout.

Before and after by class
-------------------------

``scripts/power_classes.py`` on the final netlist and sign-off's power table, at TT on the
workload, against release 1.3 (run r21):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 cells
     - r24 cells
     - release 1.3 um²
     - r24 um²
     - release 1.3 mW
     - r24 mW
   * - clock tree buffers and gates
     - 2,697
     - 2,411
     - 593.4
     - 402.7
     - 8.468
     - 6.401
   * - registers
     - 15,807
     - 15,807
     - 5,761.8
     - 5,761.8
     - 9.923
     - 9.459
   * - logic
     - 51,625
     - 51,625
     - 4,859.7
     - 4,860.8
     - 4.809
     - 4.566
   * - hold buffers
     - 4,689
     - 1,344
     - 341.9
     - 137.0
     - 0.666
     - 0.126
   * - other flow buffers and cells
     - 4,790
     - 5,144
     - 425.6
     - 570.0
     - 3.863
     - 3.900
   * - standard cells
     - 79,631
     - 76,354
     - 11,983.6
     - 11,733.4
     - 27.731
     - 24.455

Standard-cell power is 11.8% below release 1.3's and the hold buffers 71% fewer. Area
is 2.1% below, not the 3% of the target: the clock tree, hold and scan-enable changes
gave back 404 um², and the other flow cells took 144 um² of it, mostly setup repair at
global route after the flop swap (setup at SS went from -43.2 to +21.4 ps there).

What follows
------------

The next layout feeds the late port registers' gate from the root gate's output, holds
clock pins to a tighter bound at SS, and splits nets whose slew comes near the limit after
routing, in the hold ECO stage or by a wider margin at global route. The flop swap's
setup room is to be weighed against the area that setup repair then spends.
