r39: the reset-handshake mend laid out as an ECO and signed off at both levels, with the derivative's port-register skew mended
===============================================================================================================================

Review row F3 is a fault of the reset handshake: a ``fabric_rst_n`` that falls while the
gpu side is still in its handshake after a longer ``gpu_rst_n`` let the gpu domain leave
reset on an acknowledgement that the fabric side then took back, and the link was
cleared with both inputs high. Commit 6c322da mends it on both sides of the controller
(specification, Reset handshake) with the command-protocol model's new property and
tests in ``make reset-overlap`` and the ``reset_gpu`` bench run. This run lays the mend
out at both levels as an ECO on the recovered databases of 182a600, which also carry the
derivative's port-skew step, and signs both levels off from clean clones of one commit.

The start: the port-skew step (182a600)
--------------------------------------

Run r38's derivative failed one sign-off item, the gpu_clk port-register skew at FF
(46.0 ps against 45.45 ps). The seven latest registers are ingress rasterizer inputs on
one branch of the ingress clock, each behind a clock sink buffer of its own. The clock
path to ``in_body[90]`` at FF, from the derivative's r38 final database::

    clkbuf_2_2_0_u_ingress.in_clk/Y (BUFx12f_L)   10 loads   16.7 ps   352.3 ps
    clock_sink_buffer_114735/A       slew 131.5 ps  wire     43.7 ps   396.0 ps
    clock_sink_buffer_114735/Y (BUFx12f_L)                   18.4 ps   414.4 ps

The branch buffer drives a 70 um wire to the sink buffers. A wire delays the same at SS
and FF while the cells speed up at FF, so these registers were 22 ps late at SS, where
the repair stage balances port registers on placement estimates, and 46 ps late at FF.

Commit 182a600 adds ``flow/port_skew.tcl`` to the recovery stage, ahead of its setup
step. On the derivative's r38 route database it swapped the seven sink buffers, their
branch buffer and the ingress root buffer to SLVT in three rounds::

    recover: port skew: 826 port registers, worst 101.3% of the limit, 7 over the target of 80%, excess 60.32 ps
    recover: port skew: round 1, 7 swaps, excess 60.32 to 46.97 ps, worst 101.3% to 97.1% of the limit, kept
    recover: port skew: round 2, 1 swaps, excess 46.97 to 30.41 ps, worst 97.1% to 91.9% of the limit, kept
    recover: port skew: round 3, 1 swaps, excess 30.41 to 22.70 ps, worst 91.9% to 89.5% of the limit, kept
    recover: port skew: gpu_clk fast worst 40.7 ps (limit 45.45 ps) at u_ingress.in_body[90]$_DFF_P_/CLK

The walk stops at the ingress clock gate, so the seven stay over the 80% target. The
earlier capture clock took setup at SS to -43.6 ps on the ingress inputs, and the setup
step then brought every endpoint back to +5.4 ps. The power recovery that follows kept
1,988 swaps of its first batch and put back the other eight whole (r38 kept 3,409), since
endpoints at 4 to 9 ps of setup lost slack with no swapped cell beside them. The base's
worst port register is 54% of the limit, and its recovered database is the same file as
r38's (same MD5 sum), so its final database is r38's too.

The ECO
-------

The mend changes the next state of 25 registers of the reset controller: on the fabric
side its state, ``link_ack``, ``fabric_link_run``, root wake and dwell count; on the gpu
side its state, ``gpu_reset`` with its root copy, ``link_run``, root wake,
``stale_offer``, dwell and wait counts. ``eco/reset_patch.v`` computes each from the
registers' QN outputs and their D nets as they stand, so that in every other state the D
nets pass unchanged. Yosys equivalence on the controller alone (``equiv_make``,
``equiv_simple``, ``equiv_induct``) proved every register and output of the old RTL with
the patches equal to the mended RTL; only the pre-patch internal wires differ. Yosys maps
the fabric patch to 30 RVT cells and the gpu patch to 32.

``make final ECO=reset_handshake`` builds each level's start from 182a600 in a worktree
(``scripts/eco_start.sh``; on this machine both starts were the build folders of that
commit, and every stage reported ``inputs unchanged``), then:

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Derivative
   * - patch cells placed beside their registers
     - 62, 25 D pins, 110 nets without wires, 4 min
     - 62, 25 D pins, 110 nets, 8 min
   * - detailed route of those nets
     - 0 markers, 24 min (peak 15.7 GB)
     - 0 markers, 39 min
   * - extraction, patched registers
     - setup at least 195.4 ps
     - setup at least 57.4 ps
   * - setup step before the hold ECO
     - 7 endpoints under 5 ps (worst -0.07 ps), 3 swaps, worst +6.07 ps
     - none under 5 ps (worst +5.3 ps)
   * - hold ECO
     - no miss
     - 20 buffers and ties, 38 nets routed again

The base's setup misses were all on paths from ``gpu_reset`` and ``link_run``, whose QN
nets took the patch's inputs and were routed again: an ingress entry gate's enable,
``replay_busy`` and tile-store written bits. A first trial with the fabric rule alone
ran the whole chain on the base; it found the setup step missing from the ECO, which
2f1f5f5 adds ahead of the hold ECO.

Base sign-off
-------------

