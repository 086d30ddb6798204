r21: where the standard-cell power and area of release 1.3 go
==============================================================

Release 1.3 draws 27.73 mW in its standard cells at TT on the workload and places
11,984 um² of them. This run splits both figures by class with
``scripts/power_classes.py``, so that the next layout can be judged by the same script.
It reads the routed netlist of the ECO (``build/eco/eco.v``) and sign-off's per-instance
power of run r20 (release 1.3, commit bb16975), as the release build holds them. The power
table is the one of ``make power-runs`` for the workload (``build/signoff/eco/power_workload``),
which is identical byte for byte to the table of r20's whole sign-off run. No flow stage
and no sign-off check was run::

    python3 scripts/power_classes.py --netlist build/eco/eco.v \
      --power build/signoff/eco/power_workload/power/instances.tsv \
      --report build/signoff/eco/power_workload/report.json \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
            $FLOW_HOME/platforms/asap7/lef/{fakeregfile_128x64,fakeregfile_64x64,fakeram_256x64}.lef \
      --max-power-mw 27.74 --max-area-um2 11984 --max-hold-buffers 4689 --rst table.rst

    power_classes: standard-cell power 27.731 mW in the table, sign-off 27.731 mW (61.545 less 33.814 mW of macros)
    power_classes: standard-cell power 27.731 mW, at most 27.74 mW: pass
    power_classes: standard-cell area 11983.6 um2, at most 11984 um2: pass
    power_classes: hold buffers 4689, at most 4689: pass

The script takes about 7 seconds.

Classes
-------

The classes are found from the netlist's connections, with the LEF pin directions, and
from the names that the RTL and each flow step give the cells:

- The clock tree is every buffer and inverter reached from a clock port through buffers,
  inverters and clock gates. A clock port is an input port that reaches a register clock
  pin that way. The tree is split at the root gates (``u_gpu_root_gate`` and
  ``u_fabric_root_gate``, the two ``vsr_clock_gate`` instances of the top level): the
  trunk above them, the free clock beside them, the trees below them, and the tree below
  the one gate on the free clock (``u_ingress.u_in_gate``). Buffers that drive only macro
  pins (``clock_macro_buffer_*``) and the tree stage's and repair stage's one-register
  buffers (``clock_sink_buffer_*``, ``clock_port_trim_*``) are rows of their own.
- Registers take the unit of the first level of their instance name. Synthesized logic
  lost the hierarchy in its names (``_067505_``), so a logic cell takes the unit of most
  of its loads, back from the registers, macros and gates; a cell that reaches only output
  ports takes its drivers' unit. The 31 cells of ``top`` are the root gates' enable terms.
- Hold buffers are the ``hold*`` cells of ``repair_timing -hold`` and the ECO's three
  ``eco_sram_hold_*``. A chain is a set of hold buffers joined output to input. It counts
  at the input ports where its start is driven by a port, through port and repair
  buffers; at SRAM pins where one of its ends is a macro pin; as scan Q to SI where every
  end is an SI pin; and as register to register otherwise.
- Other flow buffers go by the name that their step gives them, and any cell that no
  class takes stops the script.

The table
---------

