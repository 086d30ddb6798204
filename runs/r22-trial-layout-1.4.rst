r22: the first layout with the release 1.4 levers
=================================================

The RTL of release 1.3 (8c58210) was laid out again with the flow of commit 4e24e46,
from synthesis to the final stage at 8 threads, and the whole sign-off configuration ran
on the result (``signoff run signoff/otley_vsr.toml -j 8``, not recorded). Synthesis gave
the same netlist as release 1.3's, apart from the source paths in its attributes. The
changes against release 1.3 were:

- the SRAM check margin in ``constraints/func.sdc`` and ``constraints/shift.sdc``,
- the SDC read after the parasitics in the repair, global-route and final sessions, and
  no minimum delay on the data inputs,
- a smaller clock tree (BUFx6f branch buffers, leaves of 20 sinks within 50 um, the slew
  passes at 45 ps at SS),
- hold repair to 0 on placement estimates, with ``HB4xp67_ASAP7_75t_R`` allowed to the
  hold repair alone.

Sign-off
--------

::

    FAIL  slack        40 of 42 items passed, 291 s
            fail hold/func/SS: -0.002278 ns (at least 0), scan_in[5] to u_record.rec_wr_tag[162]$_DFF_P_/SI; 1 of 33586 endpoints miss, by 0.002278 ns in all
            fail hold/shift/SS: -0.002278 ns (at least 0), scan_in[5] to u_record.rec_wr_tag[162]$_DFF_P_/SI; 1 of 33582 endpoints miss, by 0.002278 ns in all
    FAIL  clocks       13 of 16 items passed, 660 s
            fail port_skew/func/SS/gpu_clk: 0.10464 ns (at most 0.04545), u_reset_ctrl.gpu_reset$_DFF_P_/CLK at 0.5879, mean 0.4833; 100 of 247 port registers over
            fail port_skew/func/TT/gpu_clk: 0.075886 ns (at most 0.04545), u_reset_ctrl.gpu_reset$_DFF_P_/CLK at 0.4187, mean 0.3428; 100 of 247 port registers over
            fail port_skew/func/FF/gpu_clk: 0.059399 ns (at most 0.04545), u_reset_ctrl.gpu_reset$_DFF_P_/CLK at 0.3234, mean 0.264; 1 of 247 port registers over
    figures: ... cell_area_um2=11703 wire_length_um=5.9188e+05 power_mw=59.089 period_ns=0.909 setup_slack_ns=0.019447 hold_slack_ns=-0.002278 ...
    SIGNOFF FAIL otley_vsr (not signed off): 27 passed; failed: slack, clocks, record

Every other check passed, frozen against release 1.3's floorplan among them. The record
check failed because the figures differ from release 1.3's in ``runs/signoff.csv``, as
they must on a new layout.

Where the power and area went
-----------------------------

``scripts/power_classes.py`` on the final netlist and sign-off's power table, against
release 1.3 (run r21). Power is in mW at TT on the workload.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 cells
     - r22 cells
     - release 1.3 um²
     - r22 um²
     - release 1.3 mW
     - r22 mW
   * - clock tree buffers
     - 2,575
     - 2,269
     - 593.4 with the gates
     - 364.2
     - 8.468 with the gates
     - 6.272
   * - hold buffers
     - 4,689
     - 2,492
     - 341.9
     - 254.2
     - 0.666
     - 0.182
   * - standard cells
     - 79,631
     - 77,150
     - 11,983.6
     - 11,703.1
     - 27.731
     - 25.278

Standard-cell power is 8.8% below release 1.3's, inside the 5% target. Area is 2.3%
below, short of the 3% target (11,623 um²), and the hold buffers are 149 over the
target of 2,343.

The flow's hold view
--------------------

``make hold-view`` compared the flow's hold slacks at FF with sign-off's on its 20 worst
endpoints of each mode and the worst paths from ``scan_in[5]``, ``rast_data[76]`` and
``scan_in[3]``. The final stage, which now reads its SPEF before the SDC, agreed on all
46 within 0.5 ps. The global-route stage read every one of them 3.4 to 21.3 ps more
optimistic than sign-off, the register paths by 3.4 to 9.4 ps and the input paths by up
to 21.3 ps. The difference is the clock tree's arrivals on global-route parasitics
against the extracted ones, not the reference register: both sessions pick the register
nearest their own mean. The 9 ps hold margin at global route covers the register paths,
and the 2.3 ps miss at SS is the input path that moved most.

Causes and fixes
----------------

The port-skew misses are 96 shader output registers on ``u_replay.out_clk`` (74 ps after
the registers' mean at SS on placement estimates) and the reset controller's registers on
the free clock (104 ps after it). The tree builder puts delay buffers ahead of a unit gate,
or ahead of the registers of a net that also feeds gates, to balance it against the rest
of its tree, and with the smaller buffers those chains overshoot. The repair stage's
per-register trim could not move them, since each step added 96 loads to one upper net.
The tree stage now moves each unit gate, and each such register group, whose registers are
more than 15 ps late up its buffer chain, and keeps the move only where it brings them
nearer the mean.

For the hold buffers and the area, flops whose setup paths keep the margin take the RVT
flavour before hold repair, and the scan-enable tree takes leaves of 64 pins (585 buffers
and 65 um² here). The threshold-recovery stage after routing (``flow/recover.tcl``) and
the pin-access join after detailed routing (``flow/pin_access.tcl``) join the flow in the
next run.

Not run here: the own checks, the power runs of the idle and replay benches, and the
hand-off set.
