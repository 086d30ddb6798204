Otley-VSR integration notes
===========================

Otley-VSR is delivered as one hard block, ``otley_vsr``, placed once in each of the
GPU's eight shader clusters. It connects to the rasterizer on its west edge, to the
shader core on its east edge and to one AXI4 port of the memory interconnect on its
south edge. The block is 212.76 x 142.56 um in ASAP7. Its signals use M1 to M7, and M8
and M9 carry only its power grid, which ends in supply pads on M9 for the chip's bump
array. Port behaviour is specified in the Otley-VSR interface document, and the design
in the Otley-VSR specification.

The block is signed off at release 1.4 (commit 0df99e1), a new layout of release 1.3's RTL
in the same floorplan, with the margin on every SRAM input check (`Macros`_) in the
committed constraints. The hand-off views are those of its routed layout, and their
constraints are each mode's committed constraints. The layout's figures below are from
run r26, the sign-off of this layout on the working build. Run r27 is the clean-checkout
run of the same commit. What the views leave out is listed under `Open items`_.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Input
     - Functional
     - Shift
     - Provide
   * - ``gpu_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - the rasterizer's and shader core's clock
   * - ``fabric_clk``
     - 1,250 ps (800 MHz)
     - 10 ns
     - the clock of the AXI4 port, with no phase relation to ``gpu_clk``
   * - ``gpu_rst_n``
     -
     -
     - active low, asynchronous, with the reset of the shader core's receiving logic
   * - ``fabric_rst_n``
     -
     -
     - active low, asynchronous, with the reset of the memory interconnect

Each reset input must be held low for at least 10 ns, in either mode, alone or together
with the other, and both clocks must run from the assertion until both domains are back
up. At power-up both resets must be asserted together. The block holds a domain in reset
until the handshake between the domains has completed, so its internal reset outlasts the
input. The times below are the longest from the assertion of a 10 ns reset until both
domains run (specification, Minimum reset lengths).

.. list-table::
   :header-rows: 1

   * - Reset
     - Held in reset
     - Longest time until both domains run
   * - ``gpu_rst_n`` alone
     - gpu domain
     - about 26 ``gpu_clk`` and 11 ``fabric_clk`` cycles, plus the drain of the AXI4
       traffic still outstanding
   * - ``fabric_rst_n`` alone
     - fabric domain and the gpu halves of the crossings
     - about 38 ``fabric_clk`` and 4 ``gpu_clk`` cycles
   * - both together
     - both domains
     - about 38 ``fabric_clk`` and 4 ``gpu_clk`` cycles

The reset handshake needs the ratio of the two clock periods to stay within 7:4 either
way. It is 1.375 in functional mode and 1 in shift. The memory interconnect must be reset
with ``fabric_rst_n``, because the block expects no response to a transaction issued
before that reset. The shader core's receiving logic must be reset with ``gpu_rst_n``,
because a replayed tile cut by that reset gets no last beat. A gpu reset clears the
attribute base, so SET_ATTR must be sent again after it.


Port timing
-----------

Budgets count from the mean arrival of the port's clock at the block's registers. Every
input is taken as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 5 fF.
Every output except ``scan_out`` comes from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, ``func``
     - External delay, ``shift``
   * - ``rast_valid``, ``rast_data``, ``rast_ready``
     - ``gpu_clk``
     - 410 ps
     - 3 ns
   * - ``shd_``, ``sts_``
     - ``gpu_clk``
     - 360 ps
     - 3 ns
   * - ``axi_``
     - ``fabric_clk``
     - 625 ps
     - 3 ns
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - 45% of the period
     - 3 ns
   * - ``scan_en``, ``scan_mode``
     - both
     - held at 0
     - held at 1
   * - ``gpu_rst_n``, ``fabric_rst_n``
     - none
     - at most one period of their own clock to the synchronizer, no hold check
     - as in ``func``

The committed constraints take each budget from the arrival of the port's clock at one
register, the one nearest the mean arrival of all the clock's registers, which sign-off's
``sdc.tcl`` chooses on the layout at run time. Because the constraints derate the clock
tree by 5% either way, the timer reads that register's arrival late for every ``-max``
delay and early for every ``-min`` delay. The hand-off constraints carry both arrivals of
the same register as numbers, so that they read without the sign-off tools and give the
committed port slacks. The register and its arrivals are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register
     - Late
     - Early
     - Mean of all registers
   * - slow (SS, 0.63 V, 100 C)
     - ``gpu_clk``
     - ``u_replay.head_id[23]$_DFF_P_``
     - 547.5 ps
     - 466.5 ps
     - 507.0 ps
   * - slow
     - ``fabric_clk``
     - ``u_axi_manager.axi_wdata[26]$_DFF_P_``
     - 372.5 ps
     - 315.2 ps
     - 343.8 ps
   * - typical (TT)
     - ``gpu_clk``
     - ``u_replay.spare_data[121]$_DFF_P_``
     - 384.3 ps
     - 330.2 ps
     - 357.2 ps
   * - typical
     - ``fabric_clk``
     - ``u_axi_manager.axi_wdata[81]$_DFF_P_``
     - 259.7 ps
     - 221.0 ps
     - 240.3 ps
   * - fast (FF)
     - ``gpu_clk``
     - ``u_resolve.block_bits[72]$_DFF_P_``
     - 293.7 ps
     - 252.6 ps
     - 273.2 ps
   * - fast
     - ``fabric_clk``
     - ``u_axi_manager.axi_wdata[112]$_DFF_P_``
     - 196.9 ps
     - 168.9 ps
     - 182.9 ps

