r36: two reset faults, their mends and their tests
==================================================

Two faults of the laid-out block under resets that the bench did not apply were mended
in one RTL change, commit 49014f1 (review rows F1 and F2). Both reach the base, whose
netlist therefore differs from release 1.4's. The layout of the mended RTL at both
levels is run r37.

Overlapping resets (F1)
-----------------------

With ``gpu_rst_n`` held for 60 to 160 ns and a 10 ns ``fabric_rst_n`` falling 0 to 3 ns
after it, the fabric side finishes its own handshake while the gpu side waits in CLEAR.
It offers the link from RISE and, with no ``link_req`` for 15 cycles, takes the offer
back, about every 50 ns. Its reset request stays held until UP, which is what lets the
withdrawal free a gpu side that never saw ``link_ack`` at 0 (review row M2). A gpu side
whose reset ended as an offer was being taken back entered RISE with the ``ack_dropped``
flag from an earlier 0, took the offer, left reset, and two cycles later saw ``link_ack``
at 0, went to ABORT and cleared the link with both inputs high.

The command-protocol model allowed this and had no property to catch it. Its fabric
side could withdraw at any time, where the RTL waits 15 cycles, so the withdrawal now
needs the offer to have grown old: seen by the gpu side, the gpu side's immediate moves
made and any change of ``link_req`` crossed. A gpu reset that ends late in those cycles
can still send the gpu side to RISE afterwards. The model now asserts that an offer the
gpu side has taken is never taken back. Its resets already rise and fall independently,
so overlaps of unequal length were in it. Three rules were tried::

    previous rule (RISE takes any offer at once)
        Assertion failed: an offer that the gpu side has taken is taken back
        719 states, 1853 rules fired
    ack_dropped follows link_ack (no longer held)
        No error found. 18166462 states (with the model's age rule of that trial)
    stale_offer (committed)
        No error found. 36281216 states, 156738706 rules fired in 182s (6 threads)

The second rule passed the model and the bench, but it makes a gpu side that sees an
offer before its reset ends wait for the withdrawal and a new offer, about 40 fabric
cycles. The bench's check that ``sts_idle`` returns within 70 ``gpu_clk`` cycles of a
second reset timed just after the first (``reset_fabric`` release 0) then failed. The
committed rule keeps ``ack_dropped`` as it was and adds ``stale_offer``: an offer that
RISE has already seen on entry is taken only once ``link_req`` has been 1 for 15 gpu
cycles, which covers the crossing of ``link_req`` (up to 3 fabric cycles), the fabric
side's answer and its way back (up to 4 gpu cycles) at any ratio within 7:4, and it is
dropped if ``link_ack`` falls meanwhile. An offer first seen in RISE is taken at once, as
before, so the returns of the table in the specification (Minimum reset lengths) are
unchanged. ``gpu_wait`` now counts the cycles since ``link_req`` last changed.

Taking the withdrawal off the held request, so that it needs the reset input still low,
was tried in the unit bench below: the link then stayed down after 7, 429, 0 and 31 of
2,000 random resets at the four clock pairs. The request stays held.

A second aborted descriptor (F2)
--------------------------------

After a fabric reset aborted a tile, its ABORTED descriptor was pushed once the link ran
again and the tile joined the closed tiles. A second link clear before that
descriptor's B response counted every closed tile as resolved, the aborted one too, so
its record kept the older tile's complete descriptor and a REPLAY returned the older
tile's primitives as current data. The closed-tile rule assumes that a record's first
descriptor was answered, which is not true of an aborted tile. The tile now stays in
resolve (``PHASE_ABORT_CLOSE``, then ``PHASE_ABORT_RESP``) until that response. A link
clear before it sends the tile back to ``PHASE_ABORT_WAIT`` without counting it, and the
descriptor is written again when the link runs. The command-protocol model already kept
an aborted tile until its ABORTED write was answered.

Tests
-----

The bench's ``reset_both`` gained 144 episodes of overlapping resets (108 with the idle
block watched for 400 ``gpu_clk`` cycles, 36 with a REPLAY offered from the first cycle)
and ``reset_fabric`` 14 episodes of a second fabric reset before an ABORTED descriptor is
answered (held 50 to 800, back 0 to 5). The ``gpu_rst_n`` lengths are spread evenly over
60 to 160 ns: drawn at random, only 1 of 48 episodes failed on the previous RTL, since
the release must meet a window of about 4 ns in each 50 ns of the fabric side's cycle.

.. list-table::
   :header-rows: 1

   * - episodes failing
     - previous RTL (7a422c6), 512
     - previous RTL, 2,048
     - mended RTL (49014f1), both levels
   * - ``reset_both`` overlap (108): ``sts_idle`` fell again 13 to 16 cycles after the
       release
     - 8
     - 9
     - 0
   * - ``reset_both`` replay (36): the REPLAY aborted
     - 1
     - 2
     - 0
   * - ``reset_fabric`` held and back (14): the older record returned as current
     - 14
     - 14
     - 0

All twelve runs pass at both levels on the mended RTL; ``reset_both`` takes 5.1 s at 512
and 8.1 s at 2,048.

``make reset-overlap`` simulates the controller alone with every flop from a random
value, 2,000 random resets of 10 to 200 ns at each of four clock pairs (default seeds 1
to 4), and runs in CI:

.. list-table::
   :header-rows: 1

   * - ``gpu_clk`` / ``fabric_clk`` (ps)
     - bound after the later release (ns)
     - longest, mended (ns)
     - gpu side down with both inputs high, previous RTL
   * - 909 / 1,250
     - 114.9
     - 45.4
     - 20
   * - 909 / 519
     - 61.5
     - 37.9
     - 37
   * - 909 / 1,591
     - 139.8
     - 54.1
     - 12
   * - 10,000 / 10,000
     - 990.0
     - 535.9
     - 15

Over 100 seeds for each pair the mended controller failed once: seed 24 at 1:1
(``SEED=21 make reset-overlap``), where the fabric side went down with both inputs high
in episode 267. An 11 ns ``gpu_rst_n`` fell 5 cycles after the gpu side came up, before
its 7-cycle hold, and a ``fabric_rst_n`` fell 8 ns after it rose. The gpu side saw
``link_ack`` at 0 in UP and went to ABORT still in reset, and once the link was back it
ran its own handshake, which drains and stops the fabric side once more. The controller
before the mend does the same. Neither domain leaves reset early and the return took
521 ns against the 990 ns bound. The specification now states this behaviour; the
failing seed is listed as a miss of the bench's stricter check, and it is not changed.

Each check of the unit bench was also seen to fail on a damaged controller: the live
reset request in the withdrawal (recovery), ``gpu_request`` taken out of
``gpu_reset_next`` (early release), and ``fabric_hold`` left set after STOP to UP (gpu
side down).

Not run here: coverage and mutants of the mended RTL are part of CI and of the sign-off
runs of r37.
