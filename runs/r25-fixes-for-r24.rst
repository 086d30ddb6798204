r25: the fixes for run r24's misses, stopped at threshold recovery
==================================================================

The flow of commit 1558b0e, which carries a fix for each of run r24's sign-off misses,
ran from the clock tree onwards at 8 threads (``make final``). It stopped in the
threshold-recovery stage, so no final database was written and sign-off did not run;
``build/flow/final.*`` still hold run r24's layout.

The fixes and what the stages showed
------------------------------------

- Equivalence: the gate of late port registers now takes its delay chain from the root
  gate's output. The repair stage fed the shader output gate through 12 ``BUFx4f``
  (61.8 ps after the registers' mean at SS to 6.9 ps before it), the spare gate through
  11 and the record S3 gate through 7, all below the root gate, so their registers keep
  the root gate's enable. Not checked by sign-off in this run.
- Clock slew: with clock pins held to 40 ps at SS, the tree stage upsized 198 clock
  buffers and gave 95 registers a clock buffer of their own (121 and 43 in run r24).
  Not measured after routing in this run.
- Signal slew: with a 35% slew margin at global route, the routed database had no pin
  over 320 ps at SS in the recovery stage's timing (28 in run r24).

The cost showed in setup and in routing:

.. list-table::
   :header-rows: 1

   * - figure
     - run r24
     - run r25
   * - setup at SS after the global-route repair, gpu_clk
     - +21.4 ps
     - -6.8 ps (one endpoint)
   * - setup at SS on the routed database (recovery stage, before its swaps)
     - +27.4 ps
     - +1.0 ps
   * - hold at FF on the routed database
     - -0.8 ps (one endpoint)
     - +0.4 ps
   * - hold buffers, repair and global route (the tool's counts)
     - 889 and 454
     - 790 and 549
   * - first detailed-route pass
     - about 4,000 violations
     - 28,899 violations (0 after 7 passes)
   * - design area after routing
     - 16,358 um²
     - 16,400 um²

Why it stopped
--------------

::

    recover: batch 9 at 10.0 ps, 2931 swapped, 2564 put back, 9235 kept in all, 230 s
    recover: max slow u_ingress.ready_q$_SDFF_PP1_/D at 0.866 ps, under its floor of 0.937 ps

The routed layout reached the stage with setup at +1.0 ps, under the stage's 10 ps
margin, at ``u_ingress.ready_q``. An endpoint already under a bound may lose at most
0.05 ps, and a swap beside that path took 0.12 ps from it without the stage's put-back
pass finding the cell, so the stage failed as it must. The setup loss against run r24
comes with the wider slew margin and the heavier clock-slew repair; which of the two took
it was not separated.

Next
----

Judge the two fixes apart at global route: the 35% slew margin against splitting only
the nets that come near the limit after routing (in the hold ECO stage), and the 40 ps
clock-pin bound against its setup cost. The recovery stage's put-back pass should also
cover cells on the clock leaf of an endpoint's launch register, which is where this swap
most likely sat (not traced).