Power is in mW at TT on the workload, area in um², and the last two columns give the
SLVT, LVT and RVT shares in percent. The table is written by the script (``--rst``).
Macros, fillers and taps are listed below the standard-cell total and are not part of it.
The hold buffers form 544 chains at the input ports, 90 at SRAM pins, 650 from scan Q to
SI and 1,591 between registers.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area um2
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - SLVT/LVT/RVT % cells
     - SLVT/LVT/RVT % area
   * - clock tree: trunk to the root gates
     - 4
     - 0.9
     - 0.024
     - 0.009
     - 0.000
     - 0.033
     - 0/100/0
     - 0/100/0
   * - clock tree: free clock (no gate above)
     - 76
     - 17.7
     - 0.457
     - 0.188
     - 0.000
     - 0.646
     - 0/100/0
     - 0/100/0
   * - clock tree: below the root gates
     - 2428
     - 531.3
     - 3.730
     - 3.266
     - 0.013
     - 7.009
     - 0/100/0
     - 0/100/0
   * - clock tree: below gates on the free clock
     - 17
     - 4.0
     - 0.110
     - 0.057
     - 0.000
     - 0.166
     - 0/100/0
     - 0/100/0
   * - clock tree: macro clock buffers
     - 14
     - 3.3
     - 0.090
     - 0.351
     - 0.000
     - 0.442
     - 0/100/0
     - 0/100/0
   * - clock tree: slew and port-trim buffers
     - 36
     - 4.2
     - 0.078
     - 0.010
     - 0.000
     - 0.088
     - 0/100/0
     - 0/100/0
   * - clock gates: root
     - 2
     - 0.5
     - 0.002
     - 0.004
     - 0.000
     - 0.006
     - 0/0/100
     - 0/0/100
   * - clock gates: units
     - 120
     - 31.5
     - 0.063
     - 0.015
     - 0.000
     - 0.078
     - 0/0/100
     - 0/0/100
   * - registers: u_ar_fifo
     - 179
     - 65.2
     - 0.037
     - 0.001
     - 0.001
     - 0.039
     - 0/100/0
     - 0/100/0
   * - registers: u_aw_fifo
     - 171
     - 62.3
     - 0.040
     - 0.002
     - 0.000
     - 0.042
     - 0/100/0
     - 0/100/0
   * - registers: u_axi_manager
     - 547
     - 199.4
     - 0.285
     - 0.024
     - 0.002
     - 0.310
     - 0/100/0
     - 0/100/0
   * - registers: u_b_fifo
     - 35
     - 12.8
     - 0.033
     - 0.001
     - 0.000
     - 0.034
     - 0/100/0
     - 0/100/0
   * - registers: u_bitmap
     - 899
     - 327.7
     - 0.722
     - 0.010
     - 0.002
     - 0.735
     - 0/100/0
     - 0/100/0
   * - registers: u_id_store
     - 85
     - 31.0
     - 0.040
     - 0.002
     - 0.000
     - 0.042
     - 0/100/0
     - 0/100/0
   * - registers: u_ingress
     - 712
     - 259.5
     - 0.384
     - 0.032
     - 0.002
     - 0.418
     - 0/100/0
     - 0/100/0
   * - registers: u_plane
     - 494
     - 180.1
     - 0.157
     - 0.039
     - 0.001
     - 0.197
     - 0/100/0
     - 0/100/0
   * - registers: u_r_fifo
     - 2139
     - 779.7
     - 0.261
     - 0.011
     - 0.006
     - 0.279
     - 0/100/0
     - 0/100/0
   * - registers: u_record
     - 2993
     - 1090.9
     - 4.840
     - 0.573
     - 0.008
     - 5.421
     - 0/100/0
     - 0/100/0
   * - registers: u_replay
     - 3741
     - 1363.6
     - 0.909
     - 0.072
     - 0.011
     - 0.992
     - 0/100/0
     - 0/100/0
   * - registers: u_reset_ctrl
     - 48
     - 17.6
     - 0.058
     - 0.000
     - 0.000
     - 0.058
     - 0/100/0
     - 0/100/0
   * - registers: u_resolve
     - 1477
     - 538.4
     - 0.678
     - 0.041
     - 0.004
     - 0.724
     - 0/100/0
     - 0/100/0
   * - registers: u_tile_store
     - 132
     - 48.1
     - 0.136
     - 0.001
     - 0.000
     - 0.137
     - 0/100/0
     - 0/100/0
   * - registers: u_w_fifo
     - 2155
     - 785.5
     - 0.467
     - 0.021
     - 0.006
     - 0.495
     - 0/100/0
     - 0/100/0
   * - logic: top
     - 31
     - 2.4
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 19/71/10
     - 25/66/9
   * - logic: u_ar_fifo
     - 102
     - 7.7
     - 0.001
     - 0.002
     - 0.000
     - 0.003
     - 6/1/93
     - 8/1/91
   * - logic: u_aw_fifo
     - 95
     - 7.1
     - 0.002
     - 0.002
     - 0.000
     - 0.004
     - 6/0/94
     - 8/0/92
   * - logic: u_axi_manager
     - 3917
     - 346.5
     - 0.239
     - 0.173
     - 0.000
     - 0.413
     - 1/0/99
     - 1/0/99
   * - logic: u_b_fifo
     - 63
     - 6.2
     - 0.002
     - 0.003
     - 0.000
     - 0.005
     - 6/0/94
     - 7/0/93
   * - logic: u_bitmap
     - 5089
     - 499.1
     - 0.022
     - 0.070
     - 0.014
     - 0.105
     - 17/0/83
     - 19/0/80
   * - logic: u_id_store
     - 202
     - 12.7
     - 0.003
     - 0.007
     - 0.000
     - 0.010
     - 3/1/96
     - 4/1/95
   * - logic: u_ingress
     - 652
     - 50.7
     - 0.009
     - 0.029
     - 0.001
     - 0.039
     - 13/1/86
     - 15/2/83
   * - logic: u_plane
     - 2376
     - 227.2
     - 0.069
     - 0.097
     - 0.008
     - 0.174
     - 43/4/53
     - 44/4/52
   * - logic: u_r_fifo
     - 379
     - 38.1
     - 0.022
     - 0.032
     - 0.000
     - 0.054
     - 4/1/95
     - 4/0/96
   * - logic: u_record
     - 12690
     - 1183.7
     - 1.303
     - 1.334
     - 0.025
     - 2.662
     - 23/2/76
     - 26/2/72
   * - logic: u_replay
     - 18802
     - 1789.5
     - 0.378
     - 0.346
     - 0.027
     - 0.750
     - 11/1/88
     - 14/1/86
   * - logic: u_reset_ctrl
     - 148
     - 12.2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 9/2/89
     - 10/2/88
   * - logic: u_resolve
     - 5413
     - 524.6
     - 0.119
     - 0.218
     - 0.006
     - 0.342
     - 8/2/90
     - 11/2/87
   * - logic: u_tile_store
     - 898
     - 83.2
     - 0.051
     - 0.088
     - 0.000
     - 0.139
     - 2/0/98
     - 2/0/98
   * - logic: u_w_fifo
     - 768
     - 68.8
     - 0.061
     - 0.048
     - 0.000
     - 0.109
     - 3/0/96
     - 4/0/96
   * - hold buffers: input ports
     - 1470
     - 107.2
     - 0.115
     - 0.092
     - 0.000
     - 0.207
     - 1/0/99
     - 1/0/99
   * - hold buffers: SRAM pins
     - 90
     - 6.6
     - 0.018
     - 0.077
     - 0.000
     - 0.095
     - 0/0/100
     - 0/0/100
   * - hold buffers: scan Q to SI
     - 1019
     - 74.3
     - 0.037
     - 0.026
     - 0.000
     - 0.063
     - 0/0/100
     - 0/0/100
   * - hold buffers: register to register
     - 2110
     - 153.8
     - 0.207
     - 0.095
     - 0.000
     - 0.301
     - 0/0/100
     - 0/0/100
   * - flow buffers: input ports (input)
     - 275
     - 20.1
     - 0.021
     - 0.018
     - 0.000
     - 0.039
     - 3/0/97
     - 4/0/96
   * - flow buffers: load slew (load_slew)
     - 16
     - 3.1
     - 0.009
     - 0.020
     - 0.000
     - 0.029
     - 0/69/31
     - 0/44/56
   * - flow buffers: long wires (wire)
     - 40
     - 8.4
     - 0.020
     - 0.043
     - 0.000
     - 0.063
     - 2/52/45
     - 1/31/68
   * - flow buffers: output ports (output)
     - 335
     - 24.4
     - 0.018
     - 0.048
     - 0.000
     - 0.066
     - 0/0/100
     - 0/0/100
   * - flow buffers: placement repair (place)
     - 3442
     - 295.3
     - 0.511
     - 3.121
     - 0.005
     - 3.637
     - 1/98/0
     - 2/98/0
   * - flow buffers: scan enable tree
     - 585
     - 65.0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0/0/100
     - 0/0/100
   * - flow buffers: scan mode
     - 1
     - 0.1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0/0/100
     - 0/0/100
   * - flow buffers: scan output inverters
     - 5
     - 0.3
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0/0/100
     - 0/0/100
   * - flow buffers: setup rebuffering (rebuffer)
     - 91
     - 8.9
     - 0.012
     - 0.017
     - 0.000
     - 0.029
     - 1/99/0
     - 2/98/0
   * - ties
     - 23
     - 1.0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0/100/0
     - 0/100/0
   * - standard cells
     - 79631
     - 11983.6
     - 16.850
     - 10.736
     - 0.145
     - 27.731
     - 9/28/62
     - 7/56/37
   * - macros (Liberty power only)
     - 14
     - 4494.3
     - 0.000
     - 0.214
     - 0.000
     - 0.214
     - -
     - -
   * - fillers
     - 407438
     - 11471.9
     - 0
     - 0
     - 0
     - 0
     - -
     - -
   * - taps
     - 4484
     - 130.8
     - 0
     - 0
     - 0
     - 0
     - -
     - -

