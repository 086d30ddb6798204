r38: the derivative's routed misses mended and its first sign-off run; the base signed off again
================================================================================================

Run r37 laid out both levels from 49014f1, the commit of the reset mends. The base was
signed off; the derivative routed clean but came out of detailed routing 28.9 ps short
of setup at SS on 23 gpu_clk endpoints, 10.4 ps short of hold at FF on 26, and with one
pin over Liberty's 320 ps slew. This run reads those paths, mends them in the stages
that follow routing, and runs the rest of ``make signoff`` at both levels. No RTL,
constraint or stage up to detailed routing changed: every stage up to ``route`` of both
levels reported ``inputs unchanged`` and was taken from r37's build folder.

The routed paths
----------------

The routed database (``route.odb``) was timed with its extraction (``route.spef``) and
the functional SDC, as the recovery stage times it, in a session of its own (4 threads).
The 23 setup misses fall in three groups::

    -28.86 rast_data[89] -> u_ingress.in_body[89]   BUFx2_R:33 BUFx2_SL:58 BUFx2_R:84 HB4xp67_R:160
    -21.99 rast_data[90] -> u_ingress.in_body[90]   BUFx2_R:31 BUFx2_SL:59 BUFx2_R:82 HB4xp67_R:159
    -14.98 rast_data[126] -> u_ingress.in_kind[0]   BUFx2_SL:56 HB4xp67_R:188 BUFx2_R:94
    -14.15 u_resolve.slice_select[7] -> u_resolve.g_queue[0].entry_word[38]
           SDFHx1_L:78 INVx1_SL:76 BUFx5_L:85 AO22x1_R:115 AO221x1_L:128 OR5x1_SL:27 BUFx2_L:66 ...
    -3.06  u_bitmap.bm_bits[1981] -> u_resolve.g_queue[0].entry_word[61]
           SDFHx1_R:160 INVx1_R:46 AO22x1_R:89 OR3x1_R:79 OR3x1_R:53 BUFx2_L:55 OR4x1_SL:91 ...

(cell and flavour, then its delay in ps at SS). Six are rasterizer inputs into the
ingress register. Their input budget counts from the reference register's clock arrival
(647 ps at SS); the capture register's clock arrives 581 ps after the edge, through the
ingress gate behind a chain of 21 delay buffers. The hold repair had put
``HB4xp67_ASAP7_75t_R`` cells of 124 to 188 ps on those inputs, and after routing they are
too slow at SS. Sixteen are resolve's write-queue entry words behind the registered slice
select, and one its group flags. Every failing path holds RVT cells.

The hold misses at FF are register paths inside ingress (in_body to the plane setup, up to
-10.3 ps), into the record pipeline's depth and lane registers from the tag and depth
macros (up to -2.6 ps), and from the ID macro of slot 1 into the ID store's word registers
(up to -1.3 ps); at SS one path, ingress ``in_body[48]`` to ``op_z0[5]``, is -7.4 ps.

The one slew miss is the ``axi_awlen[7]`` port buffer, whose input is driven by a tie cell
150 um away (357.3 ps at SS, 358.3 ps at FF). The stitch stage gives a tie of its own to
each constant output that shares one tie with others; this tie had one load, so it kept
its place.

The mends
---------

Commit 48be9ec adds ``flow/setup_swap.tcl`` to the recovery stage: before the power
recovery, each endpoint under 5 ps of setup at SS is mended by faster flavours of the same
footprint on its worst path, one swap at a time, as long as hold through the cell keeps
the smaller of its value before and the flow's 6 ps (specification, Hold repair and
threshold recovery). On the derivative it took 42 endpoints under 5 ps to 5.4 ps or more
with 20 swaps in 416 s, among them::

    u_ingress.in_body[89]$_DFF_P_/D: hold17414 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, -28.86 -> 11.16 ps
    u_resolve.g_queue[0].entry_word[38]$_DFF_P_/D: _161334_ AO22x1_ASAP7_75t_R -> AO22x1_ASAP7_75t_L, -14.15 -> 18.04 ps
    u_resolve.g_queue[0].entry_word[61]$_DFF_P_/D: u_bitmap.bm_bits\[1981\]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L, -3.06 -> 40.70 ps