The mean is sign-off's ``clock_arrival`` figure of run r26, and ``make handoff`` stops when
its own measurement differs from it by more than 0.5 ps.


Pins
----

Every signal pin sits on the edge of its interface, on M4 on the west and east edges and
on M5 on the south edge. The table is printed from the hand-off abstract by
``scripts/pin_map.py``, and ``make handoff-check`` fails when it no longer matches. Pin
positions count from the block's south-west corner, along the edge (y on the west and
east edges, x on the south edge), at the pin's centre.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 8 10 10

   * - Port
     - Dir
     - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - ``gpu_clk``
     - input
     - west
     - M4
     - 1
     - 65.10
     - 65.10
   * - ``rast_data[127:0]``
     - input
     - west
     - M4
     - 128
     - 65.20
     - 141.42
   * - ``gpu_rst_n``
     - input
     - west
     - M4
     - 1
     - 68.17
     - 68.17
   * - ``rast_ready``
     - output
     - west
     - M4
     - 1
     - 71.15
     - 71.15
   * - ``rast_valid``
     - input
     - west
     - M4
     - 1
     - 73.36
     - 73.36
   * - ``axi_awaddr[39:0]``
     - output
     - south
     - M5
     - 40
     - 61.45
     - 66.16
   * - ``axi_awvalid``
     - output
     - south
     - M5
     - 1
     - 61.55
     - 61.55
   * - ``axi_awready``
     - input
     - south
     - M5
     - 1
     - 61.64
     - 61.64
   * - ``axi_awlen[7:0]``
     - output
     - south
     - M5
     - 8
     - 61.74
     - 62.41
   * - ``axi_wdata[127:0]``
     - output
     - south
     - M5
     - 128
     - 104.65
     - 118.67
   * - ``axi_wstrb[15:0]``
     - output
     - south
     - M5
     - 16
     - 104.84
     - 118.19
   * - ``axi_wvalid``
     - output
     - south
     - M5
     - 1
     - 105.13
     - 105.13
   * - ``axi_wlast``
     - output
     - south
     - M5
     - 1
     - 111.28
     - 111.28
   * - ``axi_wready``
     - input
     - south
     - M5
     - 1
     - 117.32
     - 117.32
   * - ``fabric_clk``
     - input
     - south
     - M5
     - 1
     - 129.90
     - 129.90
   * - ``axi_bresp[1:0]``
     - input
     - south
     - M5
     - 2
     - 130.00
     - 130.19
   * - ``axi_bvalid``
     - input
     - south
     - M5
     - 1
     - 130.09
     - 130.09
   * - ``fabric_rst_n``
     - input
     - south
     - M5
     - 1
     - 130.28
     - 130.28
   * - ``axi_bready``
     - output
     - south
     - M5
     - 1
     - 130.38
     - 130.38
   * - ``axi_araddr[39:0]``
     - output
     - south
     - M5
     - 40
     - 132.49
     - 137.20
   * - ``axi_arlen[7:0]``
     - output
     - south
     - M5
     - 8
     - 133.36
     - 136.81
   * - ``axi_arready``
     - input
     - south
     - M5
     - 1
     - 134.51
     - 134.51
   * - ``axi_arvalid``
     - output
     - south
     - M5
     - 1
     - 134.80
     - 134.80
   * - ``axi_rdata[127:0]``
     - input
     - south
     - M5
     - 128
     - 154.09
     - 166.76
   * - ``axi_rlast``
     - input
     - south
     - M5
     - 1
     - 154.76
     - 154.76
   * - ``axi_rresp[1:0]``
     - input
     - south
     - M5
     - 2
     - 156.88
     - 160.33
   * - ``axi_rvalid``
     - input
     - south
     - M5
     - 1
     - 157.84
     - 157.84
   * - ``axi_rready``
     - output
     - south
     - M5
     - 1
     - 164.17
     - 164.17
   * - ``scan_in[7:0]``
     - input
     - east
     - M4
     - 8
     - 1.16
     - 1.84
   * - ``scan_en``
     - input
     - east
     - M4
     - 1
     - 65.87
     - 65.87
   * - ``shd_data[95:0]``
     - output
     - east
     - M4
     - 96
     - 65.96
     - 76.52
   * - ``shd_last``
     - output
     - east
     - M4
     - 1
     - 66.64
     - 66.64
   * - ``shd_abort``
     - output
     - east
     - M4
     - 1
     - 70.57
     - 70.57
   * - ``scan_out[7:0]``
     - output
     - east
     - M4
     - 8
     - 70.67
     - 76.62
   * - ``shd_ready``
     - input
     - east
     - M4
     - 1
     - 71.53
     - 71.53
   * - ``shd_kind``
     - output
     - east
     - M4
     - 1
     - 73.84
     - 73.84
   * - ``sts_error``
     - output
     - east
     - M4
     - 1
     - 73.93
     - 73.93
   * - ``shd_valid``
     - output
     - east
     - M4
     - 1
     - 74.22
     - 74.22
   * - ``scan_mode``
     - input
     - east
     - M4
     - 1
     - 75.47
     - 75.47
   * - ``sts_idle``
     - output
     - east
     - M4
     - 1
     - 76.43
     - 76.43

Power and bumps
---------------

