r18: input hold in the flow's sessions, and the own IR and port-skew checks
===========================================================================

The layout of 0586df4 (the first with the port-register trim, not recorded) missed hold
from the data inputs at FF on 62 paths, by up to 16.4 ps, in sign-off's ``slack`` check,
while the flow's repair and global-route sessions read every hold path as met and its
final session read -4.3 ps on 2 endpoints. Three of those paths were timed again on that
layout and its ``final.spef`` in sessions set up as ``flow/final.tcl`` sets them up (slow
and fast libraries as two corners, ``constraints/func.sdc`` with the tree built, then the
SPEF), and in the same sessions with the SDC read after the parasitics. Sign-off's
figures are from its own run on that layout (``timing/func/FF/hold.rpt``). All sessions
ran with OpenROAD 26Q2 at 1 or 2 threads. The release keeps its 25 ps input hold margin.

Input hold: the reference register
----------------------------------

Both views launch an input at the clock arrival of one register, which the SDC's
``at_mean_arrival`` picks as the register nearest the mean arrival when the SDC is read.
Sign-off reads its SPEF first and has one corner a session. The flow's sessions read the
SDC before any parasitics (``flow/repair.tcl`` and ``flow/groute.tcl`` before
``estimate_parasitics``, ``flow/final.tcl`` before ``read_spef``), so the register is
picked on a tree without wire load, over both corners::

    view: reference gpu_clk,u_plane.plane_dzdx[22]$_DFF_P_/CLK          (flow, final session)
    sdc   set_input_delay ... -reference_pin pins:u_w_fifo.g_entry[7].word[11]$_DFF_P_/CLK   (sign-off, FF)

With the routed wires, the flow's register is 12.9 ps late on the mean at FF:

.. list-table::
   :header-rows: 1

   * - register, midway between early and late arrival
     - SS
     - FF
   * - mean of the 13,049 ``gpu_clk`` registers
     - 496.8 ps
     - 277.0 ps
   * - ``u_plane.plane_dzdx[22]``, the flow's reference
     - 511.1 ps
     - 289.9 ps
   * - ``u_w_fifo.g_entry[7].word[11]``, sign-off's reference at FF
     - 497.0 ps
     - 277.0 ps