Eight of the 20 swaps are hold cells of the rasterizer inputs (seven HB4xp67 and one
BUFx2, RVT to LVT), ten are logic cells of resolve and two are launch registers. The step's last
report line gives the worst slack as 402.81 ps, since it read the first path group's
worst path only; the timing summary after it, which reads every group, gives 5.4 ps. The
line is left as it is until the stage next changes, since any change to the script
reruns the stage at both levels; the database does not depend on it (noticed, open).

Commit b15606a gives the hold ECO stage the tie mend: each load of a tie cell over 320 ps
at either corner gets a tie of its own beside it, and a tie left without a load goes; the
extraction session after the ECO's routing now fails on any pin over the slew limit
(specification, Hold repair and threshold recovery).

Derivative
----------

``make signoff-otley_vsr_2k`` in a fresh clone of b15606a, with r37's build folder of
the derivative copied in (7 threads). The recovery stage had run at 48be9ec in r37's clone
and was taken unchanged::

    recover: before setup slow WNS -28.9 ps TNS -197.1 ps (23)
    setup_swap: 42 endpoints under 5.0 ps at SS
    setup_swap: 20 cells swapped in 20 steps, 0 endpoints under 5.0 ps after, ...
    recover: after setup swaps setup slow WNS 5.4 ps TNS 0.0 ps (0)
    recover: after setup slow WNS 5.4 ps TNS 0.0 ps (0)
    recover: after hold slow WNS -7.4 ps TNS -7.4 ps (1)
    recover: after hold fast WNS -10.4 ps TNS -51.9 ps (26)
    recover: after slew over 320 ps: 1 pins, capacitance over the limit: 0 pins

The power recovery after the swaps kept 3,409 swaps to higher thresholds (the base: 7,965
of 10,604 candidates). Six of its nine batches were put back whole, since endpoints
between 4 and 9 ps of setup, within the recovery's 10 ps margin after the setup swaps,
lost slack with no swapped cell found beside their paths (noticed, not followed up).

The hold ECO mended the 26 hold endpoints with 5 threshold swaps and 22 buffers, and
placed one tie beside the ``axi_awlen[7]`` buffer; 44 nets were routed again in 40
minutes (0 markers, peak 23.5 GB), and the extraction after it::

    hold_eco_extracted: gpu_clk, setup slow WNS 5.4 ps TNS 0.0 ps (0), hold slow WNS 3.1 ps TNS 0.0 ps (0), hold fast WNS 0.0 ps TNS 0.0 ps (0)
    hold_eco_extracted: fabric_clk, setup slow WNS 48.6 ps TNS 0.0 ps (0), hold slow WNS 25.3 ps TNS 0.0 ps (0), hold fast WNS 5.8 ps TNS 0.0 ps (0)
    hold_eco_extract: 28 changed cells, every hold endpoint at or above 0 and no slew over the limit, 652 s

The worst FF hold endpoints after the ECO are the ID macro's write-data inputs from the ID
store's word registers (+0.01 to +0.4 ps in the final stage's view).