The block has one supply, VDD at 0.70 V nominal, and its ground, VSS. Both are fed from
an area array of VDD and VSS bumps on M9 at 50 um pitch, alternating like a checkerboard.
Each bump lands on a pad of 25 um on the block's M9 straps, and the strap lengths under
the pads are the block's supply pins in the abstract. There are no other supply pins. M8
is blocked over the whole block, and on M9 the straps between the pads are blocked, so no
chip signal routes over the block.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - static IR drop, each rail, at 1.25 times full-load power
     - 3%
   * - the same at full-load power, which sign-off holds
     - 2.4% (16.8 mV)
   * - macro power at full load, for IR analysis
     - 2.5 mW for each 1R1W macro, 1.8 mW for each ID macro

The drop is measured from the bump pads. The drop in the bumps, the package and the
chip's own grid is outside these figures and comes out of the chip's share of the limit.

Bump offset
~~~~~~~~~~~

The bump array's pitch and pattern are the chip's, and its offset to the block is a
placement rule of this block: the chip places a VSS bump with its whole 25 um pad in the
block's north-east corner, its centre 12.5 um in from the north and east edges. The
array then has four columns at x = 50.26 + 50i um and three rows at y = 30.06 + 50j um
from the block's south-west corner, with VDD where i + j is even and VSS where it is
odd. This puts the top row through the macro band, where most of the current is drawn.
Each pad must cover the supply pins listed below, which are the M9 strap lengths of its
rail under it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 10 10 10 8

   * - Rail
     - Layer
     - x from (um)
     - x to (um)
     - y from (um)
     - y to (um)
     - Straps
   * - VDD
     - M9
     - 41.08
     - 61.08
     - 17.56
     - 42.56
     - 4
   * - VSS
     - M9
     - 92.08
     - 112.08
     - 17.56
     - 42.56
     - 4
   * - VDD
     - M9
     - 137.08
     - 163.08
     - 17.56
     - 42.56
     - 5
   * - VSS
     - M9
     - 188.08
     - 208.08
     - 17.56
     - 42.56
     - 4
   * - VSS
     - M9
     - 38.08
     - 58.08
     - 67.56
     - 92.56
     - 4
   * - VDD
     - M9
     - 89.08
     - 109.08
     - 67.56
     - 92.56
     - 4
   * - VSS
     - M9
     - 140.08
     - 160.08
     - 67.56
     - 92.56
     - 4
   * - VDD
     - M9
     - 191.08
     - 211.08
     - 67.56
     - 92.56
     - 4
   * - VDD
     - M9
     - 41.08
     - 61.08
     - 117.56
     - 139.08
     - 4
   * - VSS
     - M9
     - 92.08
     - 112.08
     - 117.56
     - 141.49
     - 4
   * - VDD
     - M9
     - 137.08
     - 163.08
     - 117.56
     - 139.08
     - 5
   * - VSS
     - M9
     - 188.08
     - 208.08
     - 117.56
     - 141.49
     - 4

Power at each run
~~~~~~~~~~~~~~~~~

Power is measured by sign-off on the routed netlist with the activity of each testbench
run, at the typical corner. Sign-off reads the SRAM views without their power groups, so
its macro figure is the fixed powers above plus the switching of the nets that the
macros drive. The macros' views are typical-only, so their figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - Share of full load
     - Limit
     - Macros (sign-off)
     - Source
   * - full load (``test=workload``)
     - 25.14 mW
     - 100%
     -
     - 33.81 mW
     - r26, sign-off ``power_workload``
   * - replay only (``test=replay``)
     - 8.48 mW
     - 33.7%
     - 45%
     - 33.60 mW
     - r26, sign-off ``power_replay``
   * - idle (``test=idle``)
     - 1.40 mW
     - 5.6%
     - 15%
     - 33.60 mW
     - r26, sign-off ``power_idle``

IR drop
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Load
     - VDD
     - VSS
     - Limit at this load
   * - r26, sign-off ``ir`` on the routed layout
     - 58.95 mW, full load
     - 1.73%
     - 1.40%
     - 2.4%
   * - r26, the same scaled for the maps
     - 73.7 mW, 1.25 times full load
     - 2.16%
     - 1.75%
     - 3%

The power and IR report gives the maps and the earlier figures with the kit's SRAM power.

Scan and test modes
-------------------

The block has eight scan chains with their own ports, and no chain crosses a domain.
Every chain starts and ends on the east edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - In
     - Out
   * - 0 to 5
     - ``gpu_clk``
     - 2,171, 2,178, 2,170, 2,177, 2,182, 2,167
     - ``scan_in[0]`` to ``scan_in[5]``
     - ``scan_out[0]`` to ``scan_out[5]``
   * - 6, 7
     - ``fabric_clk``
     - 1,374, 1,380
     - ``scan_in[6]``, ``scan_in[7]``
     - ``scan_out[6]``, ``scan_out[7]``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Timed at sign-off
   * - functional
     - 0
     - 0
     - 909 ps and 1,250 ps
     - yes (``func``)
   * - shift
     - 1
     - 1
     - 10 ns on both
     - yes (``shift``)
   * - capture
     - 1
     - 0
     - tester's
     - no

``scan_en`` selects the scan input of every flop and opens every clock gate.
``scan_mode`` must stay at 1 throughout test, because it routes both reset inputs around
their synchronizers so that the tester drives the resets directly. In functional use
both are tied to 0. The longest chain sets the load time, 2,182 shifts or 21.8 us at
100 MHz.