By group:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um²)
     - power (mW)
     - share of power
   * - clock tree and gates
     - 2,697
     - 593.4
     - 8.468
     - 30.5%
   * - registers
     - 15,807
     - 5,761.8
     - 9.923
     - 35.8%
   * - logic
     - 51,625
     - 4,859.7
     - 4.809
     - 17.3%
   * - hold buffers
     - 4,689
     - 341.9
     - 0.666
     - 2.4%
   * - other flow buffers
     - 4,790
     - 425.6
     - 3.863
     - 13.9%
   * - ties
     - 23
     - 1.0
     - 0.000
     - 0%

Agreement with sign-off
-----------------------

The standard-cell total of the table, 27.731 mW, is sign-off's own standard-cell figure:
the workload run's ``power_mw`` less its ``macro_power_mw`` (61.545 less 33.814 mW), which
is how ``scripts/power_ratio.py`` obtains the 27.73 mW of full load. The macro figure is
the specification's 33.60 mW set in ``[power.macro_mw]`` plus the 0.214 mW that the table
gives the macros, the switching of the nets that they drive. Sign-off's clock, sequential
and combinational figures (8.468, 9.922 and 9.341 mW) equal the table's clock tree with
its gates (8.468), its registers (9.923) and the remaining rows (9.338) to within
0.003 mW. The area equals sign-off's ``cell_area_um2`` (11,984), and with the macros and
taps it is the 16,609 um² of the runs table. The script fails where its total is more
than 0.005 mW from sign-off's figure.

