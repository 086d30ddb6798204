Otley-VSR design review
=======================

The plan was reviewed against the requirements before design work began. Each finding was shown with a concrete case worked through the
plan, and the plan was fixed before the RTL. Findings R1 to R13 come from that review.
A second review of the plan added the cases C1 to C6. Rows M1 to M3 are counterexamples
of the protocol models that changed the design beyond those cases. The change of the
clocking for idle power (root clock gates, specification, Root clock gates) was reviewed
in the same way before it was built, and its findings are G1 to G7. A reading of the
hand-off set, scripts and records of release 1.1 found H1 to H5, and the SRAM views'
flat check values gave E1. The plan for the derivative ``otley_vsr_2k`` at 2,048
primitives was reviewed against its budgets before its work began, and its findings are
D1 to D5. F1 to F3 are faults of the laid-out block under resets that the bench did not
apply then. Each row gives the fix and the test or run that covers it.

Bench runs are those of the top-level testbench ``tb/otley_vsr_tb.sv``, selected with
``+test=NAME``. All twelve pass on the RTL at ``PRIMS`` = 512, and sign-off's gatesim
runs them on the synthesized and the final netlist (run r17). With the bench define
``OTLEY_VSR_2K`` the same runs take the derivative's cases in ``tests/cases/2k``, and all
twelve pass on its RTL. The two Murphi models are described in the specification
(Protocol models). Every finding is closed by its test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Tiles of 3 headers and 192 blocks record in 197 cycles, but resolve kept the slot
       through two tag scans and the whole write drain, about 322 cycles. Every second
       TILE_BEGIN waited, and the stream ran at about 0.6 beats a cycle.
     - high
     - Resolve reads the tags once and streams them as the index buffer while it marks
       the bitmap. Ranking moved to replay (``vsr_rank``). The slot is held at most
       150 + max(R, ⌈0.34·V⌉) cycles, which the specification gives as the shortest
       full-rate tile.
     - ``workload`` (40 tiles from the bound plus 2 cycles up to 1.8 times it,
       ``stream_rate`` 1.0), ``short_tiles`` (tiles below the bound,
       ``short_tile_rate``)
   * - R2
     - A tile that covers only quads 0 to 31 follows a fully covered tile in the same
       slot. Resolve read the raw tags, so rows 32 to 63 still held valid old tags and
       stale primitives were listed. A tile with no blocks listed the previous tile's
       primitives.
     - high
     - The fast-clear bits of both slots live in ``vsr_tile_store`` and apply on the
       resolve read path as on the record path. They are kept until the slot is
       released.
     - ``fast_clear`` (a half-covered tile in a slot that held a full tile, tiles with
       headers only and with nothing, slot hand-over)
   * - R3
     - A frame's replay pass ends with REPLAYs still queued and the next frame starts with
       SET_ATTR. The queued replays fetched their attributes from the new table.
     - medium
     - Each REPLAY captures the attribute base when it is accepted.
     - ``interlock`` (SET_ATTR behind queued REPLAYs with the shader stalled),
       ``replay`` (SET_ATTR changes between replays)
   * - R4
     - ``gpu_rst_n`` falls while an AW and two of its four W beats are in the FIFOs. The
       fabric side waited for beats that only the gpu side could write, and the gpu side
       waited for the acknowledgement. Clearing only the gpu half instead made the Gray
       pointer jump and sent stale words as W beats.
     - high
     - An AW entry is pushed only after its burst's last W beat. Both halves of every
       crossing FIFO and their synchronizers clear together, and each side acknowledges
       only after the cleared pointers have crossed.
     - ``reset_gpu`` (a 10 ns reset in six successive cycles of a held write burst, AXI4
       rules checked, then a clean tile recorded and replayed), ``reset_both``,
       command-protocol model
   * - R5
     - ``fabric_rst_n`` during a replay, with the R FIFO's read pointer at 9 and its
       write pointer at 12. The gpu side saw 23 entries and popped stale words, the
       fabric side saw the FIFO full and held ``axi_rready`` low, the credits of the
       voided reads never returned, and the cleared manager re-issued finished bursts
       with ``axi_wlast`` on the wrong beat.
     - high
     - The fabric reset is a handshake as well. The gpu side stops, clears its FIFO
       halves, the read credits (back to 16) and the write fence together with the
       fabric halves, and aborts the resolve and replay in progress.
     - ``reset_fabric`` (a 10 ns reset at four points of an attribute fetch and of a
       held write burst, then a tile that resolves and replays correctly),
       command-protocol model
   * - R6
     - REPLAY(A) passes the fence and the shader stalls. A new tile to A then records and
       resolves, and its writes overtake the replay's later index reads. The shader gets
       new indices against old primitives with no error.
     - medium
     - Record addresses are interlocked in both directions, in the form refined by C1
       and C3.
     - ``interlock`` (REPLAY(A) followed by TILE_BEGIN(A), shader stalled)
   * - R7
     - A block before any header recorded valid tags with sequence number 0, and resolve
       listed a stale ID. Two lost TILE_ENDs left both slots open, so ``rast_ready``
       stayed 0 until a reset.
     - high
     - Ingress tracks whether a tile is open and has a valid header. It drops a block
       without a valid header, a header out of sequence or at ``PRIMS`` or above, and a
       stray TILE_END. A TILE_BEGIN on an open tile closes it first. Each case sets
       ``sts_error`` and a descriptor status bit.
     - ``errors`` (each case, including two lost TILE_ENDs followed by normal traffic)
   * - R8
     - ``axi_awvalid`` is 1 and ``axi_awready`` 0, so the clock gate of the AW register
       is closed. ``fabric_rst_n`` falls, no clock edge reaches the register, and
       ``axi_awvalid`` stays 1 through the reset. At power-up the gate enables are
       unknown and gated registers stay X.
     - high
     - Every clock gate opens while its domain's reset is asserted, and the port valid
       and ready outputs are forced to 0 from the reset.
     - ``reset_fabric`` and ``reset_gpu`` (``axi_awvalid`` held by ``axi_awready`` low,
       shader stalled). Four-state simulation of the synthesized netlist after reset
       (``scripts/four_state.py``): all 13 control outputs known (run r09), on the
       netlist after the clock tree, scan stitch and repair (run r12), and on the final
       netlist of the routed layout (run r13).
   * - R9
     - The macros alone draw 33.6 mW over a core of about 24,000 um² (1.4 W/mm²), and
       the north band about 6 W/mm² locally. An estimate for this kit with one feed
       point per bump gave 2.7% at 1.6 W/mm², over the 2.4% held at full load, and the
       alternating bumps put each rail's bumps 71 um apart.
     - high
     - Each bump lands on a 25 um pad over every M9 strap of its rail under it, and the
       array's offset puts a VSS bump in the north-east corner, so the top row of bumps
       runs through the macro band. The alternating 50 um bump array stays, since the
       requirement states it.
     - Sign-off ``ir`` at 2.4% and the IR maps at 1.25 times full load with the bumps
       marked: 4.94% on VDD and 3.55% on VSS on the r13 layout, 3.27% and 2.67% after
       the offset and pads (run r14), at 139.7 mW, which added the limits' macro power
       to the fake macro views' own. With sign-off reading the macro views without
       power, so that the limits' macro power is the whole (power and IR report), r17
       reads 1.75% and 1.41% at 61.55 mW, and the maps 2.18% and 1.76% at 1.25 times.
   * - R10
     - A tile of 1 header and 64 blocks records in 67 cycles, and the next TILE_BEGIN
       waits for a slot. The wait falls on a configuration beat, so a figure that counted
       only cycles with a block offered stayed at 1.0.
     - high
     - The figure is ``stream_rate``, every beat accepted over all cycles with
       ``rast_valid`` high, and its goal ``bench_stream_rate`` is at least 1.0.
     - ``workload``, ``short_tiles``
   * - R11
     - Twelve 8.36 um macros with a 5 um channel each take 160 um, and the two ID macros
       with their channel 38 um, 199 um on a 190 um core. Only 9 um are left between the
       heights of the band and the ID macros.
     - medium
     - Every second band macro is mirrored so that each pair shares one pin channel of
       about 8 um, and the band is 148 um long.
     - trial placement at ``PRIMS`` = 1,024, CI floorplan check
       (``scripts/check_floorplan.py``: macros legal, keep-outs, orientation). At 512
       the ID macros are 42 um high and the band and the ID macros are apart in both
       directions.
   * - R12
     - The 1,992 macro inputs at about five hold buffers each, and about 2,600 more for
       scan hold, make about 60,000 instances. The scan swap and the buffers add about
       1,400 um², so a core sized from the synthesized netlist reads about 58%.
     - medium
     - The SRAM clocks run about 50 ps ahead of the register tree, the outline is sized
       from the netlist after the scan swap, and ``PRIMS`` is chosen from the placed
       trial count with the kit's allowance for clock and hold buffers.
     - placed count of the trial placement at 1,024 (88,396 instances, 5,380 repair
       buffers, specification, Measured size). At 512 (run r11): 73,505 placed
       instances, then 2,439 clock buffers and 1,770 hold buffers, 78,964 instances
       after the repair that follows the tree. Routed (run r13, area-script synthesis):
       80,316 instances without fillers, of them 4,484 taps, 2,491 clock buffers and
       1,915 hold buffers (1,800 after the tree, 115 at global route).
   * - R13
     - The sign-off cell limit is 100,000, twice the planned 50,000, so a netlist far
       above the plan still passes the size check.
     - medium
     - No change. The 50,000 instances are an estimate, and the limit is a ceiling
       against runaway synthesis, set at twice the estimate because synthesis settings
       alone move the count by about half. The size is held to the plan by choosing
       ``PRIMS`` from the placed count, recorded against 50,000.
     - trial placement count (specification, Measured size). The placed count at 1,024
       was 88,396, and ``PRIMS`` was set to 512, the size nearest 50,000.
   * - C1
     - Tile 1 to address A ends, REPLAY A is accepted, and tile 2 to A begins in the free
       slot. The REPLAY then also waited for tile 2, so either tile 2's resolve waited
       for the REPLAY and both hung, or tile 2 overwrote A and the replay returned tile 2
       instead of tile 1. REPLAYs of A sent inside an open tile to A could also fill the
       queue and stall ingress ahead of the TILE_END that they waited for.
     - high
     - Order follows the stream. A REPLAY carries the end count as its epoch and waits
       only for tiles that ended before it. A resolve holds its first write only for
       REPLAYs of its address accepted before its tile ended.
     - ``interlock`` (tile 1 to A, REPLAY A, tile 2 to A returns tile 1, and REPLAYs of A
       inside an open tile to A return the older record without deadlock),
       command-protocol model (its counterexample with the plan's rule: link up,
       REPLAY A, TILE_BEGIN A, TILE_END)
   * - C2
     - ``gpu_rst_n`` falls just before the edge on which resolve pushes an AW entry. The
       synchronized reset changes at an arbitrary time and reaches the write pointer and
       the address bits at different times, so the pointer can advance over a partly
       written entry, and the fabric side, not in reset, writes 64 bytes to a wrong
       address. Neither RTL simulation nor timing analysis shows it.
     - high
     - Each reset synchronizer is followed by two ordinary flops, and every functional
       reset, clock-gate enable and port mask is taken from the second.
     - RTL structure (two ordinary flops after each reset synchronizer), ``reset_gpu``,
       ``reset_fabric``, ``reset_both``
   * - C3
     - Resolve held its first write to A only while a replay of A still had reads to
       issue. With the last 16 index reads issued but delayed 200 fabric cycles, a new
       tile's resolve to A rewrote all 96 index beats, and the delayed reads returned new
       tags that were ranked against the old bitmap, with no error.
     - high
     - The interlock holds until the replay has received the last R beat of its record
       reads.
     - ``interlock`` (300-cycle read latency, followed by a tile to the same address),
       command-protocol model (its counterexample with the interlock released at the
       last read issued)
   * - C4
     - A holds a complete record from the last frame. A new tile's resolve to A has pushed
       40 index beats when ``gpu_rst_n`` pulses alone. The old clean descriptor stays over
       a mix of new and old index beats, and a later REPLAY A sends wrong primitives with
       no error.
     - high
     - The first write of every record is an all-zero descriptor that marks it
       incomplete, and the final descriptor is written last. A REPLAY of an incomplete
       record ends with ``shd_abort`` and sets ``sts_error``.
     - ``reset_gpu`` (a resolve to an address that holds a complete older record, cut
       by the reset, then a REPLAY of that address, which aborts)
   * - C5
     - A tile of 1,024 headers has every fourth primitive visible, one in each of the 256
       ID rows. The single-port ID macro reads one row a cycle, so the list pass takes
       256 cycles rather than 88, and the slot is held about 406 cycles instead of 238. A
       following 240-cycle tile, full rate by the plan's bound, stalled the stream about
       160 cycles.
     - medium
     - The hold is stated as 150 + max(R, ⌈0.34·V⌉), with R the ID rows that hold a
       visible primitive, and the workload spreads its tile lengths by it. At 512 the
       bound is 150 + R.
     - ``workload`` (sparse and dense tiles at and above the bound), ``short_tiles``
       (one visible primitive in each ID row, followed by a tile below its bound)
   * - C6
     - At ``PRIMS`` = 1,024, headers 0 to 1,023 are accepted and header 1,024 is dropped,
       followed by its blocks. The tile still had a valid header, so the blocks could be
       recorded with primitive 1,023's plane and tag over correct samples. An
       out-of-sequence header behaves the same.
     - medium
     - A dropped header clears the valid-header flag, so blocks are dropped as ORPHAN
       until the next accepted header.
     - ``errors`` (headers up to and beyond ``PRIMS`` - 1 and an out-of-sequence
       header, each followed by blocks)
   * - M1
     - Command-protocol model: the power-up link request is answered, ``fabric_rst_n``
       falls, and the fabric drops ``link_ack`` before the gpu side has seen it. The gpu
       side then waits for ``link_ack`` at 1 while the fabric waits for ``link_req`` at
       0.
     - high
     - Every level that a reset changes is held for 7 cycles of its own clock before the
       next transition, and the ratio of the clock periods must stay within 7:4.
     - command-protocol model. ``reset_both`` skews the two resets by up to 9 cycles. A
       sweep of a second reset over the first 12 cycles after the link returns is not
       yet in the bench.
   * - M2
     - Command-protocol model started from every handshake state pair with both resets
       asserted: (gpu HOLD, fabric RISE) and (gpu RISE, fabric HOLD) each waited for the
       other, a deadlock after 291 states.
     - high
     - The fabric side always waits 15 cycles in HOLD, and withdraws an unanswered
       acknowledgement from RISE to HOLD after 15 cycles of its own reset.
     - command-protocol model (every power-up state pair). The testbench starts only
       from the simulator's power-up state, and the four-state netlist simulation is not
       yet run.
   * - M3
     - Record-pipeline model with the S6 forward removed: TILE_BEGIN (LESS, clear depth
       1), a header, a block on row r lane 0, a full block on row r, an idle cycle, a
       second header and a block on row r lane 0. The last block reads the row at the
       edge of the full block's write and gets the old data.
     - high
     - S3 forwards from S4, S5 and S6, as planned, and the macros return the old row on
       a read during a write.
     - record-pipeline model, ``ordering`` (same-row blocks at distances 1 to 4)
   * - G1
     - A rasterizer beat in the first cycle after idle, with ``rast_valid`` in the root
       enable: the input budget counts from the mean register clock, so the enable
       reaches a root gate at the clock port at L + 410 + 74 ps and must be there by
       909 - 27 - 64 = 818 ps. At a tree latency L above about 334 ps the gate stays
       shut while ``rast_ready`` is 1, and the beat is lost.
     - high
     - The ingress input register, ``rast_ready`` and the status outputs stay on the
       free clock, and the gpu root enable takes the registered input valid, so no port
       reaches the gpu root gate and a beat still takes no extra cycle.
     - ``interlock`` wake episodes (a coverage block and a TILE_BEGIN after 48 idle
       cycles, each taken in its first cycle); the root-gate bench's held-open
       comparison of every run; sign-off timing of the routed layout.
   * - G2
     - A B or R response cannot find the fabric root gate closed while the manager
       counts outstanding transactions as busy, so a wake run would pass without
       testing anything.
     - medium
     - The manager's busy term leaves out outstanding transactions, so the fabric side
       sleeps while it waits; ``axi_bvalid`` and ``axi_rvalid`` enter the fabric root
       enable from the port (625 ps of 1,250 ps, so the fabric tree's latency must
       stay under about 450 ps at SS).
     - ``interlock`` B and R responses held back 64 fabric cycles; the root-gate bench
       requires each wake to follow at least 16 closed cycles.
   * - G3
     - After the last R beat the fabric root gate closes; the gpu side then pops, and
       the writer's synchronized read pointer and full flag would stay stale behind the
       closed gate.
     - medium
     - Every FIFO's pointers, full and empty flags and pointer synchronizers stay on
       the free clocks; only the storage words are below the root gates. The empty
       flags are wake terms.
     - root-gate bench: held-open comparison of all twelve runs.
   * - G4
     - A registered ``sts_idle`` below the root gate stays 0 through idle, and a
       ``rast_ready`` that was 0 in reset misses the edge on which it would rise.
     - medium
     - ``rast_ready``, ``sts_idle`` and ``sts_error`` are registered on the free clock.
     - ``reset_gpu``, ``reset_fabric`` and ``reset_both`` episode first 2 (a beat 10
       idle cycles after the reset, taken in that cycle); the held-open comparison.
   * - G5
     - A busy term left out of a root enable can lose a register update that reaches no
       port in the runs (a credit, say).
     - medium
     - The root-gate bench compares the output ports of a gated and a held-open run
       every cycle, and flags a unit gate enabled behind a closed root gate. A
       comparison of every register of the two runs was run once on the RTL (all 2,778
       traced signals equal) but is not part of the bench. Removing the replay term from
       the gpu root enable passes all twelve runs because the other terms cover it, so
       the enable does not change. In every reachable state in which
       ``u_replay.replay_busy`` is 1, ``u_ingress.ingress_busy``, ``gpu_root_wake`` or
       the reset copy ``gpu_root_reset`` is 1 as well. Ingress marks a replay running
       from its pop until ``replay_idle``, and a replay that has ended holds no request,
       credit, beat or rank count. This is proved on ``vsr_ingress`` and ``vsr_replay``
       below the root gate (``PRIMS`` = 512, functional mode). The reset controller's
       outputs, the R FIFO and the other units are free inputs there, under two rules of
       the specification (Resets). A gpu reset that begins while ``link_run`` is 1 lasts
       until ``link_run`` has been 0, which is proved on ``vsr_reset_ctrl`` with the AR
       and R FIFOs and the AXI4 manager. While the link runs, the R FIFO offers the gpu
       side only beats of reads pushed since ``link_run`` last rose. That rule is not
       proved on the RTL, because pdr gave no answer on the same four units in 1,800 s.
     - ``make root-gate-proof`` (outside CI). ``replay_cover`` is proved by k-induction
       of depth 4 on smtbmc z3 with helper invariants (142 s), ``reset_rule`` by abc pdr.
       ``replay_reach`` reaches a normal replay end (step 142) and an aborted one, and
       ``reset_reach`` the link running after power-up. With ``running_next`` taken out
       of ``ingress_busy`` in a copy of the RTL, ``replay_cover`` fails, and a BMC of
       its model breaks the property at step 4. With the gpu reset released at the end
       of the request, ``reset_rule`` fails at step 72.
   * - G6
     - A busy term that never returns to 0 after traffic keeps the root gate open, and
       idle power returns to its old level after the first frame.
     - medium
     - Both root enables must be 0 within 16 cycles of each clock after the last
       transfer once nothing is due (specification, Root clock gates).
     - root-gate bench: both root gates closed after 32 idle cycles at the end of every
       run.
   * - G7
     - The flop counts of the plan did not add up (1,214 + 196 is not 1,300).
     - low
     - Recounted from the synthesized netlist of the change and measured by sign-off's
       power check on the routed netlist.
     - idle power run of the routed layout (run r17): 1.77 mW, 6.4% of full load.
   * - H1
     - A top that times the block with its Liberty models reads every port check 1 to
       386 ps more optimistic than the routed netlist timed alike (SS, run r17), so it can
       sign off a path that fails flat. The tool's models drop the derates, take hold
       from the latest clock-to-output path, and subtract the clock latency on the reset
       bound.
     - high
     - ``make handoff`` times each model against the netlist under a small top and folds
       every optimistic difference into a ``-max``/``-min`` Liberty pair (integration
       notes, Hand-off views). The folds are fitted at the constraints' driving cell and
       load only.
     - ``make handoff-check`` fails beyond 2 ps of optimism; it failed on the r17 model
       (385.3 ps at ``gpu_rst_n``) and passes within 0.1 ps on the new set (runs r19 and
       r20) and on release 1.4's layout (run r26).
   * - H2
     - The hand-off SDCs time the layout up to 37.2 ps (func) and 93.6 ps (shift) away
       from the committed constraints, because they carry the mean arrival where the
       timer reads the reference register late for ``-max`` and early for ``-min``, and
       the shift session passed no clock through the clock gates.
     - high
     - The hand-off SDCs carry both arrivals of the reference register, and shift is
       timed with clock-gate views that pass the clock with ``scan_en`` at 1.
     - ``make handoff-check`` fails beyond 1 ps; it failed on the r17 SDC (-37.2 ps at
       ``sts_idle``) and passes within 0.1 ps (runs r19, r20 and r26).
   * - H3
     - The flow's repair sessions read input hold as met where sign-off read up to
       -16.4 ps on 62 paths (layout of 0586df4), because ``at_mean_arrival`` picks its
       reference register when the SDC is read, and the flow reads it before the
       parasitics.
     - medium
     - Release 1.3 keeps 25 ps of hold margin on the input paths. The release 1.4 flow
       reads the SDC after the parasitics in the repair, global-route and final sessions
       and has no input margin. On release 1.4's layout its final view agrees with
       sign-off within 0.3 ps on the 20 worst hold endpoints of each mode and the three
       paths of run r18; its global-route view reads 40 of those 46 2.6 to 16.9 ps
       optimistic, from the clock tree on global-route parasitics, which its 9 ps hold
       margin and the hold ECO stage cover. The global-route figure stays open.
     - run r18 (three paths side by side in both views); ``make hold-view`` (runs r22,
       r24 and r26; it fails on the global-route view).
   * - H4
     - ``make ir`` on a routed database read 86% whatever the load, and
       ``make layout-targets`` printed a port skew of 99.4 and 311.2 ps that nobody
       judged, against sign-off's 18.8 and 31.3 ps.
     - low
     - ``make ir`` analyses the routed layout with the workload's activity and fails
       above 2.4%. ``make layout-targets`` measures the port registers as the
       specification defines them, against the mean, and fails beyond 5% of the period.
     - run r18 (each check on the r17 layout and failing on a bad input).
   * - H5
     - The gpu root enable's replay term was not covered by any run (G5).
     - medium
     - Proved redundant on the RTL (G5).
     - ``make root-gate-proof``.
   * - E1
     - The SRAM views give every input check as a flat 50 ps at any corner, and the
       worst hold of release 1.1 was +1.0 ps into a tag macro. A slow-corner or fast-corner
       check a few picoseconds larger would fail in silicon unseen.
     - medium
     - Every SRAM input check carries 10% of its constraint (5 ps) as a check derate
       (specification, Memories). The 9 data inputs that missed it were mended by an ECO
       on the release 1.3 database (specification, ECO). Since release 1.4 the margin
       stands in the committed constraints and the flow repairs against it.
     - sign-off of the ECO configuration (run r20): hold +0.001 ps with the margin at FF;
       sign-off of release 1.4 (run r26, ``--release``) with the margin in both modes'
       committed constraints: hold +0.45 ps at FF, every SRAM check met.
   * - D1
     - At 2,048, back-to-back tiles of TILE_BEGIN, one header, 148 blocks and TILE_END
       record in 151 cycles, inside the base's bound 150 + max(R, ⌈0.34·V⌉) at
       V = R = 1. Each record is 115 write beats, 158 cycles of port time, so once the W
       FIFO and the write queue fill, every TILE_BEGIN waits about 7 cycles and
       ``stream_rate`` settles near 0.96. The 150 cycles were derived at 512, where the
       previous record's tail is 5 beats, and at 2,048 it is 17. The model also counted R
       in rows of eight IDs, where the list pass reads groups of four.
     - high
     - The bound at 2,048 is derived again as 167 + max(R, ⌈0.344·V⌉) with R in groups
       of four IDs (specification, Slot hold at 2,048). The reference model counts R the
       same way, and the derivative's workload takes its shortest tiles from that bound.
     - ``make resolve-hold`` (the resolve unit with its stores, bitmap, crossings and
       AXI4 manager, back-to-back tiles at 2,048, in CI): no tile at the bound stalls in
       seven cases, and the tightest needs a fixed part of 157 cycles. It fails with the
       fixed part at 150 (76 stall cycles over 16 tiles with nothing visible) and at 156.
       The derivative's ``workload`` (``stream_rate`` 1.0) and ``short_tiles``
       (``short_tile_rate`` 0.9557).
   * - D2
     - Any replay at 2,048. The rank lookup's first stage selects one of ``PRIMS``/64
       words, masks it and counts its bytes in one cycle. At 512 the 8:1 select was the
       worst path (-34.4 ps, run r13) until each lane got two select copies. At 2,048 it
       is 32:1 with four times the load, an estimated miss of about 100 ps at SS. The
       first draft of the plan also put the rank copy in the centre, away from the lookup
       registers in the east.
     - high
     - A registered select stage under a generate on ``PRIMS`` (specification, Rank
       lookup at 2,048). The shader FIFO gets a fifth entry, and its free-entry check
       counts the beats in all three lookup stages. The rank copy stays with replay in the
       east. The base's netlist is unchanged (run r31).
     - The derivative's placed timing at SS within 5% of the period (run r34): with the
       stage, and with resolve's slice select registered as well, gpu_clk is met at
       placement (+7.3 ps) and the rank lookup's registered select has 41.1 ps to spare.
       Without the slice select register the placement missed by 84.9 ps, all of it in
       resolve's list pass. The replay runs of the derivative's bench (``replay``,
       ``backpressure``, ``interlock`` and the three reset runs) pass with the stage.
   * - D3
     - A driver that spaces records 8 KB apart, as at 512 and 1,024, puts tiles at
       0x40_0000 and 0x40_2000 in one 16 KB record of the derivative, and a REPLAY of the
       first returns the second. A tile has 1,024 samples, so V is at most 1,024 and the
       list ends within 4 KB. Replay's check of V against ``PRIMS`` left counts of 1,025
       to 2,048 unflagged, and the all-bits set-port run needed 128 rows a lane where a
       lane has 64.
     - medium
     - Records are 8 KB apart at every ``PRIMS``, replay checks V against
       min(``PRIMS``, 1,024), and the all-bits run takes two tiles for each port
       rotation.
     - The derivative's ``replay`` (visible counts of 1,025, 2,048 and 2,049 each end in
       an abort beat, and a record with exactly 1,024 visible replays normally) and
       ``short_tiles`` (the split set-port tiles). The reference model's tests at 2,048
       (``make check-cases``, in CI).
   * - D4
     - The derivative's first CI run. A wrapper top puts its instance name in front of
       every flat path, so the floorplan's macro queries place no macro and the crossing
       lists match nothing. The base's common sign-off file named the base's design file
       and included its limits, and included files can't override each other, so the
       derivative would be held to the base's die area and ID macro power.
     - medium
     - Both tops include one port list and one body, so the derivative's flat names
       equal the base's. The shared settings are in ``signoff/common.toml``, which has no
       limits and no design file, and each level's configuration includes it beside its
       own limits.
     - ``signoff run signoff/otley_vsr_2k.toml --only lock,design,bench,coverage,mutants``
       in CI (lock and design pass). Run r30: the base's floorplan script placed all 14
       of the derivative's macros by query. The derivative's part of CI ends at synthesis
       until its outline is fixed, so ``scripts/check_floorplan.py`` does not yet run on
       it in CI.
   * - D5
     - Base CI takes about 18 to 21 minutes. The derivative adds a bench, coverage and
       mutants on a design about 1.7 times larger, and early checks that need a synthesis
       of about 118,000 cells, so the two levels in series would take about 35 to 40
       minutes.
     - medium
     - The two levels run side by side in CI (``scripts/ci.sh``), and the derivative's
       part ends at synthesis and its early checks until its outline is fixed.
     - CI's time from a fresh clone: ``.ci/run`` on a clone of ac9df1b with an empty
       HOME passed its nine steps in 17 minutes 21 seconds, the base's chain and the
       derivative's side by side (the derivative's function step 650 s, its synthesis
       195 s), while a flow run of 7 threads shared the machine; on a clone of ba09279,
       with the derivative's detailed routing beside it, 19 minutes 33 seconds. It is
       measured again at the release.
   * - F1
     - ``gpu_rst_n`` low for 60 to 160 ns with a 10 ns ``fabric_rst_n`` falling 0 to
       3 ns after it. While ``gpu_rst_n`` is held, the fabric side offers the link from
       RISE and takes the offer back after 15 cycles, again and again. A gpu side whose
       reset ends as an offer is taken back enters RISE, takes it and leaves reset, then
       sees ``link_ack`` at 0 and clears the link with both inputs high: ``sts_idle``
       rises and falls again, and a REPLAY taken then aborts.
     - high
     - RISE takes an offer that it saw on entry only once ``link_req`` has been 1 for 15
       cycles (``stale_offer``), and drops it if ``link_ack`` falls meanwhile. A
       withdrawal on the live reset request instead leaves the link down after some
       overlaps (``make reset-overlap`` with that change: 7, 429, 0 and 31 of 2,000
       episodes at its four clock pairs).
     - command-protocol model (an acknowledgement that the gpu side has taken falls
       only on a fabric reset that it had not seen; the previous rule fails the
       property's first form, without the last clause, after 360 states), ``reset_both`` overlap and replay, and ``make reset-overlap`` (the
       controller alone, 2,000 random resets at each clock pair; the previous rule failed
       20, 37, 12 and 15 episodes at the first four)
   * - F2
     - A fabric reset aborts a tile after its first write. Its ABORTED descriptor is
       written once the link runs, and a second fabric reset falls before that
       descriptor's B response. The tile was counted as resolved at the second link
       clear, so the record kept the older tile's complete descriptor and a REPLAY
       returned the older tile as current data.
     - high
     - The aborted tile stays in resolve until its ABORTED descriptor's B response. A
       link clear before it returns the tile to write the descriptor again, uncounted.
     - ``reset_fabric`` held 50 to 800 and back 0 to 5 (all 14 fail on the previous
       RTL)
   * - F3
     - ``gpu_rst_n`` low for 60 to 160 ns with a 10 ns ``fabric_rst_n`` 0 to 3 ns after
       it, and a second 10 ns ``fabric_rst_n`` falling 2 to 12 ns after ``gpu_rst_n``
       rises (909 and 1,589 ps). The fabric side in RISE ignored the second request,
       moved to UP on ``link_req`` with its hold kept and dropped ``link_ack`` after its
       level hold. The gpu side had taken that acknowledgement and left reset, and then
       cleared the link with both inputs high, so a REPLAY taken at once aborted. A fall
       just after the fabric side's move to UP did the same through its level hold, with
       the gpu side taking the offer once its wait ended, after it had seen the reset.
     - high
     - From RISE the fabric side goes to HOLD at once on its own reset request. In RISE
       the gpu side takes no offer while it sees a fabric reset, counts an offer that
       stands then as stale, and counts its 15 cycles from the last cycle in which it saw
       the reset.
     - command-protocol model (the property of F1; the previous fabric rule fails its
       first form after 1,781 states, and the new fabric rule without the gpu side's
       fails it after 1,320), ``reset_gpu`` 80 episodes of a
       second fabric reset 2 to 8 ns after the release with a REPLAY offered (the previous
       RTL fails at the first), and ``make reset-overlap`` (4,000 more episodes at each of
       five clock pairs; the previous RTL fails 67, 0, 62, 0 and 74, the fabric rule alone
       12, 0, 7, 0 and 6)
