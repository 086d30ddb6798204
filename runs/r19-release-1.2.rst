r19: release 1.2, the hand-off set and the scripts on the layout of release 1.1
===============================================================================

Release 1.2 (commit 0bdf601) is the layout of release 1.1 (ac304d1) with its hand-off
views, scripts and documents corrected. The flow stages were not run again: the build
that made run r17 was copied, and each stage's content hash matched the commit's inputs
(``make final`` printed "inputs unchanged" for every stage). On that layout, with the
sign-off configuration split into a shared part and the layout's own files and modes,
``signoff run signoff/otley_vsr.toml -j 6`` in the project's checkout gave::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    figures: bench_stream_rate=1 bench_short_tile_rate=0.8012 synth_cells=72681 die_area_um2=30331 core_area_um2=29568 cell_area_um2=11983 wire_length_um=6.023e+05 power_mw=61.545 period_ns=0.909 setup_slack_ns=0.021161 hold_slack_ns=0.001005 timed_endpoints=67864 exceptions=18 excepted_endpoints=2212 max_delays_ns=12.159
    SIGNOFF PASS otley_vsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r17's in ``runs/signoff.csv`` (the ``record`` check passed, 17 of 17).
The own checks and the hand-off set were then made with this commit's scripts on the same
layout (``make own-checks``, ``make handoff``, ``make handoff-check``); their results are
below. This run was not made from a clean checkout.

Timing models and stand-alone constraints
-----------------------------------------

Release 1.1's read-back compared each model with the netlist and passed whatever the
difference. Each class of port check was read at its worst port in both sessions:

.. list-table::
   :header-rows: 1

   * - class
     - worst port, model minus netlist (SS, func)
     - cause
   * - reset inputs
     - ``gpu_rst_n`` setup +385.3 ps (+293.0 TT, +234.2 FF)
     - the bound is ``set_max_delay -ignore_clock_latency``, but the model's setup arc
       subtracts the clock latency inside the block (535.8 ps to the registers)
   * - output hold
     - ``rast_ready`` +196.8, ``shd_valid`` +171.7, ``axi_rready`` +93.7 ps
     - ``write_timing_model`` writes one clock-to-output arc from the latest path (from
       ``u_reset_ctrl.gpu_reset`` or ``fabric_reset``) and uses it for hold too
   * - derates
     - input setup +13 to +35 ps, input hold +30 to +74 ps
     - the tool sets the SDC's 5% OCV and 10% macro derates aside
   * - constraints, mean arrival
     - hand-off SDC minus committed ±37.2 ps (gpu_clk), ±28.8 ps (fabric_clk)
     - the timer reads ``at_mean_arrival``'s reference register late for ``-max``
       (537.0 ps) and early for ``-min`` (462.7 ps); the hand-off SDC carried the mean
       (499.9 ps)
   * - constraints, shift
     - ±93.6 ps
     - the shift session held ``scan_en`` at 1 with the kit's views, so no clock passed
       the clock gates and the reference came from ungated registers
   * - driving cell
     - about 3 ps, pessimistic
     - the top's driver sees the pin's lumped capacitance

``make handoff`` now times every session as sign-off does (shift with ``scan_en`` at 1,
on run-time copies of the kit's sequential views whose clock-gate arcs carry no test-enable
condition), writes both arrivals of each reference register into the hand-off SDCs, and
folds what each tool model reads more optimistic than the netlist into a ``-max``/``-min``
Liberty pair. ``make handoff-check`` fails beyond 2 ps of model optimism or 1 ps of
constraint difference. On the r17 model and SDC (slow corner, func) it failed::

    handoff_top: FAIL func slow: the model reads gpu_rst_n setup 385.3 ps more optimistic than the layout, beyond 2.0 ps
    handoff_top: FAIL func slow: under the hand-off constraints sts_idle setup is -37.2 ps off the committed constraints, beyond 1.0 ps

.. list-table::
   :header-rows: 1

   * - largest model optimism / SDC difference (ps)
     - SS func
     - SS shift
     - TT func
     - TT shift
     - FF func
     - FF shift
   * - release 1.1 (r17 read-back)
     - 385.3 / 37.2
     - 386.0 / 93.6
     - 293.0 / 25.8
     - 290.5 / 74.9
     - 234.2 / 19.6
     - 235.4 / 65.0
   * - release 1.2 (this run)
     - 0.0 / 0.1
     - 0.1 / 0.1
     - 0.0 / 0.0
     - 0.0 / 0.1
     - 0.0 / 0.1
     - 0.1 / 0.1