The scan flops (``SDFHx1``) have only an inverted output, so each flop passes on the
complement of what it holds. A chain of odd length ends in an inverter ahead of
``scan_out``, so every ``scan_out`` repeats its ``scan_in`` exactly, delayed by the
chain's length. The scan chain description, ``scan_chains.txt``, is traced from the
routed netlist. For each chain it gives the clock, the length, the ports and whether
``scan_out`` is inverted. A line per flop follows, in shift order from ``scan_in``, with
the position, whether the flop holds the complement of the bit that entered at
``scan_in`` (1 on every odd position), the cell and the instance name as in the netlist.


AXI4 signals to tie
-------------------

The block drives only the AXI4 signals on its port list. It uses one transaction ID and
relies on the in-order responses of that ID. The other signals of the port are tied to
the values below, the protocol's defaults where it defines one.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``AWID``, ``ARID``
     - 0
   * - ``AWSIZE``, ``ARSIZE``
     - 3'b100 (16 bytes)
   * - ``AWBURST``, ``ARBURST``
     - 2'b01 (INCR)
   * - ``AWLOCK``, ``ARLOCK``
     - 0 (normal)
   * - ``AWCACHE``, ``ARCACHE``, ``AWQOS``, ``ARQOS``, ``AWREGION``, ``ARREGION``
     - 4'b0000
   * - ``AWPROT``, ``ARPROT``
     - 3'b000
   * - ``AWUSER``, ``ARUSER``, ``WUSER``
     - 0, if the interconnect has them
   * - ``BID``, ``RID``, ``BUSER``, ``RUSER``
     - left open

The block sends no exclusive accesses, so an EXOKAY response is treated as an error.


Macros
------

The block contains 14 SRAM macros. Their Liberty views are typical-only, so every timing
and power figure that rests on them is an estimate and carries a 10% derate, and the
kit's macros have no layout, so they are empty cells in the GDS.

Every setup and hold check at an SRAM input (data, address, write mask, read and write
enables, in both modes and at every corner) also carries a margin of 10% of its view's
constraint, 5 ps of the flat 50 ps, set as a check derate in the constraints of both
modes. The flow repairs against it and the hand-off constraints carry it, so a top that
times the block flat with the block's constraints times the SRAM inputs as sign-off did.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Role
     - Instances
   * - ``fakeregfile_128x64``
     - 6
     - 8.36 x 33.6
     - depth store, both slots
     - ``u_tile_store.g_depth[0..5].u_sram.u_macro``
   * - ``fakeregfile_64x64``
     - 6
     - 8.36 x 28.0
     - tag store, three for each slot
     - ``u_tile_store.g_slot[0..1].g_tag[0..2].u_sram.u_macro``
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - primitive ID store, one for each slot
     - ``u_id_store.g_slot[0..1].g_256x64.u_sram.u_macro``

The depth and tag macros stand in one row along the north edge, and the ID macros in the
south-west corner.


Hand-off views
--------------

``make handoff`` gathers the set in ``build/handoff`` from the final layout and the
sign-off runs, after ``make final``, and ``make handoff-check`` reads it back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``otley_vsr.gds``
     - the routed layout with fill
   * - ``otley_vsr.lef``
     - outline, signal pins, supply pins on the M9 pads, blockages on M1 to M8 over the
       outline and on the M9 straps between the pads
   * - ``otley_vsr.v``
     - the routed netlist, with the scan flops and chains
   * - ``liberty/otley_vsr_CORNER_max.lib``, ``liberty/otley_vsr_CORNER_min.lib``
     - timing model of the functional mode at the slow, typical and fast corner, in two
       files that are read together, the first with ``read_liberty -max`` and the second
       with ``-min``
   * - ``liberty/otley_vsr_shift_CORNER_max.lib``, ``liberty/otley_vsr_shift_CORNER_min.lib``
     - timing model of the shift mode at each corner, read alike
   * - ``spef/otley_vsr_CORNER.spef``
     - parasitics at each corner. The kit has one set of extraction rules, so the three
       files hold one extraction.
   * - ``constraints/MODE_CORNER.sdc``
     - the block's constraints of ``func`` and ``shift`` at each corner, with the late and
       early arrival of each reference register written as numbers (see `Port timing`_)
   * - ``scan_chains.txt``
     - the scan chain description
   * - ``reports/signoff_report.json``
     - the verdict, the figures and every check with its items of the sign-off run
   * - ``reports/power/instances.tsv``
     - the power of every instance (internal, switching, leakage and total, in W) in
       sign-off's power check, at the typical corner
   * - ``reports/power_idle/instances.tsv``
     - the same for the testbench's idle run
   * - ``reports/power_replay/instances.tsv``
     - the same for the replay-only run
   * - ``reports/power_workload/instances.tsv``
     - the same for the sustained workload, the full load
   * - ``reports/ir/VDD.log``
     - sign-off's static IR report of VDD: total power, worst and average voltage and
       drop, and the largest current in the grid
   * - ``reports/ir/VSS.log``
     - the same for VSS
   * - ``reports/ir/VDD.voltage.csv``
     - the voltage at the VDD terminal of every instance, with its layer and position
   * - ``reports/ir/VSS.voltage.csv``
     - the same for VSS
   * - ``reports/ir/VDD.current.csv``
     - the current in every resistor of the VDD grid, between its two nodes
   * - ``reports/ir/VSS.current.csv``
     - the same for VSS

Only these reports and tables are handed off. The scripts, constraints and views that
sign-off wrote for its own runs stay in the sign-off folder.

