r33: the global-route estimate against the extraction, net by net
=================================================================

A measurement on trial r28's databases, not a flow change. Run r29 split the global-route
hold view's optimism at FF by part of the check and left the estimate's wire lengths and
slews to be compared with the extraction. Here the worst hold path at FF into 40 endpoints
was timed in three views of one layout. The endpoints are the 23 that r29 compared (six of
them in its table) and the 23 that ``make hold-view`` compares on r28, six of them shared.
The views are:

- global route: ``groute.odb`` with ``estimate_parasitics -global_routing`` and the
  constraints read between two estimates, as ``flow/groute.tcl`` ends;
- routed: ``route.odb`` with ``route.spef`` from ``flow/route_spef.tcl``, the same netlist
  as ``groute.odb`` with its detailed wires;
- final: ``final.odb`` with ``final.spef``, as ``flow/final.tcl``.

Each view was written by ``scripts/hold_path_parasitics.tcl``, which reports the paths
with both clock paths, lists the nets on them and writes the wire length of every net with
``report_wire_length`` (from the guides of ``groute.odb`` with ``-global_route``, from the
routed wires with ``-detailed_route``). Two views at a time were compared by
``scripts/hold_parasitics_compare.py``, which takes the capacitance of every net and the
resistance from its driver to each sink from the view's SPEF. For the estimate that is the
SPEF that ``estimate_parasitics -spef_file`` writes. The shift paths stay in view as in
the flow (``scan_en`` case analysis removed). The final view matches sign-off's FF table
to 0.01 ps on all 40 except the three input-port paths (0.8 ps, the reference register of
r18). The routed view matches the final one within 0.2 ps except on the four macro inputs,
where the recovery stage's threshold swaps add 3.3 to 4.0 ps, so the comparison below is
between the global-route and routed views, on the same netlist.

Where the difference arises
---------------------------

Over the 40 endpoints the global-route slack exceeds the routed one by -3.9 to +12.7 ps
(mean +4.2). The launch clock reads 6.7 to 13.1 ps slower at global route and the capture
clock 4.5 to 15.6 ps slower, and the data path up to 12.6 ps slower. To separate the
nets, a third SPEF was written by ``scripts/merge_spef_nets.py``: the estimate with the 84
data-path nets taken from ``route.spef``. Read back on ``groute.odb`` it splits each
difference into the data nets' own parasitics, the clock nets' parasitics (the rest), and
the estimate's own reading back from SPEF, which is 0.1 to 1.6 ps more pessimistic for
hold than the estimate kept in memory.