``make signoff-otley_vsr`` from a clean clone of 2f1f5f5, with the build folders above
copied in (synthesis, the start, the ECO: every stage ``inputs unchanged``)::

    PASS  equiv        6 of 6 items passed, 170 s
    PASS  rtl          6 of 6 items passed, 432 s
    PASS  slack        42 of 42 items passed, 433 s
    PASS  mutants      2 of 2 items passed, 1590 s
    PASS  gatesim      24 of 24 items passed, 1704 s
    SIGNOFF PASS otley_vsr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 and r38 (49014f1)
     - r39 (ECO on 182a600)
   * - setup at SS
     - +10.0 ps
     - +6.1 ps (``link_run`` to ``resolve_busy``)
   * - hold at FF, at SS
     - +1.4 ps, +23.0 ps
     - +0.5 ps (``rast_data[70]``), +22.9 ps
   * - shift setup
     - +6.14 ns
     - +6.14 ns
   * - cell area
     - 11,587.6 um²
     - 11,594 um²
   * - power at TT (``power_mw``)
     - 58.21 mW
     - 58.21 mW
   * - IR drop VDD, VSS
     - 1.74%, 1.40%
     - 1.74%, 1.40%
   * - port-register skew, gpu_clk at SS and FF
     - 24.7 ps, 21.8 ps
     - 24.5 ps, 21.6 ps
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - 99.6%, 98.7%
   * - mutants
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20

The four control survivors are the ones listed before (``u_id_store.partial`` twice,
``u_record.busy``, ``u_axi_manager.manager_busy``). Lines 165, 166, 306 and 307 of the
controller, the default branches of its two state machines, are not covered.

Own checks and hand-off of the base, at 2f1f5f5: scan shift (4,423 cycles), four-state,
power shares (idle 5.5%, replay only 34.1%), idle SRAM enables, SLVT share (2.21%) and
port-register skew, and the IR maps (2.17% and 1.75% at 1.25 times full load) pass. The
power-class table failed at the first patch cell, which no class took; with the class of
dff735f it passes (24.405 mW, 11,594.2 um², 1,402 hold buffers). The hold view failed at
both stages::

    hold_view: final against sign-off at FF, tolerance 2.0 ps
    hold_view: 0 of 46 endpoints within 2.0 ps
    hold_view: FAIL func worst 1: rast_data[70] to u_ingress.in_body[70]$_DFF_P_/D: sign-off 0.5 ps, final 2.7 ps +2.2

Every one of the 46 is an input or scan-in path and reads 2.2 ps more optimistic at the
final stage. Their budget counts from the register nearest the mean clock arrival, which
sign-off finds at ``u_resolve.held[0][0]`` on this layout and found at
``u_record.rec_wr_depth[64]`` on r37's; which register the final stage picked was not
read. The hand-off set was written; its read-back was stopped to free memory for the
derivative's sign-off run and run again at the same commit, and passed (every model and
hand-off SDC within 0.1 ps at 1,218 port checks a mode and corner).

Derivative sign-off
-------------------

The first run was started beside the base's power runs, and the kernel ended its
``rtl`` step's Yosys for memory (``read_slang: yosys exited with -9``); it was stopped and
started again once the base's own checks had ended. That second start, from the clean
clone of 2f1f5f5::

    FAIL  clocks       16 of 17 items passed, 4099 s
    SIGNOFF FAIL otley_vsr_2k (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing item was ``pending/*``: "nothing fails under the pending row
otley_vsr_2k:clocks: remove the row". Every other clocks item passed:

.. list-table::
   :header-rows: 1

   * - port-register skew, gpu_clk
     - r38 (49014f1)
     - r39 (ECO on 182a600)
   * - SS
     - 34.5 ps
     - 34.2 ps (``u_reset_ctrl.gpu_reset``, early)
   * - TT
     - 37.1 ps
     - 26.9 ps
   * - FF
     - 46.0 ps, 2 of 249 over
     - 40.6 ps (``u_ingress.in_body[90]``), 0 over

Setup was +5.4 ps, hold +0.07 ps at FF, ``power_mw`` 60.17 mW and cell area 17,802 um².
The mutant step's proof of survivor 18 (an address bit of an ID macro inverted at its pin)
was ended by the kernel again (``yosys exited with -9``) while the base's read-back shared
the machine; the run's own Yosys processes and sign-off process held about 43 GB together
at their peak. Scan shift (6,027 cycles), four-state and ``make layout-targets`` (SLVT
5.27%, port skew as above) pass on this layout. Commit ad0d4ab removes the stale pending
rows.

Commit ad0d4ab removes the stale rows. The derivative's sign-off run from a clean clone
of it, with ``make final ECO=reset_handshake`` up to date (every stage ``inputs
unchanged``) and the recipe's sign-off command (``signoff run signoff/otley_vsr_2k.toml
-j 7 --record``), with the machine to itself but for the own checks below, in 70 min::

    PASS  rtl          6 of 6 items passed, 437 s
    PASS  mutants      2 of 2 items passed, 1140 s
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed, 3558 s
    SIGNOFF PASS otley_vsr_2k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant step set survivor 18 aside by rule, without proof, and drew another: 30 of
30 caught, 16 of 20 in control logic. Setup +5.4 ps, hold +0.07 ps at FF and +3.1 ps at
SS, IR drop 1.73% and 1.52%, ``power_mw`` 60.17 mW, coverage 99.6% and 98.9%. The own
checks were run by hand from the recipe's targets on the same build: scan shift, four-state
and ``make layout-targets`` at 2f1f5f5 (above); the power runs (without the recipe's
rewrite of the macro views, which the running sign-off read), power shares 6.5% idle and
38.1% replay only, idle SRAM enables, power classes (26.426 mW, 17,802.3 um², 1,473 hold
buffers), IR maps (2.16% and 1.90% at 1.25 times) and the hold view (global route 2 of 46
within 2 ps, final 46 of 46) at ad0d4ab. The derivative's hand-off set was not written
for this layout.

Not done here: a release. The base's run is from 2f1f5f5 and the derivative's from
ad0d4ab, which differ only in ``scripts/power_classes.py`` and ``signoff/pending``, and
the pending list still holds the hold-view row.