The final stage agreed (setup +5.4 ps at SS, hold +3.1 ps at SS and +0.0 ps at FF), and
the sign-off run (2 h 8 min at 7 jobs) ended::

    SIGNOFF FAIL otley_vsr_2k (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=50365 cell_area_um2=17796 wire_length_um=1.1471e+06 power_mw=60.111 period_ns=0.909 setup_slack_ns=0.005389 hold_slack_ns=1e-05 ...
    fail port_skew/func/FF/gpu_clk: 0.046029 ns (at most 0.04545), u_ingress.in_body[90]$_DFF_P_/CLK at 0.3879, mean 0.3419; 2 of 249 port registers over

Setup is +5.4 ps at SS (``u_resolve.slice_select[13]`` to ``g_queue[0].entry_word[43]``),
hold +0.01 ps at FF (``u_id_store.g_word[3].value[9]`` to the slot-1 ID macro's
``wd_in[105]``) and +3.1 ps at SS; shift setup +6.16 ns. Electrical passes (worst slew
0.302 ns at SS), the IR drop is 1.73% on VDD and 1.52% on VSS at 60.11 mW, DRC, LVS,
routing (0 violations, 1.147 m of wire), equivalence, gatesim and the crossings pass.
Coverage is 99.4% of lines and 98.7% of branches. The mutant step caught 29 of 30 and 16
of 20 in control (30 of 30 at 1b7bba7): the new survivor is an address bit inverted at the
address pin of the slot-1 ID macro, which reads and writes through that one pin, so the
change permutes its rows (reasoned, not proved); the step that tries survivors for such
differences was ended by the kernel for memory::

    Out of memory: Killed process 27908 (yosys.bin) total-vm:17613836kB, anon-rss:15039624kB

about ten minutes into the run, while the base's hand-off sessions shared the machine (noticed:
the derivative's sign-off run needs the machine nearly to itself for its mutant proofs).

The failing item is the gpu_clk port-register skew at FF. At SS it is 34.5 ps (the
earliest register, ``u_reset_ctrl.gpu_reset``, 34.5 ps before the mean) and at TT 37.1
ps; at FF the latest, ``u_ingress.in_body[90]``, is 46.0 ps after the mean of 341.9 ps,
against 45.45 ps, and the port registers' arrivals span 321.5 to 387.9 ps. ``make
layout-targets`` reads the same figures from the final database. The late registers are
rasterizer-input registers of ingress, whose clock passes the ingress gate behind a chain
of 21 delay buffers that the tree builder put there. A trial on a copy of the final
database put the own clock sink buffers of ``in_body[89]`` and ``in_body[90]``
(``BUFx12f``) in SLVT: ``make layout-targets`` then read ``u_ingress.in_opcode[0]`` as the
latest at 45.8 ps, still two over. The seven latest port registers (385.3 to 387.9 ps at FF:
``in_body[89]``, ``in_body[90]``, ``in_opcode[0]`` to ``[3]`` and ``in_kind[0]``) each have
a clock sink buffer of their own, which the tree stage's slew pass added, on one branch,
``clkbuf_2_2_0_u_ingress.in_clk`` (11 pins). A second trial put those seven sink buffers and
the branch buffer in SLVT::

    layout_targets: gpu_clk fast port-register skew 41.8 ps (limit 45.45 ps) at u_ingress.in_body[90]$_DFF_P_/CLK, 383.7 ps against the mean 341.9 ps; insertion 321.5 to 383.7 ps over 249 port registers, 0 over ok
    layout_targets: gpu_clk slow port-register skew 34.5 ps (limit 45.45 ps) at u_reset_ctrl.gpu_reset$_DFF_P_/CLK, 569.1 ps against the mean 603.6 ps; insertion 569.1 to 613.8 ps over 249 port registers, 0 over ok

The latest register's clock then comes 11.7 ps earlier at SS (613.8 against 625.5 ps),
while ``in_body[89]`` kept 11.2 ps of setup after the setup swaps, so such a mend belongs
before the setup step, which can then take it back on the input paths. Neither trial was
laid out or signed off.

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

The recipe of ``level-signoff`` was stopped once the sign-off run was under way, and its
own checks and hand-off were run by hand from the same clone, side by side, to save time.
Results (commit of each named):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - commit
   * - ``scan-shift``
     - fail at the script's 30-minute limit (``FAIL vvp ran past 1800 s``); with the
       derivative's limit of 90 minutes, pass: 8 chains, 6 gpu_clk of 2,966 to 2,982
       flops and 2 fabric_clk of 1,373 and 1,381, 6,027 shift cycles, 0 wrong bits, in
       about 40 minutes
     - b15606a; 9117241
   * - ``four-state``
     - pass: 13 control outputs known after reset
     - b15606a
   * - ``power-ratio``
     - pass: idle 1.708 mW (6.5% of 26.364 mW), replay 10.066 mW (38.2%)
     - b15606a
   * - ``power-classes``
     - 17,795.9 um² of standard cells, 26.364 mW (sign-off's figure exactly), 1,476 hold
       buffers; the derivative has no bounds here
     - b15606a
   * - ``idle-sram-enables``
     - pass: 0 of 28 enable pins toggle
     - b15606a
   * - ``layout-targets``
     - fail: SLVT 5.27% (6,623 of 125,754), gpu_clk port-register skew 34.5 ps at SS and
       **46.0 ps at FF** (2 of 249 over), fabric_clk 34.3 and 19.0 ps
     - b15606a
   * - ``ir-map``
     - pass: 2.16% on VDD and 1.90% on VSS at 1.25 times full load
     - b15606a
   * - ``hold-view``
     - fail at global route (2 of 46 within 2 ps, up to 13.0 ps optimistic, on the ID
       macro's write data); the final stage agrees on 46 of 46 within 0.2 ps
     - b15606a
   * - ``handoff``, ``handoff-check``
     - hand-off written (GDS, LEF, Liberty of both modes at three corners, netlist,
       SPEF, SDCs, scan description, reports). Read-back: every model within 0.1 ps of
       the netlist and every hand-off SDC within 0.1 ps of the committed constraints,
       1,218 port checks for each mode and corner; it failed on the integration notes,
       whose pin map and supply pad tables were the base's only (``FAIL
       doc/integration.rst: the pin map table differs from the abstract``). The
       derivative's tables, printed by ``scripts/pin_map.py`` from its abstract, were added
       to the notes and the read-back was run again: ``handoff_check: pass (files, reports and
       pin map)``
     - 9117241; the second read-back with the integration notes of the commit that
       lands this record

A second ``power-ratio`` started by hand by mistake emptied the idle run's folder before
it was stopped; the idle power run was made again (``signoff run --only power`` with
``test=idle``, the same command as ``make power-runs``; ``power_mw`` 35.308 as before), and
``make idle-sram-enables`` and ``scripts/power_ratio.py`` read it again with the same
results, before the hand-off gathered its reports.

The derivative's own checks had not run before this run. Its hold repair left 1,476 hold
buffers (the base: 1,402), 400 of them on input ports.

Stage times
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage (``otley_vsr_2k``, 7 threads)
     - time
   * - recovery: extraction, setup swaps (416 s) and power recovery
     - 25 min for the recovery session
   * - hold ECO: edits / route of 44 nets / extraction
     - 9 min / 41 min (peak 23.5 GB) / 11 min
   * - final stage and GDS
     - about 8 min
   * - sign-off run
     - 2 h 8 min

Base
----

The base ran ``make signoff-otley_vsr`` in r37's clone brought to 48be9ec. Its recovery
stage reran, since its script changed, and the setup step changed nothing
(``setup_swap: 0 endpoints under 5.0 ps at SS``); the recovery, hold ECO and final
databases came out as r37's, and the sign-off run gave the same figures::

    SIGNOFF PASS otley_vsr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.010029 hold_slack_ns=0.00136 cell_area_um2=11588 power_mw=58.21

Every own check passed but the global-route hold view (the listed miss), and the hand-off
set was written and read back. At b15606a, ``make final`` in the same clone reran only the
hold ECO stage (``0 endpoints below 0.00 ps``, ``0 tie cell loads over 320 ps of slew``,
recovery database copied through), and the final stage reported ``inputs unchanged``: the
base's final database at b15606a has the same MD5 sum as the one signed off at 48be9ec.