.. list-table::
   :header-rows: 1

   * - endpoint (start)
     - slack, global route / routed
     - difference
     - launch clock
     - data path (wire, cells)
     - capture clock
     - data nets
     - clock nets
   * - ``u_record.rec_wr_tag[134]/SI`` (``scan_in[5]``)
     - 40.6 / 28.0 ps
     - +12.6 ps
     - +9.3 ps
     - +12.6 ps (+3.0, +9.6)
     - -11.2 ps
     - +14.3 ps
     - -2.1 ps
   * - ``u_record.s5_tag[21]/SI``
     - 21.5 / 23.4 ps
     - -1.9 ps
     - +10.7 ps
     - +0.5 ps (+0.1, +0.4)
     - -13.4 ps
     - -0.1 ps
     - -1.9 ps
   * - ``u_replay.spare_data[87]/SI`` (``scan_in[1]``)
     - 52.1 / 46.4 ps
     - +5.7 ps
     - +9.3 ps
     - +7.9 ps (+1.8, +6.2)
     - -11.8 ps
     - +7.3 ps
     - -2.8 ps
   * - ``u_id_store.g_word[1].value[16]/D``
     - 23.2 / 18.8 ps
     - +4.5 ps
     - +9.0 ps
     - +10.7 ps (+0.2, +10.6)
     - -15.6 ps
     - +9.7 ps
     - -6.3 ps
   * - ``u_ingress.g_queue[1].entry_attr[38]/D``
     - 20.9 / 17.2 ps
     - +3.7 ps
     - +12.0 ps
     - +4.8 ps (+0.2, +4.5)
     - -14.0 ps
     - +3.7 ps
     - -0.7 ps
   * - ``u_tile_store.g_depth[2]`` macro ``wdata_in[14]``
     - 9.7 / 8.3 ps
     - +1.4 ps
     - +8.0 ps
     - +5.0 ps (+2.3, +2.7)
     - -12.3 ps
     - +3.6 ps
     - -3.3 ps
   * - ``u_record.s6_tag[135]/SI`` (sign-off's worst)
     - 9.3 / 1.5 ps
     - +7.7 ps
     - +10.2 ps
     - +2.2 ps (+0.2, +2.1)
     - -5.5 ps
     - +2.0 ps
     - +5.3 ps
   * - ``u_record.s6_tag[143]/D``
     - 13.6 / 3.7 ps
     - +9.9 ps
     - +13.1 ps
     - +2.3 ps (0.0, +2.3)
     - -6.0 ps
     - +1.3 ps
     - +8.2 ps
   * - ``u_record.s6_tag[137]/D``
     - 17.3 / 5.1 ps
     - +12.1 ps
     - +13.0 ps
     - +3.1 ps (0.0, +3.1)
     - -4.5 ps
     - +2.1 ps
     - +9.5 ps
   * - ``u_record.s6_tag[139]/D``
     - 17.9 / 5.3 ps
     - +12.7 ps
     - +12.9 ps
     - +3.6 ps (0.0, +3.6)
     - -4.5 ps
     - +2.4 ps
     - +9.3 ps

A positive figure is optimism at global route. The launch, data and capture columns leave
out the reconvergence pessimism and the library hold (each under 2 ps). The data-net and
clock-net columns add up to the difference with the reading back. The first six rows are
r29's table, which read +17.4, +11.7, +9.6, +7.3, +6.8 and +6.6 ps on release 1.4's
databases.

The data path reads slower through its cells, not its wires. Over the 40 paths the wire
delays add -0.7 to +3.0 ps (mean +0.3) and the cell delays -1.1 to +10.6 ps (mean +3.0).
The resistance from driver to sink is 1.17 times the extraction's on the median data hop,
and the 87 data hops' wire delays sum to 113.8 ps against 101.8 ps. The cells are slower
because they drive more capacitance, and the larger output slew then slows the next cell.
The slews at the sinks of the data hops read a median 1.2 ps and up to 18.8 ps slower (76.3
against 57.5 ps at ``u_record.rec_wr_tag[134]/SI``), which on the scan-in paths also
raises the library hold by up to 1.9 ps. The extra capacitance has two sources:

- Length on short nets. The global router counts length in whole grid cells of 0.57 um, so
  a short net reads one or more grid pitches where the routed wire is a fraction of one.
  On the 58 data nets under 5 um (routed) the estimate is 1.62 times as long and its
  capacitance 1.72 times the extraction's. Over the whole design the ratio is 2.03 in
  length and 2.02 in capacitance for the 41,149 nets under 2 um, and falls to 1.14 in
  length and 1.01 in capacitance above 50 um.
- Capacitance per micron on some long nets. Eight of the twelve data nets over 20 um carry
  1.2 to 1.9 times the extracted capacitance on lengths within 10%. The three that run
  mostly on M5 (``net6901`` and ``net6897`` from the scan-in input buffers, and the net
  from ``u_ingress.id_wr_id[16]``) extract at 0.093 to 0.115 fF/um against the platform's
  0.172 fF/um on M5. The other four agree within 7%. Over the whole design the extraction
  reads more per micron than the estimate on nets over 20 um (0.175 to 0.179 against 0.157
  to 0.161 fF/um), so no single value per layer suits both, which fits r29's finding
  that a fitted layer capacitance did not help.

On r28 the clock paths no longer cancel on the worst endpoints. For the S5-to-S6 tag
registers the launch branch (through ``delaynet_35_gpu_clk`` and the S5 gate) reads 13 ps
slower at global route and the capture branch (the S6 gate) only 4.5 to 6 ps slower. The
estimate has one capacitance per micron for each layer, while the extraction's depends on
the neighbours, so some clock nets extract heavier than estimated
(``clknet_0_u_record.s6_clk``: 12.8 fF estimated, 14.6 fF extracted, 9.4 fF of it
coupling) and others lighter (``delaynet_35_gpu_clk``: 10.4 fF against 7.1 fF). The
branch mismatch is 8.2 to 9.5 ps of those endpoints' 9.9 to 12.7 ps.

The hold margin at global route
-------------------------------

Over the flow's own tables (``groute_hold_fast.tsv`` against ``final_hold_fast.tsv``),
the 125 endpoints below 10 ps at the final stage read on average 2.8 ps more optimistic at
global route, 9.9 ps at the 95th percentile and 12.7 ps at most, and 7 of them more than 9
ps. Below 30 ps (15,069 endpoints) the mean is +0.7 ps and 868 endpoints read more than 2
ps pessimistic, so the error is per net in both directions, and the tight endpoints are
those where it fell optimistic. The 9 ps margin of the global-route hold repair
(``HOLD_MARGIN`` plus 3) covers about 95% of them. Trial r28 closed hold at FF without its
hold ECO (``hold_eco: 0 endpoints below 0.00 ps``) only because the seven endpoints above
9 ps, all S6 tag registers fed from S5 and so on the clock-branch mismatch above, had 13.6
to 19.2 ps at global route. An endpoint left at 9 ps that meets the worst error seen here
would read -3.7 ps after routing and rely on the hold ECO stage. A wider margin would put hold cells on every short path, and a layer capacitance
cannot fix a length error on short nets, so the global-route view stays a listed miss and
the hold ECO after routing stays in the flow. What would bring the view closer is an
estimate of short nets nearer their routed length; that was not tried.

Tool lines
----------

The estimate's and the router's lengths of the net from ``u_record.rec_wr_tag[135]/QN``
(``lengths.csv`` of each view)::

    grt: _006871_ 5.13 3 6 0 2.28 2.85 0 0 0 0 0 0 0
    drt: _006871_ 1.769 3 6 0 0.761 1.008 0 0 0 0 0 0 0

Its capacitance is 0.74 fF estimated against 0.25 fF extracted. The whole design at global
route (``groute.log``) and at sign-off::

    [INFO GRT-0018] Total wirelength: 733788 um
    figures: ... wire_length_um=5.9007e+05 ...

The start of ``u_id_store.g_word[1].value[16]/D``'s data path at global route, then
routed (``paths.rpt``; cap in fF, slew and delay in ps)::

     2    5.5639   42.6002   50.4296  291.8269 ^ u_ingress.id_wr_id[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                   42.6050    0.2285  292.0554 ^ hold7683/A (HB4xp67_ASAP7_75t_R)
     1    0.8872   16.6799   46.6896  338.7450 ^ hold7683/Y (HB4xp67_ASAP7_75t_R)

     2    3.8787   32.8768   45.5144  277.8757 ^ u_ingress.id_wr_id[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                   32.8802    0.1595  278.0352 ^ hold7683/A (HB4xp67_ASAP7_75t_R)
     1    0.6445   14.2738   42.3035  320.3387 ^ hold7683/Y (HB4xp67_ASAP7_75t_R)

How it was run
--------------

The five databases and SPEF files were copied from r28's build folder into a scratch
folder. Each view is one OpenROAD 26Q2 session at 1 to 4 threads, with ``PLATFORM_DIR``,
``SLOW_LIBS``, ``FAST_LIBS``, ``SDC`` and ``CLOCK_LAYERS`` set as ``flow/flow.mk`` sets
them (``endpoints.txt`` holds the 40 endpoint pins)::

    VIEW_DB=groute.odb VIEW_SPEF=global_route VIEW_ENDPOINTS=endpoints.txt VIEW_OUT=groute \
      openroad -threads 2 -no_init -exit scripts/hold_path_parasitics.tcl
    VIEW_DB=route.odb VIEW_SPEF=route.spef VIEW_ENDPOINTS=endpoints.txt VIEW_OUT=route \
      openroad -threads 4 -no_init -exit scripts/hold_path_parasitics.tcl
    python3 scripts/hold_parasitics_compare.py --endpoints endpoints.txt --data-nets data_nets.txt \
      --view groute groute groute/parasitics_fast.spef --view route route route.spef
    python3 scripts/merge_spef_nets.py --base groute/parasitics_fast.spef --donor route.spef \
      --nets data_nets.txt --out hybrid_data.spef
    VIEW_DB=groute.odb VIEW_SPEF=hybrid_data.spef VIEW_ENDPOINTS=endpoints.txt VIEW_OUT=hybrid_data \
      openroad -threads 2 -no_init -exit scripts/hold_path_parasitics.tcl

The final view is the second command on ``final.odb`` and ``final.spef``, and the estimate
read back is the last on ``groute/parasitics_fast.spef``. The split by nets compares the
estimate read back with ``hybrid_data``, and ``hybrid_data`` with ``route``.

Each of the three scripts was seen to fail once on a bad input: a pin that does not exist
(``hold_path_parasitics: FAIL no pin u_record.no_such_flop/D``), an endpoint missing from
a view and a net missing from the donor SPEF.

Not checked
-----------

Only the FF corner and the functional constraints with the shift paths kept in view were
timed. The clock nets were not swapped as a set of their own, so their share is the
remainder after the data nets and the reading back. The estimate's pin stubs were not
separated from its routed segments. Release 1.4's databases and the derivative were not
compared. In ``groute.log`` the global router reports ``[INFO GRT-0019] Found 0 clock
nets.`` because the constraints are read after it runs, and 1,776 of the 2,435 clock nets
of the routed database carry most of their length on M2 to M4, while ``flow/groute.tcl``
says that clock nets route on M5 and M6. That was not followed further.