The clock tree of release 1.3
-----------------------------

The tree stage (``flow/cts.tcl``) builds one tree a clock from ``BUFx8_ASAP7_75t_L`` and
``BUFx12_ASAP7_75t_L``, with sink clustering, and balances the gated trees against the
free clock. Its log on the layout of ac304d1::

    [INFO CTS-0008] TritonCTS found 128 clock nets.
    [INFO CTS-0036]  inserted 22 delay buffers
    [INFO CTS-0036]  inserted 75 delay buffers
    cts: 17 clock buffers upsized for slew
    cts: 20 register clock pins buffered for slew

The routed netlist holds 2,575 tree buffers and 122 clock gates. Every tree buffer is LVT:

.. list-table::
   :header-rows: 1

   * - master
     - buffers
     - leaves
     - area (um²)
     - power (mW)
   * - ``BUFx12_ASAP7_75t_L``
     - 1,895
     - 1,255
     - 442.1
     - 4.278
   * - ``BUFx8_ASAP7_75t_L``
     - 627
     - 595
     - 109.7
     - 3.909
   * - ``BUFx4f_ASAP7_75t_L`` (slew and port trim)
     - 36
     - 36
     - 4.2
     - 0.088
   * - ``BUFx16f_ASAP7_75t_L`` (upsized)
     - 17
     - 0
     - 5.5
     - 0.108

By level, counted in buffers below the nearest gate or port:

.. list-table::
   :header-rows: 1

   * - level
     - buffers
     - of them leaves
     - power (mW)
   * - 1
     - 128
     - 0
     - 0.324
   * - 2
     - 923
     - 554
     - 1.350
   * - 3
     - 908
     - 861
     - 1.446
   * - 4
     - 249
     - 219
     - 1.993
   * - 5
     - 138
     - 126
     - 1.041
   * - 6 to 21
     - 229
     - 126
     - 2.228

The 1,886 leaf buffers drive 15,833 clock pins, 8.4 each. The gated clocks with the most
buffers:

.. list-table::
   :header-rows: 1

   * - clock (gate or port)
     - buffers
     - register and macro pins
     - gates below
     - levels
     - power (mW)
   * - ``u_gpu_root_gate``
     - 163
     - 398
     - 94
     - 13
     - 1.807
   * - ``u_record.u_s3_gate``
     - 141
     - 1,064
     - 0
     - 5
     - 1.220
   * - ``u_record.u_s4_gate``
     - 92
     - 606
     - 0
     - 5
     - 0.795
   * - ``u_record.u_s6_gate``
     - 90
     - 577
     - 0
     - 5
     - 0.761
   * - ``u_record.u_s5_gate``
     - 84
     - 577
     - 0
     - 4
     - 0.641
   * - ``u_bitmap.u_array_gate``
     - 67
     - 512
     - 0
     - 3
     - 0.336
   * - ``gpu_clk``, free clock
     - 64
     - 113
     - 2
     - 21
     - 0.533
   * - ``u_plane.u_offset_gate``
     - 49
     - 417
     - 0
     - 3
     - 0.064
   * - ``u_replay.u_rank.u_lookup_gate``
     - 43
     - 328
     - 0
     - 3
     - 0.066