The folds are calibrated on the same comparison that the read-back makes, so the read-back
shows that they were applied and read back in fresh sessions. It does not show that a
model is right at another driver or load. The integration notes give the folds by
interface. The 5 drivers that each flat session leaves without parasitics are
``rast_data[119]`` to ``[121]`` (no load; bits that no packet kind defines) and two clock
buffers whose nets have no sink left in the routed netlist (``clkbuf_1_0__f_gpu_clk``,
``clkbuf_4_5_0_gpu_clk_regs``). None is on a timed path.

Only sign-off's reports and tables are handed off now (``signoff_report.json``, each run's
``instances.tsv``, and the IR logs and tables of both rails), each described in the
integration notes, and the read-back fails on a file that is not on that list. On the r17
hand-off folder it gave 53 such failures, the first
``handoff_check: FAIL reports/ir/VDD.log.cmd is not on the list of hand-off reports``.

Review row G5
-------------

``make root-gate-proof`` proves that the gpu root enable's other terms cover the replay
term: ``replay_busy`` is never 1 without ``ingress_busy``, ``gpu_root_wake`` or
``gpu_root_reset`` (k-induction of depth 4 on smtbmc z3, on ingress and replay below the
root gate, 142 s). The proof's cut rests on two rules of the specification (Resets). The
reset rule is proved on the reset controller, the AR and R FIFOs and the AXI4 manager (abc
pdr, 1 s). The R FIFO rule was not proved: pdr gave no answer in 1,800 s, and it stays
listed. The proof failed on a copy of the RTL with ``running_next`` taken out of
``ingress_busy`` (BMC counterexample at step 4), and the reset rule on a copy whose gpu
reset ends with its request (step 72)::

    replay_cover         PASS          142 s
    replay_reach         PASS          974 s
    reset_rule           PASS            1 s
    reset_reach          PASS           53 s
    4 of 4 passed

Scripts that print figures
--------------------------

``make ir`` and ``make layout-targets`` now judge every figure they print (run r18, with
their failures on bad inputs). On this layout::

    ir: VDD worst static drop 12.18 mV, 1.74% of 0.70 V at 61.33 mW (limit 2.4%); 2.17% at 1.25 times full load (limit 3%) ok
    ir: VSS worst static drop 9.83 mV, 1.40% of 0.70 V at 61.33 mW (limit 2.4%); 1.75% at 1.25 times full load (limit 3%) ok

Own checks and hand-off set
---------------------------

``make own-checks`` (26 minutes), ``make handoff`` (16 minutes) and ``make handoff-check``
(5 minutes), with 4 threads a session, all passed on this layout:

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
   * - SLVT share and port-register skew (``make layout-targets``)
     - pass: 9.46% SLVT; 18.8 and 19.4 ps at ``gpu_clk`` (SS, FF), 31.3 and 36.5 ps at
       ``fabric_clk``
   * - IR maps at 1.25 times full load
     - pass, 2.18% on VDD and 1.76% on VSS
   * - ``make handoff-check``
     - pass: each model within 0.1 ps of the netlist at every port, mode and corner
       (1,218 port checks each), each hand-off SDC within 0.1 ps of the committed
       constraints, all 15,799 scan flops on the 8 described chains, the abstract's 641
       pins equal to the layout

::

    handoff_top: func slow: 1218 port checks compared, model minus layout from 0.0 ps (axi_araddr[4] setup) to 0.0 ps (sts_idle hold)
    handoff_top: func slow: 1218 port checks, hand-off constraints minus committed ones at most 0.1 ps (axi_arlen[1] hold)
    handoff_top: shift slow: 1218 port checks compared, model minus layout from -0.1 ps (rast_data[76] setup) to 0.1 ps (axi_rdata[54] setup)
    handoff_top: shift slow: 1218 port checks, hand-off constraints minus committed ones at most 0.1 ps (shd_data[48] setup)

The own checks and hand-off set of the signed-off release now come from the ECO's layout
(run r20).