Each timing model is written by OpenSTA's ``write_timing_model`` in an OpenROAD session
of its own, with one corner loaded, from the routed database, its extraction and the
committed constraints of the mode. The session leaves out the driving cells of the
constraints, so that the top counts its own drivers once. Shift is timed with
``scan_en`` held at 1, as sign-off times it. OpenSTA passes no clock through a clock gate
whose test enable is held at 1, so every hand-off session reads the kit's sequential views
with the condition taken off the clock arcs of the ``ICGx*`` cells. A top that times the
netlist in shift needs the same change.

The tool's model leaves out what the block's flat timing counts in four ways. It writes
the arcs without the derates of the constraints (5% OCV and 10% on the macros). It writes
the clock-to-output arc of an output from the latest path alone and uses it for hold too,
although several outputs are gated by a reset register whose path is far longer than
that of the output's own register. It counts every input check from the clock's latency
inside the block, also on the reset inputs, whose bound ignores clock latency. And the
top's driving cell sees the pin's lumped capacitance, not the routed net. ``make handoff``
therefore times each model under a small top against the netlist with its SPEF, both with
the hand-off constraints of the same mode and corner, and moves the arcs of every port
that the model reads more optimistic by the difference. An input's setup and hold checks
grow. An output's clock-to-output arcs grow in the ``_max`` file and shrink in the
``_min`` file, and OpenSTA takes the earliest arrival from the ``-min`` library. The
models thus carry the block's derates, so the top must derate the block's instance by 1.0
(``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on it), as the read-back
does. A top that derates it as well is pessimistic by that derate. The folds are fitted
at the constraints' own driving cell (``BUFx2_ASAP7_75t_R``) and load (5 fF). At other
drivers and loads the arcs follow the tool's tables, which the read-back does not cover.
The folds that ``make handoff`` wrote on the layout of run r26 at the slow corner in
``func`` are below. Those of ``shift`` are within 0.1 ps of them, except on the reset
inputs, where they are smaller (323.3 ps on ``gpu_rst_n``). At the typical and fast
corners the folds are smaller, with the largest on ``gpu_rst_n`` at 256.3 and 201.4 ps in
``func`` and 237.5 and 186.1 ps in ``shift``. The causes of the ``rast_``, ``shd_`` and
``axi_`` rows were read from OpenSTA's latest and earliest path to the port on the routed
netlist, in ``func`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Largest setup fold
     - Largest hold fold
     - Median, setup and hold
     - Main cause of the largest
   * - ``rast_``
     - 55.7 ps (``rast_ready``)
     - 204.2 ps (``rast_ready``)
     - 27.8 and 42.6 ps
     - derates, and a hold arc from the latest path, which starts at
       ``u_reset_ctrl.gpu_reset`` while the earliest starts at ``u_ingress.ready_q``
   * - ``shd_``, ``sts_``
     - 62.4 ps (``shd_valid``)
     - 179.4 ps (``shd_valid``)
     - 45.7 and 51.1 ps
     - derates, and the latest path from ``u_reset_ctrl.gpu_reset`` in place of the
       earliest from ``u_replay.shd_valid_q``
   * - ``axi_``
     - 47.8 ps (``axi_awvalid``)
     - 167.5 ps (``axi_rready``)
     - 34.7 and 39.0 ps
     - derates, and the latest path from ``u_reset_ctrl.fabric_reset`` in place of the
       earliest from ``u_axi_manager.rready``
   * - ``scan_``
     - 54.3 ps (``scan_out[0]``)
     - 66.9 ps (``scan_out[5]``)
     - 31.2 and 43.2 ps
     - not re-read on this layout
   * - ``gpu_rst_n``, ``fabric_rst_n``
     - 351.1 ps (``gpu_rst_n``)
     - no hold check
     - 345.0 ps on ``fabric_rst_n``
     - the clock latency that the model's setup arc subtracts, against a bound that
       ignores it

``make handoff-check`` loads the abstract and each model pair under a small top that
wires every port of ``otley_vsr`` straight through, times it with the hand-off
constraints of the same mode and corner, and compares each port's worst setup and hold
slack with the routed netlist and its SPEF timed alike in OpenSTA. The committed
constraints are timed on the database as sign-off times them, with the reference
registers that ``sdc.tcl`` chooses, during ``make handoff``. The read-back fails when a
model reads a port check more than 2 ps more optimistic than the netlist, when the
hand-off constraints give a port check more than 1 ps away from the committed ones, or
when a port check of the netlist has no arc in the model, and it names the worst port
with its mode and corner. It also compares every pin of the abstract with the layout,
checks the pin edges, the supply pins against the bumps and the blockages, and reads the
GDS, the netlist against the scan chain description and every report file above. It
fails on a missing view, on a report file that is not in the table above and on a listed
one that is missing.

The read-back of the same hand-off set (``make handoff-check`` on the layout of run r26)
gave the differences below, in ps of slack. A positive model figure is optimism of the
model, and the typical figure is the median over the interface's port checks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Interface
     - Port checks
     - Model minus netlist, most optimistic
     - Typical
     - Most pessimistic
     - Hand-off minus committed, largest
   * - ``func``
     - slow
     - ``rast_``
     - 254
     - +0.1 ps
     - 0.0 ps
     - 0.0 ps
     - -0.1 ps
   * - ``func``
     - slow
     - ``shd_``, ``sts_``
     - 206
     - 0.0 ps
     - 0.0 ps
     - -0.1 ps
     - 0.0 ps
   * - ``func``
     - slow
     - ``axi_``
     - 724
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - +0.1 ps
   * - ``func``
     - slow
     - ``scan_``
     - 32
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - -0.1 ps
   * - ``func``
     - slow
     - ``gpu_rst_n``, ``fabric_rst_n``
     - 2
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``func``
     - typical
     - ``rast_``
     - 254
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - +0.1 ps
   * - ``func``
     - typical
     - ``shd_``, ``sts_``
     - 206
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``func``
     - typical
     - ``axi_``
     - 724
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - +0.1 ps
   * - ``func``
     - typical
     - ``scan_``
     - 32
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``func``
     - typical
     - ``gpu_rst_n``, ``fabric_rst_n``
     - 2
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``func``
     - fast
     - ``rast_``
     - 254
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - +0.1 ps
   * - ``func``
     - fast
     - ``shd_``, ``sts_``
     - 206
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - -0.1 ps
   * - ``func``
     - fast
     - ``axi_``
     - 724
     - +0.1 ps
     - 0.0 ps
     - 0.0 ps
     - +0.1 ps
   * - ``func``
     - fast
     - ``scan_``
     - 32
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``func``
     - fast
     - ``gpu_rst_n``, ``fabric_rst_n``
     - 2
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``shift``
     - slow
     - ``rast_``
     - 254
     - 0.0 ps
     - 0.0 ps
     - -0.1 ps
     - -0.1 ps
   * - ``shift``
     - slow
     - ``shd_``, ``sts_``
     - 206
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - +0.1 ps
   * - ``shift``
     - slow
     - ``axi_``
     - 724
     - 0.0 ps
     - 0.0 ps
     - -0.1 ps
     - +0.1 ps
   * - ``shift``
     - slow
     - ``scan_``
     - 32
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``shift``
     - slow
     - ``gpu_rst_n``, ``fabric_rst_n``
     - 2
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``shift``
     - typical
     - ``rast_``
     - 254
     - +0.1 ps
     - 0.0 ps
     - 0.0 ps
     - +0.1 ps
   * - ``shift``
     - typical
     - ``shd_``, ``sts_``
     - 206
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``shift``
     - typical
     - ``axi_``
     - 724
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - -0.1 ps
   * - ``shift``
     - typical
     - ``scan_``
     - 32
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``shift``
     - typical
     - ``gpu_rst_n``, ``fabric_rst_n``
     - 2
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``shift``
     - fast
     - ``rast_``
     - 254
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - +0.1 ps
   * - ``shift``
     - fast
     - ``shd_``, ``sts_``
     - 206
     - 0.0 ps
     - 0.0 ps
     - -0.1 ps
     - 0.0 ps
   * - ``shift``
     - fast
     - ``axi_``
     - 724
     - +0.1 ps
     - 0.0 ps
     - -0.1 ps
     - +0.1 ps
   * - ``shift``
     - fast
     - ``scan_``
     - 32
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``shift``
     - fast
     - ``gpu_rst_n``, ``fabric_rst_n``
     - 2
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

Every port check of the tool's models read optimistic, so every one was folded, and no
model reads a port check more than 0.1 ps pessimistic either. The pessimism that a top
meets is its own derate, where it derates the block's instance.

Each flat timing session finds 22 drivers without parasitics (``Found 22 unannotated
drivers``), the same in every mode and corner. The inputs ``rast_data[119]``,
``rast_data[120]`` and ``rast_data[121]`` have no load in the routed netlist, since the
ingress registers only bits 127 to 122 and 118 to 0 of the stream, so their nets have no
wire. The other 19 are clock-tree buffers whose output nets have no load in the routed
netlist, left by the clock-gate moves of the tree and repair stages, so those nets have no
wire either.

.. list-table::
   :header-rows: 1

   * - Clock-tree buffers without load
     - Count
   * - ``clkbuf_1_0__f_gpu_clk``, ``clkbuf_4_5_0_gpu_clk_regs``
     - 2
   * - ``clkbuf_leaf_N_gpu_gated_clk`` for N = 0, 10, 15, 17, 22, 23
     - 6
   * - ``delaybuf_N_gpu_clk`` for N = 0, 5, 7, 14, 38, 45, 51, 52, 73, 120
     - 10
   * - ``delaybuf_32_fabric_clk``
     - 1

None of the 22 lies on a timed path. In the routed netlist none of their nets reaches a
cell input or a port, and OpenSTA finds no constrained path from the three inputs or
through the 19 buffer outputs (run r26, ``func`` at the slow corner). Eleven more buffers
of the tree drive only these 19, so 30 clock-tree cells reach no clock pin. They draw
0.12 mW at full load, which the power figures above include.


Derivative otley_vsr_2k
-----------------------

``otley_vsr_2k`` is the same block at 2,048 primitives a tile pass, for GPUs whose binner
passes up to 2,048 primitives. It is delivered as a hard block of its own, with the ports,
clocks, resets, modes, constraints, port budgets and scan ports of ``otley_vsr``, and
everything above holds for it except what this section states. Its GDS cell, LEF macro
and netlist module are named ``otley_vsr_2k``, and its hand-off files are those of
`Hand-off views`_ with that name in place of ``otley_vsr``, gathered by ``make handoff
LEVEL=otley_vsr_2k`` in ``build/handoff/otley_vsr_2k``. The derivative is not signed off:
its sign-off fails on the gpu_clk port-register skew at FF (run r38), and its hand-off set
of that run is a candidate's, not a release's.

Tile records are 8 KB apart at both sizes, so the driver's record spacing does not change
between the two blocks. The derivative's bitmap in a record is 256 bytes.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Until the derivative's RTL freeze its outline follows its own netlist, 3:2 with the
synthesized cells after the scan swap and the macros at 52% of the core. At commit
4ce8aa6 that is a core of 672 rows of 5,040 sites, 272.16 x 181.44 um, in a die of
274.32 x 183.60 um (50,365 um²). The outline is fixed at the freeze and then given in
the runs index and as a goal of the derivative's sign-off configuration.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins keep the base's edges and order: ``rast_``, ``gpu_clk`` and ``gpu_rst_n`` on
the west edge above the ID macros, ``shd_``, ``sts_`` and ``scan_`` on the east edge
below the macro band, and the AXI4 channels on the south edge east of the ID macros in
the order AW, W, B (with ``fabric_clk`` and ``fabric_rst_n``), AR and R. The ID macros
are 84 um tall, so the west pins take the edge above 87 um. The table is printed from
the derivative's hand-off abstract of run r38 by ``scripts/pin_map.py``, and ``make
handoff-check LEVEL=otley_vsr_2k`` fails when it no longer matches; positions count as in
`Pins`_.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 8 10 10

   * - Port
     - Dir
     - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - ``rast_data[127:0]``
     - input
     - west
     - M4
     - 128
     - 87.08
     - 182.51
   * - ``gpu_rst_n``
     - input
     - west
     - M4
     - 1
     - 88.72
     - 88.72
   * - ``rast_ready``
     - output
     - west
     - M4
     - 1
     - 99.18
     - 99.18
   * - ``rast_valid``
     - input
     - west
     - M4
     - 1
     - 99.28
     - 99.28
   * - ``gpu_clk``
     - input
     - west
     - M4
     - 1
     - 99.37
     - 99.37
   * - ``axi_awaddr[39:0]``
     - output
     - south
     - M5
     - 40
     - 98.12
     - 102.83
   * - ``axi_awvalid``
     - output
     - south
     - M5
     - 1
     - 98.22
     - 98.22
   * - ``axi_awready``
     - input
     - south
     - M5
     - 1
     - 98.32
     - 98.32
   * - ``axi_awlen[7:0]``
     - output
     - south
     - M5
     - 8
     - 98.41
     - 99.08
   * - ``axi_wdata[127:0]``
     - output
     - south
     - M5
     - 128
     - 127.21
     - 141.23
   * - ``axi_wvalid``
     - output
     - south
     - M5
     - 1
     - 127.31
     - 127.31
   * - ``axi_wstrb[15:0]``
     - output
     - south
     - M5
     - 16
     - 127.40
     - 140.65
   * - ``axi_wlast``
     - output
     - south
     - M5
     - 1
     - 128.56
     - 128.56
   * - ``axi_wready``
     - input
     - south
     - M5
     - 1
     - 140.27
     - 140.27
   * - ``fabric_clk``
     - input
     - south
     - M5
     - 1
     - 177.52
     - 177.52
   * - ``axi_bresp[1:0]``
     - input
     - south
     - M5
     - 2
     - 177.61
     - 177.80
   * - ``axi_bvalid``
     - input
     - south
     - M5
     - 1
     - 177.71
     - 177.71
   * - ``fabric_rst_n``
     - input
     - south
     - M5
     - 1
     - 177.90
     - 177.90
   * - ``axi_bready``
     - output
     - south
     - M5
     - 1
     - 178.00
     - 178.00
   * - ``axi_araddr[39:0]``
     - output
     - south
     - M5
     - 40
     - 180.49
     - 185.20
   * - ``axi_arlen[7:0]``
     - output
     - south
     - M5
     - 8
     - 181.36
     - 184.81
   * - ``axi_arready``
     - input
     - south
     - M5
     - 1
     - 182.51
     - 182.51
   * - ``axi_arvalid``
     - output
     - south
     - M5
     - 1
     - 182.80
     - 182.80
   * - ``axi_rdata[127:0]``
     - input
     - south
     - M5
     - 128
     - 205.84
     - 218.51
   * - ``axi_rlast``
     - input
     - south
     - M5
     - 1
     - 206.51
     - 206.51
   * - ``axi_rresp[1:0]``
     - input
     - south
     - M5
     - 2
     - 208.62
     - 212.08
   * - ``axi_rvalid``
     - input
     - south
     - M5
     - 1
     - 209.58
     - 209.58
   * - ``axi_rready``
     - output
     - south
     - M5
     - 1
     - 215.92
     - 215.92
   * - ``scan_in[7:0]``
     - input
     - east
     - M4
     - 8
     - 1.16
     - 1.84
   * - ``scan_en``
     - input
     - east
     - M4
     - 1
     - 86.32
     - 86.32
   * - ``shd_data[95:0]``
     - output
     - east
     - M4
     - 96
     - 86.41
     - 97.07
   * - ``shd_last``
     - output
     - east
     - M4
     - 1
     - 86.80
     - 86.80
   * - ``shd_abort``
     - output
     - east
     - M4
     - 1
     - 91.12
     - 91.12
   * - ``scan_out[7:0]``
     - output
     - east
     - M4
     - 8
     - 91.21
     - 96.68
   * - ``shd_ready``
     - input
     - east
     - M4
     - 1
     - 92.08
     - 92.08
   * - ``shd_kind``
     - output
     - east
     - M4
     - 1
     - 94.38
     - 94.38
   * - ``sts_error``
     - output
     - east
     - M4
     - 1
     - 94.48
     - 94.48
   * - ``shd_valid``
     - output
     - east
     - M4
     - 1
     - 94.76
     - 94.76
   * - ``scan_mode``
     - input
     - east
     - M4
     - 1
     - 96.01
     - 96.01
   * - ``sts_idle``
     - output
     - east
     - M4
     - 1
     - 96.97
     - 96.97

Bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The bump offset follows the base's rule: a VSS bump with its whole 25 um pad in the
block's north-east corner, its centre 12.5 um in from the north and east edges. On the
outline above the array has five columns at x = 61.82 + 50i um and four rows at
y = 21.10 + 50j um from the block's south-west corner, 20 bumps in all, with VDD where
i + j is even and VSS where it is odd. On the routed layout of run r38, sign-off reads
1.73% on VDD and 1.52% on VSS at 60.11 mW, against the 2.4% that it holds at full load
(the placed trial of run r30 read 1.11% and 1.10% at an estimated 69.87 mW). Each pad must
cover the supply pins listed below, printed from the same abstract by
``scripts/pin_map.py``.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 10 10 10 8

   * - Rail
     - Layer
     - x from (um)
     - x to (um)
     - y from (um)
     - y to (um)
     - Straps
   * - VDD
     - M9
     - 53.08
     - 73.08
     - 8.60
     - 33.60
     - 4
   * - VSS
     - M9
     - 104.08
     - 124.08
     - 8.60
     - 33.60
     - 4
   * - VDD
     - M9
     - 149.08
     - 175.08
     - 8.60
     - 33.60
     - 5
   * - VSS
     - M9
     - 200.08
     - 220.08
     - 8.60
     - 33.60
     - 4
   * - VDD
     - M9
     - 251.08
     - 271.08
     - 8.60
     - 33.60
     - 4
   * - VSS
     - M9
     - 50.08
     - 70.08
     - 58.60
     - 83.60
     - 4
   * - VDD
     - M9
     - 101.08
     - 121.08
     - 58.60
     - 83.60
     - 4
   * - VSS
     - M9
     - 152.08
     - 172.08
     - 58.60
     - 83.60
     - 4
   * - VDD
     - M9
     - 203.08
     - 223.08
     - 58.60
     - 83.60
     - 4
   * - VSS
     - M9
     - 254.08
     - 273.24
     - 58.60
     - 83.60
     - 4
   * - VDD
     - M9
     - 53.08
     - 73.08
     - 108.60
     - 133.60
     - 4
   * - VSS
     - M9
     - 104.08
     - 124.08
     - 108.60
     - 133.60
     - 4
   * - VDD
     - M9
     - 149.08
     - 175.08
     - 108.60
     - 133.60
     - 5
   * - VSS
     - M9
     - 200.08
     - 220.08
     - 108.60
     - 133.60
     - 4
   * - VDD
     - M9
     - 251.08
     - 271.08
     - 108.60
     - 133.60
     - 4
   * - VSS
     - M9
     - 50.08
     - 70.08
     - 158.60
     - 178.08
     - 4
   * - VDD
     - M9
     - 101.08
     - 121.08
     - 158.60
     - 181.08
     - 4
   * - VSS
     - M9
     - 152.08
     - 172.08
     - 158.60
     - 178.08
     - 4
   * - VDD
     - M9
     - 203.08
     - 223.08
     - 158.60
     - 181.08
     - 4
   * - VSS
     - M9
     - 254.08
     - 273.24
     - 158.60
     - 178.08
     - 4

Macros of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Role
     - Instances
   * - ``fakeregfile_128x64``
     - 6
     - 8.36 x 33.6
     - depth store, both slots
     - ``u_tile_store.g_depth[0..5].u_sram.u_macro``
   * - ``fakeregfile_64x64``
     - 6
     - 8.36 x 28.0
     - tag store, three for each slot
     - ``u_tile_store.g_slot[0..1].g_tag[0..2].u_sram.u_macro``
   * - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - primitive ID store, one for each slot, eight IDs a row, 1.8 mW each at full load
     - ``u_id_store.g_slot[0..1].g_256x256.u_sram.u_macro``

The depth and tag macros stand in one row along the north edge in the base's lane
groups, ending at the east edge, and the ID macros side by side in the south-west
corner, mirrored so that their pins face east.


Open items
----------

Nothing is open under sign-off. The views leave out the items below.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Effect on integration
   * - hold at FF into a depth macro
     - +3.7 ps with the SRAM margin (5.0 ps against the view's own check),
       ``u_record.rec_wr_depth[142]`` to a data input of ``g_depth[2]`` (run r26)
     - the macros' views are typical-only, so the figure is an estimate
   * - capture mode
     - not timed as a mode of its own
     - ``scan_en`` and ``scan_mode`` are held constant in both timed modes, as sign-off
       holds them, so their own paths are in neither model
   * - model arcs away from the hand-off drivers and loads
     - folds fitted at ``BUFx2_ASAP7_75t_R`` and 5 fF
     - a top that drives or loads a port much harder should time that port flat, with the
       netlist and its SPEF
   * - ICG views for shift
     - every ``ICGx*`` clock arc of the kit carries a ``when`` condition
     - a top that times the netlist in shift must read the sequential views without that
       condition, or the registers behind the clock gates lose their clock