The record pipeline's stage clocks carry 3.55 mW of tree power, 42% of the clock total:

.. list-table::
   :header-rows: 1

   * - stage clock
     - buffers
     - register pins
     - levels
     - power (mW)
   * - ``u_s1_gate``
     - 3
     - 25
     - 2
     - 0.035
   * - ``u_s2_gate``
     - 9
     - 72
     - 2
     - 0.102
   * - ``u_s3_gate``
     - 141
     - 1,064
     - 5
     - 1.220
   * - ``u_s4_gate``
     - 92
     - 606
     - 5
     - 0.795
   * - ``u_s5_gate``
     - 84
     - 577
     - 4
     - 0.641
   * - ``u_s6_gate``
     - 90
     - 577
     - 5
     - 0.761

The 97 delay buffers of the latency balance (``delaybuf_*``) draw 0.816 mW on 22.8 um²;
31 of them sit in the free ``gpu_clk`` chain, which reaches 21 levels to bring its 113
registers and the root gates' trees together. The 32 entry gates of ``u_w_fifo`` and
``u_r_fifo`` drive 25 ``BUFx12`` each for about 131 flops: 800 buffers and 186.6 um², but
0.20 mW, since those clocks are gated most of the time. The clock nets carry 9.0 pF of
wire against 11.0 pF of pins (TT SPEF of r20, 2,697 of the 2,699 nets), so the wire is
45% of the switched clock capacitance and about 1.75 mW of the 3.90 mW of clock switching.

Levers
------

Each gain is derived from the table and is an estimate. None was tried on a layout.

.. list-table::
   :header-rows: 1

   * - lever
     - at stake in release 1.3
     - gain (mW)
     - gain (um²)
   * - the flow's input hold view fixed, and the 25 ps input hold margin of the repair
       and global-route stages dropped
     - 1,470 hold buffers on 544 input chains, 0.207 mW, 107.2 um²
     - 0.085 (605 buffers)
     - 44
   * - the SRAM check margin in the committed constraints
     - 90 hold buffers at SRAM pins (87 of the flow, 3 of the ECO), 0.095 mW, 6.6 um²
     - none expected
     - none expected
   * - hold cells chosen by delay per area and power; scan chains ordered for hold
       within their leaf clusters
     - every hold buffer: 4,689, 0.666 mW, 341.9 um²; scan Q to SI: 1,019, 0.063 mW,
       74.3 um²
     - up to 0.063 from the chain order
     - up to 68 from the cells, up to 74 from the chain order
   * - clock tree: RVT tree buffers
     - 2,575 LVT buffers, 4.489 mW internal
     - 0.83
     - 0
   * - clock tree: no latency-balance delay buffers
     - 97 buffers
     - up to 0.82
     - up to 22.8
   * - clock tree: leaves of 16 sinks on the record stage trees
     - 345 leaves of 8.2 sinks, 1.358 mW internal
     - about 0.35
     - about 20
   * - clock tree: entry gates of the FIFOs with 8 ``BUFx8`` leaves each
     - 800 ``BUFx12``, 186.6 um², 0.20 mW
     - about 0.1
     - 142
   * - clock wire
     - 9.0 pF, about 1.75 mW
     - 0.18 for each 10% less wire
     - 0
   * - registers swapped to RVT after route
     - 15,807 LVT registers, 9.047 mW internal
     - up to 1.50
     - 0
   * - SLVT and LVT logic and flow buffers swapped to RVT
     - 8,009 logic cells and 3,567 flow buffers
     - up to 0.53
     - 0
   * - repair buffers above x2 downsized
     - 1,236 cells, 144.2 um², 0.322 mW internal
     - up to 0.16
     - up to 72

