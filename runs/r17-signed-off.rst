r17: the signed-off layout
==========================

The layout is that of ac304d1 (RTL 8c58210): ``make signoff`` from a clean checkout,
8 threads. The stages up to the scan stitch were run in that checkout at 0586df4, whose
inputs to them are the same (each stage's content hash matched, so they were not run
again); repair, global route, detailed route and the final stage ran at b20d0df, and
the sign-off run, own checks and hand-off set at ac304d1. The whole sign-off run is
recorded in ``runs/signoff.csv``::

    SIGNOFF PASS otley_vsr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a checkout outside the project's own folder, where
the lock cannot be found; in the project's checkout it passes (``make bench``).

Setup: the gear word's fan-out
------------------------------

r14's slowest paths started at a gear word bit that is a tag's word field. It selected
the bitmap word and the prefix of a rank lane, about 100 loads behind two placement
buffers (166 ps on the one with 59 fF). The gearbox now keeps two register copies of
each lane's word field, one for the low and one for the high half of the selected word
(8c58210). They load the same next value as the gear word on the same clock, and an
assertion in the rank unit holds them equal to the tag at every lookup. That assertion
fails on a copy that takes the wrong bits (5 of 12 runs of the bench). Setup at SS went
from -14.2 ps to +21.2 ps.

Clocks
------

The clock pin of ``u_tile_store.rec_slot_q`` hung on a trunk net of eleven leaf buffers
and read 67 ps at TT. The tree stage now gives every register whose clock pin sees more
than 38 ps at SS on placement estimates a buffer of its own beside it; on this layout
that was 20 registers (the ingress input registers among them, at 62 to 72 ps), and the
worst clock pin reads 28.8 ps at TT.

The port registers lie within 5% of the period of the registers' mean arrival. Before
timing repair, the repair stage now finds them by their fan-in and fan-out to the ports
(247 at ``gpu_clk``, 577 at ``fabric_clk``) and steps each one that is more than 45% of
that limit from the mean: a late one gets a buffer of its own fed one tree level higher,
an early one a buffer of its own on its net. 21 registers were moved in three rounds,
the ingress input registers from 84 ps late to 6 ps early. Port skew reads 18.8 ps at
SS against 45.5 ps (61.2 ps in r14).

The first layout with these steps (0586df4, main checkout, not recorded) had three
faults that sign-off showed. The trim buffers and their nets had the same names, which
stopped every reader of the Verilog netlist (rtl, structure, crossings, equiv, gatesim,
power, parasitics). The trim ran with the scan enable held at 0, so it did not see the
chains' first and last flops. Hold from the data inputs missed by up to 16.4 ps at FF on
62 paths (``rast_data``, ``rast_valid``, ``scan_in``) in both modes, which the flow's
own view read as met. The nets now have names of their own (41c592f), the trim runs
after the scan enable is freed (ba98651), and the repairs give paths from the data
inputs 25 ps of hold margin as a minimum delay in their sessions (b20d0df). On that
layout setup, clocks and electrical already passed.

Slew and hold margins
---------------------

Global route repairs slew with a 25% margin (15% in r14, where extraction read up to
20% above the estimate on one long net), and hold with 3 ps more than the stage margin.
The worst signal slew is 0.303 ns at SS against 0.32 ns.

Macro power in the power and IR checks
--------------------------------------

Sign-off adds ``[power.macro_mw]`` to the power that a macro's Liberty view states, and
the kit's fake SRAM views carry 1.345 pJ on every clock edge. Sign-off 1.6d still read
139.7 mW on the r14 layout, 112.5 mW of it in the macros. ``make macro-views`` now writes
each SRAM view without its ``internal_power`` groups and its cell leakage, and the
sign-off configuration names those views, so the specification's figures are the whole
macro power. On the r14 layout that gave 60.99 mW and a drop of 1.90% on VDD and 1.40%
on VSS; on this layout 61.55 mW, 1.75% and 1.41%.

ECO stage
---------

The fourth attempt used the routed database of 0586df4, whose only misses were the
input hold paths. The repair inserted 4 hold buffers. With ``ECO_FULL_ROUTE=1`` every
signal wire was taken off and the block routed again along its global routes: the
detailed route ended with 0 markers in its first round (59 minutes in all at 4
threads). In the ECO session's own extraction, setup went from +25.7 to +16.3 ps and
hold at FF from -4.3 to +2.5 ps, but 35 pins went over the slew or load limit (none
before), so that database was not taken. The layout above needed no ECO, and the final
stage does not read the ECO's database.

Own checks and hand-off set
---------------------------

The same ``make signoff`` ran the project's own checks and the hand-off set on this
layout. All passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 8 chains, final netlist
     - pass, 4,421 shift cycles, 0 wrong bits
   * - four-state after reset
     - pass, 13 control outputs known
   * - idle and replay-only power (sign-off's power check on each run)
     - pass: full load 27.73 mW of standard cells, idle 1.77 mW (6.4%), replay only
       9.51 mW (34.3%)
   * - SRAM enables in idle
     - pass, none of 28 toggles
   * - SLVT share
     - 9.46% (7,529 of 79,628 standard cells)
   * - IR maps at 1.25 times full load
     - pass, 2.18% on VDD and 1.76% on VSS
   * - ``make handoff-check``
     - pass: all 15,799 scan flops on the 8 described chains, the pin and pad tables of
       the integration notes equal to the abstract, each model under a top within
       3.3 ps worse to 386 ps better than the netlist with its SPEF at SS; each flat
       session leaves 5 drivers without parasitics

The sign-off run
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - this run
   * - synthesis cells
     - 72,062
     - 72,681
   * - hold buffers (repair, global route)
     - 2,926
     - 3,927 and 759
   * - gpu_clk setup at SS
     - -14.2 ps, 5 endpoints
     - +21.2 ps
   * - hold, worst of both modes
     - -0.8 ps at FF, 1 endpoint
     - +1.0 ps at FF (a tag macro's data input)
   * - port-register skew at SS
     - 61.2 ps (6 of 246 over)
     - 18.8 ps at ``gpu_clk``, 31.3 ps at ``fabric_clk``
   * - clock slew at TT
     - 67.1 ps
     - 28.8 ps
   * - signal slew at SS
     - 0.328 ns on 9 pins
     - 0.303 ns worst, none over
   * - sign-off power, full load
     - 139.7 mW (macros 112.5 mW)
     - 61.55 mW (macros 33.81 mW)
   * - static IR drop
     - 3.27% VDD, 2.67% VSS
     - 1.75% VDD, 1.41% VSS
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - 99.4%, 98.5%
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20 (the five survivors of r16)
   * - die area
     - 30,331 um²
     - 30,331 um²
   * - wire length, router markers
     - 598,183 um, 0
     - 602,298 um, 0