The same FF path in both views, ``scan_in[5]`` to ``u_record.s6_tag[147]/SI``, in the
flow's final session (ps)::

                       10.7652    1.4417  269.5417 ^ u_plane.plane_dzdx[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000  269.5417 v input external delay
                                          301.6715   data arrival time
                       10.4377    0.4853  295.0153 ^ u_record.s6_tag[147]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  8.0000  303.0153   clock uncertainty
                                  0.0000  303.0153   clock reconvergence pessimism
                                  2.9382  305.9536   library hold time
                                           -4.2820   slack (VIOLATED)

and in sign-off's (ns)::

                        0.0117    0.0014    0.2575 ^ u_w_fifo.g_entry[7].word[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2575 v input external delay
                                            0.2896   data arrival time
                        0.0104    0.0005    0.2950 ^ u_record.s6_tag[147]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.3030   clock uncertainty
                                  0.0000    0.3030   clock reconvergence pessimism
                                  0.0029    0.3060   library hold time
                                           -0.0164   slack (VIOLATED)

Everything else agrees. Both views propagate the clocks through the same tree (the
capture clock reaches ``s6_tag[147]`` at 295.0 ps in each), take the same FF libraries
and the SDC's 5% early and late derates, credit no reconvergence pessimism on a port
path, and give the data 32.1 ps from the reference pin to the flop. The flow's SPEF and
sign-off's own extraction use the kit's one set of rules and give the same delays to
within 0.6 ps on these paths. The launch alone differs, by 12.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - hold slack at FF, ps
     - ``scan_in[5]`` to ``u_record.s6_tag[147]/SI``
     - ``rast_data[76]`` to ``u_ingress.in_body[76]/D``
     - ``scan_in[3]`` to ``u_replay.shd_data[49]/SI``
     - endpoints below 0
   * - repair session (SDC, then placement estimates, on ``repair.odb``)
     - +16.8
     - +10.1
     - +11.9
     - 0 (the stage's report)
   * - final session (SDC, then ``final.spef``)
     - -4.3
     - +1.0
     - -0.1
     - 2
   * - ``final.spef``, then the SDC, both corners
     - -16.3
     - -11.1
     - -12.1
     - 61
   * - ``final.spef``, then the SDC, FF alone
     - -16.4
     - -11.1
     - -12.2
     - 62
   * - sign-off ``slack``, func, FF
     - -16.4
     - -11.1
     - -11.6
     - 62

In the repair session the same register sits 16.9 ps after the mean at FF (301.4 against
284.5 ps on placement estimates), which is how repair fixed hold on the input paths to a
launch that sign-off does not use. Read after the SPEF, the flow picks
``u_w_fifo.g_entry[3].word[70]`` over both corners and agrees with sign-off to 0.1 ps on
the worst path.

The next layout change should read the SDC after the parasitics in the repair,
global-route and final sessions, and read it again after the port-register trim, which
moves registers on the tree. The input paths then need no margin beyond the stage's own,
and the 25 ps minimum delay on them (b20d0df) can go. Not checked: the shift mode in the
flow's view (sign-off read the same 62 paths there), and a rebuild with the change.

Static IR analysis (``make ir``)
--------------------------------

``make ir`` now analyses the routed layout (``final.odb``) with the workload's activity
from ``make power-runs``, the kit's typical views for the standard cells, the SRAM views
without power groups (``make macro-views``) and each macro at the specification's
full-load power. It fails above 2.4% of the supply on either rail at full load (3% at
1.25 times), and where an input is missing, the activity covers less than 95% of the
pins, a supply pin lies under no bump of its rail in ``bumps.txt`` or a bump has no pin.
On the r17 layout:

::

    ir: full load 61.33 mW: standard cells 27.73 mW from 292361 of 292361 pins' workload activity, macros 33.60 mW
    ir: VDD worst static drop 12.18 mV, 1.74% of 0.70 V at 61.33 mW (limit 2.4%); 2.17% at 1.25 times full load (limit 3%) ok
    ir: VSS worst static drop 9.83 mV, 1.40% of 0.70 V at 61.33 mW (limit 2.4%); 1.75% at 1.25 times full load (limit 3%) ok

Sign-off's ``ir`` check read 1.75% and 1.41% at 61.55 mW on the same layout, with the
same worst point (``clock_macro_buffer_11``). The run takes about 4 minutes. Without the
activity of ``make power-runs`` it stops::

    ir: FAIL no .../power_workload/activity/activity.tcl (the routed layout and its SPEF, the workload's activity from make power-runs, the bump array, and the typical views with the SRAM views from make macro-views)

With the bump array moved one column west (every x less 50 um), so that each rail's
bumps stand over the other rail's straps, it stops::

    ir: FAIL the VDD pin at x 42.08 um, y 17.56 to 42.56 um lies under no VDD bump of .../bumps_shifted.txt

With the kit's SRAM views, which carry 1.345 pJ on every clock edge, the same run read

::

    ir: full load 61.33 mW: standard cells 27.73 mW from 292361 of 292361 pins' workload activity, macros 33.60 mW
    ir: VDD worst static drop 21.74 mV, 3.11% of 0.70 V at 61.33 mW (limit 2.4%); 3.88% at 1.25 times full load (limit 3%) FAIL
    ir: VSS worst static drop 18.71 mV, 2.67% of 0.70 V at 61.33 mW (limit 2.4%); 3.34% at 1.25 times full load (limit 3%) FAIL

near sign-off's r14 figure with those views (3.27% and 2.67%). The solver's total counted
only the set macro power, but the views' own energy reached the drop, so the script reads
the views without power groups, as sign-off does.

The earlier script read the placed database with a flat input activity of 0.2 and judged
nothing. On the r17 routed layout it read 5.68% on VDD and 5.59% on VSS at 198.5 mW of
vectorless power, which scales to sign-off's figure at 61.55 mW. The 86% that the power
and IR report gave for it on a routed database was not reproduced with this OpenROAD.
Without the resistance that the script gives M8 and M9, the analysis stops::

    [WARNING PSM-0020] M8 has zero resistance.
    [WARNING PSM-0020] M9 has zero resistance.
    [ERROR PSM-0021] Resistance map constains invalid values.

Port-register skew (``make layout-targets``)
--------------------------------------------

The script printed a spread of insertion delays over every endpoint of an input path and
every launching register of an output path, on placement estimates: 99.4 ps at
``gpu_clk`` and 311.2 ps at ``fabric_clk`` at SS on r17. The ends of those spreads were
clock-gate enables driven from ports, whose clock pins sit near the roots:

.. list-table::
   :header-rows: 1

   * - pin
     - port
     - clock arrival at SS
   * - ``u_ingress.u_in_gate.u_icg/ENA``
     - ``rast_valid``
     - 389.9 ps
   * - ``u_replay.u_out_gate.u_icg/ENA``
     - ``shd_ready``
     - 395.1 ps
   * - ``u_fabric_root_gate.u_icg/ENA``
     - ``axi_rvalid``
     - 75.4 ps
   * - ``u_axi_manager.g_r_hold[0].u_r_gate.u_icg/ENA``, ``g_r_hold[1]``
     - ``axi_rvalid``
     - 232.3 ps
   * - ``u_axi_manager.u_w_gate``, ``u_ar_gate``, ``u_aw_gate`` enables
     - ``axi_wready``, ``axi_arready``, ``axi_awready``
     - 240.6, 259.1, 268.9 ps

Without them the registers spanned 461.0 to 489.3 ps at ``gpu_clk`` and 332.6 to
386.6 ps at ``fabric_clk``. The figure also took the capture clock's early arrival rather
than the midpoint, left out the registers of the scan ports, and counted a register once
for each path that reached it. No reset synchronizer was among its registers. The script now finds the port registers by
their fan-in and fan-out to the ports (clock gates and macros excluded), takes each one's
arrival midway between early and late, reads the routed layout's SPEF before the SDC, and
judges the largest distance from the mean of every register on the clock against 5% of
the period at SS and FF. The utilization line, which had no limit, is gone. On r17:

::

    layout_targets: slvt_share 9.46% (7529 of 79628 standard cells, limit 25%) ok
    layout_targets: gpu_clk slow port-register skew 18.8 ps (limit 45.45 ps) at u_replay.u_rank.lookup_count[7][1]$_DFF_P_/CLK, 481.0 ps against the mean 499.9 ps; insertion 481.0 to 518.1 ps over 247 port registers, 0 over ok
    layout_targets: gpu_clk fast port-register skew 19.4 ps (limit 45.45 ps) at u_ingress.in_body[36]$_DFF_P_/CLK, 298.1 ps against the mean 278.7 ps; insertion 265.2 to 298.1 ps over 247 port registers, 0 over ok
    layout_targets: fabric_clk slow port-register skew 31.3 ps (limit 62.50 ps) at u_ar_fifo.rd_gray[2]$_SDFF_PN0_/CLK, 396.0 ps against the mean 364.7 ps; insertion 358.1 to 396.0 ps over 577 port registers, 0 over ok
    layout_targets: fabric_clk fast port-register skew 36.5 ps (limit 62.50 ps) at u_ar_fifo.rd_gray[2]$_SDFF_PN0_/CLK, 236.3 ps against the mean 199.8 ps; insertion 192.6 to 236.3 ps over 577 port registers, 0 over ok

These equal sign-off's ``clocks`` check on the same layout at SS and FF (registers, means
and worst registers alike). The run takes about 6 minutes at 2 threads. On ``stitch.odb`` of r17,
before the port-register trim, it fails::

    layout_targets: slvt_share 9.88% (7391 of 74789 standard cells, limit 25%) ok
    layout_targets: gpu_clk slow port-register skew 94.8 ps (limit 45.45 ps) at u_ingress.ready_q$_SDFF_PP1_/CLK, 611.8 ps against the mean 517.0 ps; insertion 491.1 to 611.8 ps over 247 port registers, 8 over FAIL
    layout_targets: gpu_clk fast port-register skew 71.9 ps (limit 45.45 ps) at u_ingress.ready_q$_SDFF_PP1_/CLK, 377.9 ps against the mean 306.0 ps; insertion 283.6 to 377.9 ps over 247 port registers, 5 over FAIL
    layout_targets: fabric_clk slow port-register skew 31.4 ps (limit 62.50 ps) at u_w_fifo.rd_empty$_SDFF_PN1_/CLK, 403.3 ps against the mean 371.9 ps; insertion 361.4 to 403.3 ps over 577 port registers, 0 over ok
    layout_targets: fabric_clk fast port-register skew 31.9 ps (limit 62.50 ps) at u_w_fifo.rd_empty$_SDFF_PN1_/CLK, 241.6 ps against the mean 209.7 ps; insertion 198.5 to 241.6 ps over 577 port registers, 0 over ok

The stitched database is not routed, so placement estimates stand in for the SPEF there.
A routed database without a readable SPEF, or one whose clock ports drive registers
directly, fails without a figure.