Input hold margin. The margin is a minimum delay of 25 ps from every data input, added because the flow
read the SDC before the parasitics and so launched inputs from a different register than
sign-off (r18). The 1,470 hold buffers on input chains were timed in sign-off's set-up
(the ECO's database and r20's extracted SPEF, the committed functional constraints with
the SRAM margin) at FF and SS. Each input chain keeps at least 13.8 ps of hold slack at
FF (median 39.8 ps, up to 66.0 ps), and SS has more. Taking the buffers off each chain
from its start while every path keeps the stage's own 6 ps at FF and SS, and no path
loses more than 25 ps, removes 605 of them, 41%. Without the 25 ps cap it removes 1,028.

SRAM margin. The SRAM-pin hold buffers are the tightest of all (0.0 ps at FF with the margin). With
the margin in the committed constraints the flow's repair does the ECO's work (3 buffers,
8 threshold swaps), so the count should stay near 90. The gain is a layout that closes
without an ECO.

Hold cells and scan order. The hold buffers are ``BUFx2_ASAP7_75t_R`` (4,680) and ``BUFx2_ASAP7_75t_SL`` (9),
because the flow's don't-use list holds ``*xp*``. ``HB1xp67`` to ``HB4xp67`` take 0.0583 to
0.1021 um² against 0.0729 um², so one-for-one ``HB1xp67`` cells would save at most
68 um², and their power depends on the count that their delay needs. The 1,019 scan Q to
SI buffers in 650 chains are what a hold-aware chain order can remove; in the timing above
121 of them hold more than 6 ps at FF. The same timing leaves 694 of the 2,110
register-to-register buffers removable at 6 ps, which is the flow's estimate before
extraction repairing more than the extracted layout needs.

Clock tree. Twins from the TT Liberty files take 1.23 (``BUFx12``) and 1.21 (``BUFx8``) times the
internal energy in LVT as in RVT and ten times the leakage, which gives 0.817 mW internal
and 0.012 mW leakage for RVT tree buffers. Their longer delay adds insertion delay, which was
not timed. The record stage figure assumes half as many leaves,
each a ``BUFx12`` (1.48 times a ``BUFx8``'s internal energy), within the 60 ps limit of
clock slew at TT, which was not checked.

Threshold swaps and downsizing. Each LVT and SLVT instance's internal and leakage power in the table is scaled by the
ratio of its RVT twin's to its own, from the means of each cell's internal power tables
and leakage states in the TT Liberty files. ``SDFHx1`` takes 1.19 times the internal
energy and 9.6 times the leakage in LVT, ``AO21x1`` 1.35 and 9.7, ``INVx1`` 1.90 and 9.8,
``AO22x1`` 1.26 and 9.6, and the SLVT cells about twice the internal energy and 100 times
the leakage. The figures are upper bounds: all 15,799 ``SDFHx1`` cells are LVT, the
repair stages cannot swap them (``SDF*`` is don't-use), and setup holds +21.2 ps at SS.
Swaps keep each footprint, so they give no area. The switching of the nets driven by the
repair buffers (1.88 mW) stays with the nets when the buffers are downsized; the figures
assume half the internal power and half the area.

Seen failing
------------

Each of these stopped with exit status 1:

::

    --max-power-mw 27.0 --max-hold-buffers 4000
    power_classes: FAIL standard-cell power 27.731 mW, at most 27 mW
    power_classes: standard-cell area 11983.6 um2, at most 11984 um2: pass
    power_classes: FAIL hold buffers 4689, at most 4000

    the power table without the row of hold10000
    power_classes: FAIL 1 netlist instances have no power in .../instances_less_one.tsv, first hold10000

    the power table with one more row (extra_cell, BUFx2_ASAP7_75t_R)
    power_classes: FAIL extra_cell (BUFx2_ASAP7_75t_R) of .../instances_plus_one.tsv is not in the netlist

    the fourth row of the power table cut to five fields
    power_classes: FAIL .../instances_short_line.tsv:5: unparsed line (5 fields)

    only the RVT cell LEF
    power_classes: FAIL .../eco.v: statement 80216 starts with 'INVx1_ASAP7_75t_L', which is no cell of the LEFs

Not run and open
----------------

The hold figures of lever a assume that a removed buffer takes only its own delay with
it, without the change of load and wire at its driver, and were timed in the functional
mode only, not in shift mode. The Liberty ratios are table means, not each instance's
slew and load. The logic of a unit is attributed by its loads, so logic that computes a
unit's outputs counts with the unit that reads them. Sign-off's activity comes from a run
without cell delays, so glitch power is in no row. The bounds in the command above are
release 1.3's own figures; the next layout is to be judged against them.
