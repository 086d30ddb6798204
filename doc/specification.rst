Otley-VSR specification
=======================

Otley-VSR records which primitive owns each sample of a 16x16-pixel tile at 4x MSAA,
writes the result to memory as a tile record, and later reads the record back and sends
each pixel's sample indices to the shader core. Each of the GPU's eight shader clusters
has one instance. The block has two tile slots, so one tile records while the tile before
it is resolved, and the rasterizer stream is taken at one beat per cycle. It is
implemented as one flat level, ``otley_vsr``, in ASAP7 at 1.1 GHz, with 14 SRAM macros.
The plan put it at about 50,000 placed instances, and the measured size is given under
`Sizing`_. A derivative for GPUs whose binner passes up to 2,048 primitives a tile,
``otley_vsr_2k``, is built from the same RTL as a second flat level with the same ports
(`Derivative at 2,048 primitives`_).

Ports, packet formats, the memory image of a tile record and the shader stream are
specified bit by bit in the Otley-VSR interface document. Integration needs are in the
Otley-VSR integration notes.


Data flow
---------

The rasterizer stream enters on the west edge. Ingress takes one 128-bit packet per
beat, checks it against the state of the open tile and passes it on as an op. A
primitive header loads the depth plane and writes the primitive ID into the ID store of
the slot being recorded. A coverage block carries the 16-sample mask of one 2x2-pixel
quad, which is one row of the tile store. The record pipeline interpolates the 16 sample
depths, compares them with the stored row and writes depth and tag wherever the test
passes.

When a tile ends, its slot is handed to resolve and the next tile records in the other
slot. Resolve reads the slot's tags once. During that scan it marks every primitive that
still owns a sample in the visibility bitmap and streams the tags to memory as the index
buffer. It then reads the slot's ID store, writes the compacted list of visible primitive
IDs, the bitmap and the descriptor, and releases the slot. Every write leaves through the
AXI4 manager on the south edge.

A REPLAY command reads a record back. Replay loads the bitmap into its rank unit, reads
the visible-ID list and fetches the attribute record of each visible primitive by its ID.
It then reads the index buffer and turns each sample's sequence number into that
primitive's position in the visible list. Attribute beats and per-pixel sample indices
leave on the 96-bit shader stream on the east edge.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Functional
     - Shift
     - Drives
   * - ``gpu_clk``
     - clock
     - 909 ps (1.1 GHz)
     - 10 ns
     - ingress, plane, record pipeline, tile store, ID store, resolve, bitmap, replay,
       gpu halves of the crossings
   * - ``fabric_clk``
     - clock, asynchronous to ``gpu_clk``
     - 1,250 ps (800 MHz)
     - 10 ns
     - AXI4 manager, fabric halves of the crossings
   * - ``gpu_rst_n``
     - reset, active low, asynchronous
     -
     -
     - gpu domain
   * - ``fabric_rst_n``
     - reset, active low, asynchronous
     -
     -
     - fabric domain

Everything that passes between the clocks goes through one of five Gray-pointer FIFOs
(AW, W and AR toward the fabric side, B and R back) or through the two-flop
synchronizers of the reset handshake.

The block is signed off in two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0.
In ``shift``, both are 1 and both clocks run at 10 ns. Setup is met at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV. Setup uncertainty is 3% of each period and
hold uncertainty 8 ps.

Each domain's reset input passes through ``vsr_reset_sync``, two asynchronously cleared
flops, and then through two ordinary flops. Every functional reset, clock-gate enable and
port mask of the domain is taken from the second ordinary flop. The synchronizer clears
as soon as its input falls, at any time against the clock, so the first ordinary flop can
go metastable. The second ordinary flop hands every load the same clean edge, so no
register group can see the reset one cycle before another (a half-pushed AW entry would
otherwise be possible). Functional flops use synchronous resets only, because the ASAP7
scan flops have no asynchronous clear. The synchronizer flops are the only asynchronously
cleared flops. They are not scanned, and while ``scan_mode`` is 1 the synchronizer output
follows its raw reset input.

Every clock gate (``vsr_clock_gate``) opens while its domain's reset is asserted, so a
synchronous reset reaches gated registers, including at power-up when the enables are
unknown. The gate's test enable is ``scan_en``, so every gate passes the clock in shift.
Each clock has a root gate ahead of the rest of its domain, which stops the domain while it
has nothing to do (`Root clock gates`_).

What a reset of one domain alone does is specified under `Resets`_.


Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``otley_vsr``
     - both
     - top level, wiring only
   * - ``otley_vsr_2k``
     - both
     - top level of the derivative at ``PRIMS`` = 2,048, wiring only
   * - ``vsr_ingress``
     - gpu
     - input register, packet decode and checks, tile state, configuration registers,
       REPLAY command queue, end window, ``sts_idle`` and ``sts_error``
   * - ``vsr_plane``
     - gpu
     - depth plane of the current header and the 16 lane offsets
   * - ``vsr_record``
     - gpu
     - record pipeline: quad base, lane depths, row forwarding, compare, write mask
   * - ``vsr_tile_store``
     - gpu
     - 6 depth and 6 tag macros, slot and port selection, fast-clear bits of both slots
   * - ``vsr_id_store``
     - gpu
     - 2 ID macros, one per slot, with a row coalescer
   * - ``vsr_resolve``
     - gpu
     - tag scan, index and list packers, descriptors, B response count, address interlock
   * - ``vsr_bitmap``
     - gpu
     - ``PRIMS``-bit visibility bitmap with eight set ports
   * - ``vsr_replay``
     - gpu
     - replay sequencer, attribute fetch, read credits, 128-to-96-bit gearbox
   * - ``vsr_rank``
     - gpu
     - replay's copy of a record's bitmap, its word prefix counts, eight rank lookups a cycle
   * - ``vsr_axi_manager``
     - fabric
     - AW, W, B, AR and R engine, burst and response checks, drain on a gpu reset
   * - ``vsr_async_fifo``
     - both
     - Gray-pointer crossing FIFO (AW, W, B, AR, R)
   * - ``vsr_reset_ctrl``
     - both
     - reset synchronizers and the reset handshake between the domains
   * - ``vsr_sync``, ``vsr_reset_sync``, ``vsr_clock_gate``
     -
     - synchronizer, reset synchronizer and clock-gate wrappers
   * - ``vsr_sram_1r1w_128x64``, ``vsr_sram_1r1w_64x64``, ``vsr_sram_1rw_256x64``,
       ``vsr_sram_1rw_256x128``, ``vsr_sram_1rw_256x256``
     -
     - macro wrappers (the ID macro wrapper follows ``PRIMS``)


Ingress
-------

Ingress takes ``rast_data`` straight into one input register, whose clock gate opens on
each transfer. The packet is decoded and checked against the tile state while it sits
there, and the checked op moves to the op register, S0 of the record pipeline, in the
next cycle. A packet transferred in cycle t is in the input register in cycle t+1 and at
S0 in cycle t+2.

``rast_ready`` comes from a register that is computed one cycle ahead, from the packet
being transferred and the registered state. It is 1 only when the packet in the input
register in the next cycle will be processed in that cycle. The lookahead is exact
because every stall depends on registered state alone. A packet stalls in these cases:

- a TILE_BEGIN while both slots are busy,
- a TILE_BEGIN while a tile is open, for the one cycle in which that tile is closed,
- a tile end while the previous tile end still waits for room in resolve's two-entry
  ended-tile queue,
- a tile end while the end window is full (`End window`_),
- a REPLAY while the four-entry command queue is full.

Only the stalling packet is held, in the input register, and the packet behind it waits
at the port. There is no second skid register. With one, a coverage block could wait
behind a stalled TILE_BEGIN for an unbounded time and miss the 7-cycle latency limit. A
TILE_BEGIN that closes an open tile costs one bubble.

A TILE_BEGIN takes slot 0 when it is free and slot 1 otherwise. A slot that resolve
releases in cycle r can be taken by a waiting TILE_BEGIN in cycle r+1. Every tile end (a
TILE_END that closes the open tile, or a TILE_BEGIN that closes one) is pushed to resolve
with its slot, record address, header count, status bits 2 to 6 and end number. The
header count is the number of accepted headers, which equals the next expected sequence
number.

An error of a packet transferred in cycle t shows on ``sts_error`` in cycle t+2, and that
of a TILE_BEGIN that closes an open tile two cycles after the close, which waits while the
tile end is held. An error reported by resolve or replay shows in the next cycle.


Record pipeline
---------------

The record pipeline takes one op per cycle from ingress and never stalls. Ops are
headers, coverage blocks, tile begins and tile ends, and they all pass through the same
stages, so a block always uses the plane and sequence number of the last header before
it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S0
     - t+2
     - The checked op is in the ingress op register (t is the cycle of the transfer at
       the port).
   * - S1
     - t+3
     - Read row q of the slot from the six depth macros and the slot's three tag
       macros. Form the quad base z0 + 4·bx·dzdx + 4·by·dzdy. Compare the op's slot and
       row with the ops in S2, S3 and S4. A tile begin clears its slot's 64 fast-clear
       bits.
   * - S2
     - t+4
     - Macro data and the row's fast-clear bit arrive. A row that was not written since
       its tile began is replaced by the clear depth with all tags 0. Form the 16 lane
       depths base + offset, floored and clamped to 24 bits.
   * - S3
     - t+5
     - Select the newest copy of the row (S4, S5, S6 or the stored row), compare the 16
       lanes under the tile's depth function, form the write mask and merge.
   * - S4
     - t+6
     - Masked write of depth and tag. The row's fast-clear bit is set.
   * - S5, S6
     - t+7, t+8
     - The merged row is kept for forwarding.

A coverage block transferred in cycle t is written in cycle t+6, six cycles after
acceptance and within the limit of 7. The latency is always exactly six cycles, because
ingress never holds a coverage block behind another packet (`Ingress`_).

A header's plane is loaded when the header moves from S0 to S1 and its lane offsets one
cycle later. A block's tag takes the sequence number of the last header before it,
latched at the same edge. The clear depth and depth function of a tile are captured per
slot when its TILE_BEGIN moves from S0 to S1.

The macros return the old row for a read and a write of the same row in one cycle. A read
issued in S1 therefore misses the writes of the three ops ahead of it, which are in S2,
S3 and S4 at that time and in S4, S5 and S6 when the reading op reaches S3. S3 forwards
from those three registers, newest first. The pipeline therefore behaves exactly as if
blocks were applied one at a time in acceptance order, and equal depths resolve in
submission order through the depth function (LEQUAL and GEQUAL let the later block win,
LESS and GREATER keep the earlier one).

The row's fast-clear bit is registered at the read edge like the macro data, so a read at
the edge of a write sees the old bit. S4, S5 and S6 carry the row's written flag along
with its data, and the forwarded copy replaces both.

A block writes only when at least one of its lanes passes. The first such write to a row
after its tile began is a full-row write, so lanes that do not pass take the value
selected in S3, which for that row is the clear depth and a zero tag. This is always
correct, because the merged row holds the newest value of every lane whether it came from
a forwarding register or from the stored row.

A slot is cleared for a new tile only after the previous tile's end op has reached S4,
so the row match on slot and row never pairs ops of two tiles in one slot. A clear and a
write to the same slot in one cycle cannot occur, and an assertion checks it.

The depth arithmetic is given bit for bit in the interface specification (Depth
arithmetic). The tile's depth function and clear depth come from its TILE_BEGIN.

Loop timing
~~~~~~~~~~~

The only single-cycle loop is S3, which reads the S4 register and writes it again. The
row-match vector is registered a stage ahead, and the choice between the stored row and
the clear value is made before the S2 register, so the loop holds only a one-hot 4:1
AND-OR select, the compare and the merge, each within its own lane's bit slice. The
one-hot select is registered in 64 copies, four for each lane, and kept through
synthesis so that every lane drives its own selects.

.. list-table::
   :header-rows: 1

   * - Element (SS, 0.63 V, 100 C)
     - ps
   * - Clock-to-Q of the S4 row register
     - 45
   * - 4:1 select of the newest row, one-hot from the registered match vector
     - 50
   * - 24-bit compare with the lane depth
     - 150
   * - Depth function and lane mask
     - 40
   * - Fan-out of the lane's write enable to its 36 merge selects
     - 40
   * - Merge select
     - 30
   * - Wire within the lane slice
     - 30
   * - Setup of the S4 register
     - 35
   * - Path
     - 420
   * - Setup uncertainty, 3% of 909 ps
     - 27
   * - OCV, taken as 5% of the period
     - 45
   * - Used
     - 492
   * - Slack against 909 ps
     - 417

The other stages are shorter. The widest is the S1 quad base, seven shifted terms reduced
by carry-save adders and one 32-bit add, about 500 ps with clock-to-Q and setup.


Tile store
----------

The tile store holds two slots. A row is one quad (64 rows a slot), and lane l of a row
is sample (4·bx + l mod 4, 4·by + l div 4) of the tile's 32x32 sample grid.

.. list-table::
   :header-rows: 1

   * - Part
     - Macros
     - Row
     - Placement of the bits
   * - Depth
     - 6 x ``fakeregfile_128x64``, shared by both slots
     - 384 bits, lane l at [24l+23:24l]
     - macro k holds bits [64k+63:64k], and slot s uses macro rows 64s to 64s+63
   * - Tag
     - 3 x ``fakeregfile_64x64`` for each slot
     - 192 bits, lane l at [12l+11:12l], tag = {valid, seq[10:0]}
     - macro k of slot s holds bits [64k+63:64k]
   * - Fast clear
     - flops, 64 a slot
     - bit q is 1 once row q was written after the slot's tile began
     -

A row whose fast-clear bit is 0 reads as the clear depth with every tag 0, on the record
path and on the resolve path alike. TILE_BEGIN clears the 64 bits of its slot in one
cycle, and the bits of a slot are kept until resolve releases it. A gpu reset clears all
128 bits.

Each lane's write-mask bits in a macro are driven from one net. Because 64 is not a
multiple of 24 or 12, lanes 5 and 10 are split between two macros in both depth and tag,
and each lane group of the floorplan serves five whole lanes and one or two split ones.

No macro port is shared between units. The depth macros and the recording slot's tag
macros are read in S1 and written in S4 by the record pipeline only. The resolving slot's
tag macros are read only by resolve.


Resolve
-------

Resolve takes one tile at a time, in end order, once the tile's end op has reached S4
and the tile heads the ended-tile queue (two entries). It runs these steps:

#. Address interlock. The record's first write (an all-zero descriptor, which marks the
   record incomplete) waits while any REPLAY of the same record address that was accepted
   before this tile ended is queued, or is running and has not yet received the last R
   beat of its record reads (descriptor, bitmap, list and index buffer). Attribute reads
   do not count. Both the first W beat and its AW are held. The answers of ingress and
   replay are sampled into a register two cycles after the tile's address is presented,
   so they have settled.
#. Mark scan. The slot's tags are read one row every two cycles and used as two
   half-rows (row q lanes 0 to 7, then lanes 8 to 15), at most one half-row a cycle and
   only as fast as the write queue has room. Every valid tag sets its sequence number's
   bit in the bitmap. Four 96-bit half-rows are packed into three 128-bit index-buffer
   beats and written in bursts of four.
#. List pass. The bitmap is searched in blocks of 128 bits, and only the ID rows that
   hold a visible primitive are read, at most one a cycle. A row holds two IDs at
   ``PRIMS`` = 512 and four at 1,024. At 2,048 a row of eight IDs is taken as two groups
   of four, one group a cycle. The visible IDs are packed four to a beat in rising
   sequence order. One slice multiplexer takes the 128 bits of the searched block, or of
   the bitmap beat in the next step, from the bitmap. At 2,048 its one-hot select is a
   register, loaded in the cycle before with the decode of the next phase, bitmap count
   and pending blocks, so that the 16:1 multiplexer and the write queue behind it have
   the cycle to themselves. The list pass and the bitmap beats take the same cycles at
   every size.
#. Bitmap beats, then the final descriptor with COMPLETE set.
#. The tile is resolved when every B response of its bursts has arrived, and the resolved
   count then advances. A response other than OKAY sets ``sts_error`` and changes nothing
   in memory.

The slot is released in the cycle after the last ID read, or six cycles after the last
tag read when no primitive is visible. Resolve then starts on the next ended tile while
the B responses of the last one are still due. Responses are counted per tile, and at
most two tiles can wait for them, so a third waits to start.

Every beat passes through a four-entry write queue, and each producer reserves its
entries before it starts. An AW entry is pushed at least one cycle after the last W beat
of its burst is in the W FIFO. The bitmap is cleared at the start of each resolve. A set
becomes visible at most two cycles later, before the list pass reads it, and a set in the
same cycle as the clear survives it. A set with an index of ``PRIMS`` or above is
ignored.

Slot hold and the shortest full-rate tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One write beat at 800 MHz takes 1,250 / 909 = 1.375 gpu cycles. The slot is held from
the transfer of the tile's TILE_END until the last ID read, for at most

   hold = 150 + max(R, ⌈0.34·V⌉) gpu cycles at ``PRIMS`` = 512 and 1,024

for V visible primitives in R ID rows that hold a visible primitive. The bound at 2,048
is derived below (`Slot hold at 2,048`_). The 150 cycles are the 97 beats of the
incomplete descriptor and the index buffer at 1.375 cycles each (133 cycles), and about
17 cycles for the end op to land, for the crossing, and for the tail of the previous
record (its bitmap and final descriptor, 5 beats at 512). The W FIFO's 16
entries let the scan run ahead of the port by that much. The list pass is limited either
by the single-port ID macro, at one row a cycle, or by the port, at V/4 beats of 1.375
cycles (0.344·V). The bound states the port term as ⌈0.34·V⌉, and the 150 cycles leave
enough slack for the difference, as the measured holds below show.

At ``PRIMS`` = 512 a row holds two IDs, so V is at most 2·R and the port term never
exceeds R. The bound there is 150 + R.

A tile records at full rate when its own recording time, headers plus blocks plus its
TILE_BEGIN and TILE_END in cycles, is at least the hold of the tile before it. The stream
then keeps both slots in use, and the write port keeps up as well, since at 512 a record
takes (102 + V/4) x 1.375 = 140 + 0.344·V cycles of port time, less than 150 + R.

.. list-table::
   :header-rows: 1

   * - Tile before (``PRIMS`` = 512)
     - V
     - R
     - Hold bound, gpu cycles
   * - no visible primitive
     - 0
     - 0
     - 150
   * - 3 primitives, sequence numbers 0 to 2
     - 3
     - 2
     - 152
   * - dense: 256 consecutive sequence numbers visible
     - 256
     - 128
     - 278
   * - sparse: every second sequence number visible
     - 256
     - 256
     - 406
   * - every primitive visible
     - 512
     - 256
     - 406

For the dense tile the write channel is busy for about 228 of the 278 cycles, so
sustained back-pressure on AW or W lengthens the hold.

The hold was measured in simulation of the resolve unit at ``PRIMS`` = 1,024, from the
landing of the end op (six cycles after the TILE_END transfer) to the release, with the
port taking 0.727 beats a gpu cycle.

.. list-table::
   :header-rows: 1

   * - Tile (``PRIMS`` = 1,024)
     - V
     - R
     - Measured hold
     - Bound
   * - no visible primitive
     - 0
     - 0
     - 135
     - 150
   * - sparse
     - 3
     - 3
     - 140
     - 153
   * - partly covered
     - 148
     - 50
     - 187
     - 201
   * - random
     - 196
     - 51
     - 195
     - 217
   * - one visible primitive in each ID row
     - 256
     - 256
     - 393
     - 406
   * - every primitive visible
     - 1,024
     - 256
     - 478
     - 499

Slot hold at 2,048
~~~~~~~~~~~~~~~~~~

At ``PRIMS`` = 2,048 the list pass reads a row of eight IDs as two groups of four, one
group a cycle, so R counts the groups of four IDs that hold a visible primitive (at most
512). The bound is

   hold = 167 + max(R, ⌈0.344·V⌉) gpu cycles at ``PRIMS`` = 2,048

The bitmap takes 16 beats there, so a record is 114 + ⌈V/4⌉ beats and the tail of the
previous record is 17 beats instead of 5. The 12 extra beats of the tail add 16.5 cycles
to the fixed part, which gives 167. The record itself needs (114 + ⌈V/4⌉) x 1.375 =
156.75 + 0.344·V cycles of port time, rounded up to whole beats, and at small V this,
not the slot, sets the shortest full-rate tile. A fixed part of 150 would therefore be 7
cycles short at V = 0. For the same reason the port term is stated at its full value,
0.344·V (V/4 beats of 1.375 cycles), and the bound exceeds the record's port time by at
least 9 cycles at every V.

The bound was measured in a simulation of the resolve unit at 2,048 with the tile store,
ID store, bitmap, crossing FIFOs and AXI4 manager (``make resolve-hold``, which builds
``tb/vsr_resolve_tb.sv``). The bench plays ingress and the record pipeline by the timing
of this specification rather than running them, so its shortest full-rate lengths may
differ from the whole block's by about one cycle. The memory takes every beat at once and
answers each burst two ``fabric_clk`` cycles after its last W beat. A steady case is 16
back-to-back tiles of one kind. An "after" case is one tile of the kind followed by
tiles with a single visible primitive, the first of which records for the length under
test. The hold is counted from the TILE_END transfer to the release. Tiles at the bound
must neither wait at TILE_BEGIN nor hold their slot beyond the bound. The length is then
lowered to the shortest at which no TILE_BEGIN waits, and one cycle less must wait.

.. list-table::
   :header-rows: 1

   * - Tiles (``PRIMS`` = 2,048)
     - V
     - R
     - Bound
     - Hold at the bound
     - Shortest full-rate tile
     - Stall one cycle shorter
   * - steady, none visible
     - 0
     - 0
     - 167
     - 141
     - 156
     - 7 cycles
   * - steady, one visible
     - 1
     - 1
     - 168
     - 144
     - 158
     - 13 cycles
   * - steady, the first 64 visible
     - 64
     - 16
     - 190
     - 160
     - 178
     - 4 cycles
   * - after one visible in each group of four
     - 512
     - 512
     - 679
     - 655
     - 655
     - 1 cycle
   * - after every second visible
     - 1,024
     - 512
     - 679
     - 655
     - 655
     - 1 cycle
   * - after the low half visible
     - 1,024
     - 256
     - 520
     - 488
     - 488
     - 1 cycle
   * - after the high half visible
     - 1,024
     - 256
     - 520
     - 487
     - 487
     - 1 cycle

No tile at the bound stalled. For up to 64 visible primitives the shortest full-rate
tile is the record's port time within a cycle, and for the long lists it is the hold. The tightest
case, one visible primitive, needs a fixed part of 157 cycles, so 167 leaves 10. With
the fixed part set to the base's 150 (``+hold_fixed=150``) the simulation fails, since 16
tiles of 150 cycles with nothing visible wait 76 cycles in all at TILE_BEGIN. Set to 156,
it fails as well, with holds of up to 162 cycles at V = 0 and 13 cycles of waiting at
V = 1.

The reference model states the same bound with R in groups of four
(``model/vsr_model.py``, ``hold_bound``), and the cases at 2,048 take their shortest
tiles from it.

Stream below the bound
~~~~~~~~~~~~~~~~~~~~~~

Below the bound the stream slows. Tiles of one header and 64 blocks take 67 cycles each.
Two slots would allow one tile every (151 + 67) / 2 = 109 cycles, but each record needs
103 write beats, 142 cycles of port time, so the stream settles at about 67 / 142 = 0.47
beats per cycle. In the testbench at ``PRIMS`` = 1,024, a stream of tiles exactly at the
bound kept the rate at 1.0, and tiles 6, 15 and 30 cycles under it gave 0.9994, 0.9855
and 0.9473.

The sustained throughput figure is ``stream_rate``, the rasterizer beats accepted divided
by the cycles in which ``rast_valid`` is high, over the workload run. It must be 1.0.
Configuration beats count, so a stall on a TILE_BEGIN is seen. The count starts at the
first cycle after reset in which ``sts_idle`` is 1, because the reset handshake holds
``rast_ready`` at 0 for some cycles after the reset input rises.


Replay
------

REPLAY commands wait in a four-entry queue and run one at a time in queue order. Each
command carries the record address, the attribute base captured when the command was
accepted, and its epoch, which is the number of tile ends before it in the stream. A
command leaves the queue when the resolved count has reached its epoch (every tile that
ended before it has all its B responses), no other command is running and the link is
running, and it then issues its first read. From then until its last beat is formed it
is running.

#. Read the descriptor, and right behind it the bitmap (``PRIMS``/512 bursts of four
   beats). A record whose COMPLETE bit is 0, whose ABORTED bit is 1, or whose visible
   count exceeds min(``PRIMS``, 1,024) ends with an abort beat alone and sets
   ``sts_error``. Its bitmap beats are discarded. A tile has 1,024 samples, so no record
   that resolve writes has more visible primitives than that.
#. Load the bitmap into ``vsr_rank``, which forms the prefix count of every 64-bit word
   as the beats arrive, in two register stages (byte counts, then word counts).
#. Once the descriptor has passed its check, read the visible-ID list in bursts of up
   to four beats into an eight-beat ID buffer, and for each ID in list order the first
   48 bytes of its attribute record at the attribute base + 64·ID, modulo 2^40. A list
   read is issued only when the buffer has room for its beats, and it goes ahead of an
   attribute read. The attribute address takes three register stages, so an attribute
   read follows at most every fourth cycle (0.75 beats a gpu cycle, above the port's
   0.727). Each record leaves as four 96-bit beats of kind 0.
#. Read the index buffer in 24 bursts of four. Each valid tag becomes its visible index,
   the prefix count of its word plus the popcount of the bits below it in that word, in
   two register stages (three at 2,048, `Rank lookup at 2,048`_). Eight samples are ranked a cycle, and the 128-bit beats are
   regeared into 128 beats of kind 1, two pixels each. The gearbox keeps two
   register copies of each tag's word field beside its three tag words, one for the
   low and one for the high half of the selected bitmap word with its prefix, so that
   no gearbox flop drives the whole word multiplexer of a lane (about 100 loads).

A read is issued only when the R FIFO has room for all its beats, counted by 16 credits
in the gpu domain, so the R channel is never held back by the shader. Shader beats pass
a four-entry FIFO (five entries at 2,048) ahead of the output register. A beat is formed
only when the beats in the lookup stages and in the FIFO are fewer than its entries, so
``shd_ready`` reaches only the FIFO's read side and the output register.

A replay is aborted by a failed descriptor check, by an R beat whose response is not OKAY
or whose ``axi_rlast`` does not match the burst length, and by a link clear (a fabric
reset). A fabric reset acts on the work present when the gpu side sees the link stop,
within 20 ``gpu_clk`` cycles of the fall of ``fabric_rst_n``, as ``sts_idle`` falls. A
replay aborts unless it has taken the last beat of its index buffer from the R crossing
FIFO, which the link clear empties. On an abort no further read is issued, every
remaining R beat of the replay's issued reads is taken and dropped, and ``sts_error`` is
set. Beats already formed (at most four, plus the one in the output register) are still
sent, and the abort beat follows them. The command ends once the abort beat is formed and
every issued read has returned or been voided by the link clear, and only then can the
next command start.

Rank lookup at 2,048
~~~~~~~~~~~~~~~~~~~~

The first lookup stage selects one of the ``PRIMS``/64 bitmap words for each of its
eight lanes, masks it below the sample's bit and counts its bytes. At 512 that is an 8:1
select, and it was the worst path of run r13 (-34.4 ps) until each lane got its two
select copies. At 2,048 the select is 32:1 with four times the load, so the lookup gets
a registered select stage under a generate on ``PRIMS`` (``SELECT_STAGE``, for
``PRIMS`` above 1,024):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``PRIMS`` = 512 and 1,024
     - ``PRIMS`` = 2,048
   * - select
     - none
     - word select and mask, registered with the word's prefix count and the valid bit
   * - byte counts
     - word select, mask and byte counts
     - byte counts of the registered word
   * - sum
     - prefix count plus the byte counts
     - prefix count plus the byte counts

The beat's kind, last and abort flags and an attribute beat's data follow the lookup in
registers of the same depth. A beat formed in cycle t therefore reaches the FIFO one
cycle later at 2,048 than at 512. The free-entry check counts the beats in all three
stages, and the FIFO has a fifth entry, so that a beat is still formed every cycle while
the shader is ready. The rank copy stays with replay in the east of the floorplan. At 512
and 1,024 the lookup keeps the statements of release 1.4, and the base's netlist is
unchanged (`Derivative at 2,048 primitives`_).

Memory traffic
~~~~~~~~~~~~~~

The port moves one 16-byte beat per ``fabric_clk`` cycle in each direction, 12.8 GB/s.
The tables count beats and bursts for ``PRIMS`` = 512 and V visible primitives. At
2,048 the bitmap takes 16 beats in 4 bursts, so a record is written in 114 + ⌈V/4⌉ beats
and 30 + ⌈V/16⌉ bursts, and a replay reads 113 + ⌈V/4⌉ + 3·V beats in
29 + ⌈V/16⌉ + V bursts.

.. list-table::
   :header-rows: 1

   * - Record write, in order
     - Beats
     - Bursts
   * - incomplete descriptor
     - 1
     - 1
   * - index buffer
     - 96
     - 24
   * - visible-ID list
     - ⌈V/4⌉
     - ⌈V/16⌉
   * - bitmap
     - 4
     - 1
   * - final descriptor
     - 1
     - 1
   * - total
     - 102 + ⌈V/4⌉
     - 27 + ⌈V/16⌉

.. list-table::
   :header-rows: 1

   * - Replay read
     - Beats
     - Bursts
   * - descriptor
     - 1
     - 1
   * - bitmap
     - 4
     - 1
   * - visible-ID list
     - ⌈V/4⌉
     - ⌈V/16⌉
   * - attributes
     - 3·V
     - V
   * - index buffer
     - 96
     - 24
   * - total
     - 101 + ⌈V/4⌉ + 3·V
     - 26 + ⌈V/16⌉ + V

At V = 256 a record is 166 write beats (2,656 bytes, 228 gpu cycles of port time) and a
replay is 933 read beats (14,928 bytes, 1,283 gpu cycles) against 1,152 shader beats.
Replay is therefore bound by the read channel at about 0.90 shader beats per cycle, but
only while the read latency is hidden. The 16 credits allow 16 beats per round trip, and
the round trip is the memory's read latency L, counted from the AR handshake to the R
handshake, plus about 12 ``fabric_clk`` cycles of crossing and credit return. The R
channel stays busy while L is at most about 5 cycles. At L = 100 cycles a replay reads
about 16 / 112 = 0.14 beats per cycle, and the V = 256 replay takes about 8.2 us.


Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Tile-store row
     - blocks to the same row within three cycles
     - Forwarded from S4, S5 and S6, newest first. Blocks take effect one at a time in
       acceptance order, and equal depths follow the depth function.
   * - Tile-store macros
     - record read and write, resolve read
     - Never on the same port. Resolve reads only the resolving slot's tag macros.
   * - Tile slot
     - TILE_BEGIN and the resolve of an earlier tile
     - TILE_BEGIN waits with ``rast_ready`` at 0 until a slot is released, then clears
       the slot's fast-clear bits, so no old row can be read.
   * - ID macro of a slot
     - ingress writes, list-pass reads
     - Never in one cycle. A slot's macro is written only while it records and read only
       while it resolves. The partly filled last row is written at the tile's end,
       at least 128 cycles before the list pass.
   * - Bitmap
     - resolves
     - One resolve at a time. Eight sets a cycle, and sets of one bit in one cycle merge.
       Replay works on its own copy in ``vsr_rank``.
   * - Record address, REPLAY against the tile being written
     - REPLAY of A while a tile to A ends or resolves
     - A REPLAY waits until every tile that ended before it was accepted is resolved. It
       returns the record of the last such tile to A, or the memory's older contents at A
       if there is none.
   * - Record address, a later tile against a REPLAY
     - tile to A ending after REPLAY of A was accepted
     - The tile's first write waits until every REPLAY of A accepted before the tile
       ended has received the last R beat of its record reads. Resolve holds only that
       write, so there is no deadlock. A REPLAY of A inside an open tile to A returns
       the older record.
   * - Record address, two tiles
     - two tiles to A
     - Written in end order with one AXI ID. The later tile's record remains.
   * - Attribute base
     - SET_ATTR after a REPLAY
     - The REPLAY keeps the base it captured. Only later REPLAYs see the new base.
   * - ``sts_error``
     - an error and CLEAR_ERROR in one cycle
     - The error wins.
   * - AXI4 reads and writes to different addresses
     - replay reads, resolve writes
     - The order is free. The fence and the interlock order every pair that shares a
       record.
   * - Attribute table
     - attribute reads
     - Only read by the block. The order is free.

A replay reads a record only after every B response of its writes, so it never depends on
the order in which the memory makes same-ID writes visible.

End window
~~~~~~~~~~

The end number of a tile, the epoch of a REPLAY and the resolved count are four bits wide
and compared modulo 16 (a count has reached an epoch when their difference modulo 16 is
below 8). To keep every compared difference within -7 to 7, ingress holds a tile end (a
TILE_END that closes the open tile, or a TILE_BEGIN that closes one) while seven ended
tiles are not yet resolved, or while seven tiles have ended since the oldest REPLAY that
is still queued or running was accepted. The compares are then exact. Without the hold, a
REPLAY queued behind a replay whose shader is stalled, followed by eight tiles to other
addresses and one to its own address, would have its record overwritten before it is read.


Resets
------

A reset of one domain alone leaves the AXI4 port legal and both halves of every crossing
consistent. The two sides exchange a four-phase request and acknowledge through two-flop
synchronizers (``link_req`` from the gpu side, ``link_ack`` from the fabric side). From
the moment either side stops, both halves of every crossing FIFO, their pointer
synchronizers, the read credits and the write fence are held cleared until the other side
has acknowledged, so no stale pointer crosses. A domain's internal reset is held until
the handshake has completed, so it can outlast the reset input.

``gpu_rst_n`` alone
   Ingress, plane, record pipeline, resolve, bitmap, replay, both queues, the end and
   resolved counts, the attribute base, ``sts_error`` and all 128 fast-clear bits are
   cleared, so SET_ATTR must be sent again. Recorded and ended tiles are lost. The fabric
   side first drains. It sends every burst whose AW entry is in its FIFO (each is whole,
   since AW follows its W beats), accepts and discards the B and R responses of every
   transaction it issued, and issues no new read. Only then are the crossings cleared,
   so a gpu reset lasts at least as long as the AXI4 traffic still outstanding. A record
   whose resolve was cut holds the incomplete descriptor if its first write was issued,
   and a later REPLAY of it aborts. A record cut before its first write is untouched. A
   replay cut by this reset ends without a final beat.

``fabric_rst_n`` alone
   The manager is cleared and every transaction in flight is void. The memory
   interconnect is reset with it, so writes in flight may or may not have taken effect,
   in issue order, and none of them is answered. The gpu domain is not reset, and
   recording goes on. A fabric reset acts on the work present when the gpu side sees the
   link stop, within 20 ``gpu_clk`` cycles of the fall of ``fabric_rst_n``, as
   ``sts_idle`` falls. The gpu side then clears its halves of the crossings, returns the
   read credits to 16 and clears the write fence, and then:

   - A tile whose final descriptor has been issued counts as resolved at once. Its first
     descriptor was answered long before, because at most 20 bursts lie between resolve
     and the memory (4 in the AW FIFO and 16 outstanding) and a record has at least 27
     (30 at 2,048). The record therefore holds either its final descriptor or the
     incomplete one, and a REPLAY of it returns the record or aborts.
   - The tile being resolved is aborted if its first write has been issued. Its slot is
     released and ``sts_error`` is set. When the link runs again its descriptor is
     written with ABORTED set and COMPLETE clear (`Resolve abort`_). This is not the
     record's first write, so it does not wait at the address interlock. The tile stays
     in resolve until that descriptor's B response and then counts as resolved. A link
     clear before the response voids it like the first write, and the descriptor is
     written again when the link runs.
   - The tile being resolved starts again from the beginning when the link runs again,
     with no error, if none of its writes had been issued.
   - A replay aborts unless it has taken the last beat of its index buffer from the R
     crossing FIFO, which the link clear empties. The abort sends an abort beat and sets
     ``sts_error``.
   - Queued REPLAYs and ended tiles that had not started wait, and run when the link runs
     again.

   A fabric reset sets ``sts_error`` only when it aborts a resolve or a replay.

Both together
   The block returns to its power-up state. The handshake still runs, and neither domain
   leaves reset before it completes. When both domains are in reset at once, in either
   order, a record whose resolve had started may keep its older contents, as one cut
   before its first write.

While a domain is in reset none of its ports accepts or offers a transfer. ``rast_ready``
and ``shd_valid`` are 0 while the gpu domain is in reset, and every ``axi_*valid`` and
``axi_*ready`` output is 0 while the fabric domain is in reset. A drain after a gpu reset
is not a reset of the fabric domain, and the manager keeps the AXI4 rules during it. The
responses of transactions voided by ``fabric_rst_n`` are never expected, so the memory
interconnect must be reset with ``fabric_rst_n``. The port-level sequence is given in the
interface specification (Reset behaviour at the ports).

The two synchronizer flops clear asynchronously as soon as the input falls. The request
flop samples them at the next edge and the domain's reset flop one edge later, so the
port outputs are masked from the second clock edge after the input falls, or the third
when the fall meets the first edge. On release the synchronizer takes two edges and the
request flop one more, and the domain then stays in reset until the handshake has
completed. A transfer in the first cycle after a domain leaves reset is handled normally.

At power-up both resets must be asserted together, so that both sides of the handshake
start from a known state. Each reset input also feeds a second synchronizer, followed by
two ordinary flops, in the other domain's clock, so each side sees the other side's
reset. A side that sees both resets asserted goes to HOLD from any state, with its
counters cleared, and both sides then stand in HOLD with both levels at 0. This gives the
handshake registers a known value in a four-state simulation of the netlist and takes
effect about three edges of each clock after both resets fall, so the 10 ns minimum
below is enough at power-up as well.

Resolve abort
~~~~~~~~~~~~~

The descriptor written for an aborted resolve keeps the tile's header count and its
status bits 2 to 6, has V = 0, ABORTED set and COMPLETE clear, and has every other bit
0. It is the only descriptor with ABORTED set.

Reset handshake
~~~~~~~~~~~~~~~

Each side runs a small state machine. ``link_run`` lets the gpu halves of the crossings
push and pop, and 0 clears them, returns the read credits, clears the write fence and
aborts the resolve and replay in progress. ``fabric_link_run`` does the same for the
fabric halves. A level that a reset changes is held for at least 7 cycles of its own clock
before the next transition that depends on it, so that the other side has sampled it into
its state machine. Where the fabric side must wait for an answer from the gpu side and for
that answer's way back, it waits 15 of its cycles.

.. list-table:: gpu side
   :header-rows: 1

   * - State
     - ``link_req``
     - ``link_run``
     - Leaves for
   * - UP
     - 1
     - 1
     - ABORT when ``link_ack`` is seen at 0, or HOLD when its own reset is asserted and
       its levels have been held for 7 cycles
   * - HOLD
     - 0
     - 1 (halves kept for the drain)
     - CLEAR when ``link_ack`` is seen at 0
   * - CLEAR
     - 0
     - 0
     - RISE when its own reset has been released for 7 cycles
   * - RISE
     - 1
     - 0
     - UP when ``link_ack`` is seen at 1 and no fabric reset is seen. An offer already
       seen on entry, or seen while a fabric reset is seen, is taken only once
       ``link_req`` has been 1, with no fabric reset seen, for 15 cycles.
   * - ABORT (fabric reset alone)
     - 0
     - 0
     - UP when ``link_ack`` is seen at 1, or CLEAR when its own reset is asserted first

``gpu_reset`` is asserted from the reset request until the edge on which RISE moves to
UP. In ABORT the gpu domain is not in reset, unless its own reset came in UP before its
7-cycle hold. It then stays in reset through ABORT and, once the link is back, runs its
own handshake from UP, so the fabric side drains and stops once more.

.. list-table:: fabric side
   :header-rows: 1

   * - State
     - ``link_ack``
     - ``fabric_link_run``
     - Leaves for
   * - UP
     - 1
     - 1
     - DRAIN when ``link_req`` is seen at 0, or HOLD when its own reset is asserted and its
       levels have been held for 7 cycles
   * - DRAIN (``fabric_drain``)
     - 1
     - 1
     - STOP when the manager has drained, or when its own reset is asserted
   * - STOP
     - 0
     - 0
     - UP when ``link_req`` is seen at 1 and its own reset is not requested
   * - HOLD (manager reset, halves kept)
     - 0
     - 1
     - CLEAR 15 cycles after entering HOLD
   * - CLEAR
     - 0
     - 0
     - RISE when its own reset has been released for 7 cycles
   * - RISE
     - 1
     - 0
     - HOLD when its own reset is requested, else UP when ``link_req`` is seen at 1, or
       HOLD when ``link_req`` has not been seen at 1 for 15 cycles (its own reset request
       is held until UP, so this holds after its reset input has risen)

``fabric_reset`` is asserted in every fabric state except UP and DRAIN, and also while
the fabric's own reset request is held, from the request until STOP or RISE moves to UP.

A gpu reset alone runs UP, HOLD, CLEAR, RISE and UP on the gpu side, and UP, DRAIN, STOP
and UP on the fabric side. A fabric reset alone runs UP, HOLD, CLEAR, RISE and UP on the
fabric side, and UP, ABORT and UP on the gpu side. When both resets overlap, both sides
pass through CLEAR and meet in RISE. The withdrawal from RISE to HOLD lets a fabric reset
free a gpu side left in HOLD by an unknown power-up state.

The gpu side leaves HOLD for CLEAR, and CLEAR for RISE, only once it has seen
``link_ack`` at 0 at least 15 gpu cycles after its own ``link_req`` fell (the
``ack_dropped`` flag). An acknowledgement of 1 that it sees afterwards is then always a
fresh answer, never the level of a fabric side still in DRAIN from an earlier request.

While one reset outlasts the other, the fabric side in RISE takes its offer back after
15 cycles without ``link_req`` and offers again after HOLD and CLEAR. An offer that the
gpu side has already seen when it enters RISE can be one that is being taken back, so
RISE takes it only once ``link_req`` has been 1 for 15 gpu cycles (the ``stale_offer``
flag). That covers the crossing of ``link_req`` (up to 3 fabric cycles), the fabric
side's answer and its way back (up to 4 gpu cycles) at any ratio within 7:4. If
``link_ack`` falls meanwhile, the next offer is taken at once.

A fabric reset that falls during the gpu side's handshake also takes the offer back:
from RISE the fabric side goes to HOLD at once, and from UP after its 7-cycle hold. A gpu
side in RISE that sees the fabric reset therefore takes no offer while it sees it, counts
an offer that stands then as stale, and counts its 15 cycles again from the last cycle in
which it saw the reset. The offer has then been taken back before the wait ends, at any
ratio within 7:4. The gpu side therefore never leaves reset on an offer that is taken
back, which would clear the link with both reset inputs high, except where the fabric
reset falls within the two ``gpu_clk`` cycles in which the gpu side cannot yet see it. The
link then stops within 20 ``gpu_clk`` cycles of the fall, as for a fabric reset alone.

Sending a side to CLEAR, rather than HOLD, when both resets are seen lets the fabric
clear its FIFO halves under a running gpu half; the command-protocol model finds that
after 937 states.

The 7-cycle hold must cover the other side's two synchronizer flops and its state
register, which is up to four of its cycles. The ratio of the two clock periods must
therefore stay within 7:4 either way. It is 1.375 in ``func`` and 1 in ``shift``.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset input must be asserted for at least 10 ns, in either mode, and both clocks
must run from the assertion until both domains are back up. 10 ns is one shift cycle, and
8 ``fabric_clk`` or 11 ``gpu_clk`` cycles in ``func``. The logic itself catches any
assertion that spans one edge of the domain's own clock, because the synchronizer clears
asynchronously and the controller then holds the domain in reset until the handshake has
completed. The testbench applies exactly 10 ns, alone, together, skewed against each
other and in successive cycles of a transfer between the clocks.

The internal reset outlasts the input. The longest times below are derived from the
state tables for a 10 ns input with both clocks at their functional periods. They cover
the two synchronizer flops, the request and reset flops, the 7-cycle holds and every
crossing of the handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held in reset
     - Longest time from assertion until both domains run
   * - ``gpu_rst_n`` alone
     - gpu domain
     - about 26 ``gpu_clk`` and 11 ``fabric_clk`` cycles, plus the drain of the AXI4
       traffic still outstanding
   * - ``fabric_rst_n`` alone
     - fabric domain, and the gpu halves of the crossings
     - about 38 ``fabric_clk`` and 4 ``gpu_clk`` cycles
   * - both together
     - both domains
     - about 38 ``fabric_clk`` and 4 ``gpu_clk`` cycles, since the fabric's 15-cycle
       wait and its 7-cycle release set the pace and no drain runs

Where ``gpu_rst_n`` is held longer and ends after the fabric side has offered the link,
RISE waits up to 15 more ``gpu_clk`` cycles, or about 40 ``fabric_clk`` cycles for a
new offer if that one is taken back. A ``fabric_rst_n`` that falls while the gpu side is
still in its handshake counts as both together from its fall, with up to 15 more
``gpu_clk`` cycles where the gpu side saw the offer that it takes back.


Reset tests
~~~~~~~~~~~

The resets are tested in the bench runs ``reset_gpu`` (``gpu_rst_n`` alone),
``reset_fabric`` (``fabric_rst_n`` alone) and ``reset_both`` (both together). The
bench holds at most twelve runs, so each reset case is a numbered episode of one of these
runs. Every episode starts with an ``EPISODE`` line in the run's log that gives its
number, its group and the group's parameter (a delay, a skew or a seed), and every reset
that it applies prints the cycles until ``rast_ready``, the first AXI4 request and
``sts_idle`` return.

Unless the table says otherwise, an input is held low for exactly 10 ns (8
``fabric_clk`` cycles), the minimum length. Every episode is checked as follows.

* The AXI4 rules hold on every channel throughout: payloads stay unchanged until ready,
  bursts keep their length and 64-byte boundary, ``axi_wlast`` ends each burst, and a B
  or R response follows only a complete write or a read request.
* While a reset input is low, its domain offers and accepts nothing after two edges of
  synchronizer (``rast_ready`` and ``shd_valid``, or every ``axi_*valid`` and
  ``axi_*ready`` output), and none of these outputs is 1 in the four edges after the
  input rises. ``sts_idle`` is 0 from one edge later for a gpu reset and within 20
  ``gpu_clk`` cycles for a fabric reset.
* A replay cut by a gpu reset gets no last beat. A replay cut by a fabric reset ends with
  the abort beat (kind 1, ``shd_data`` 0). Every replay that completes equals one that
  the reference model allows for the records of that episode.
* After the episode a clean tile is recorded and replayed. Its replay must arrive
  exactly once and unchanged, and its record is compared with the model byte for byte at
  the end of the run. Before that tile, ``sts_error`` must be 0 after a gpu reset or
  both, and 1 after a fabric reset alone that was timed to abort a resolve or a replay
  (aw and ar) or after a REPLAY that must abort (older). Elsewhere a fabric reset alone
  may or may not abort something, and ``sts_error`` is not compared.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Requirement
     - Run and episodes
     - What the episode does and checks beyond the common checks
   * - Each reset alone, in mid-traffic
     - ``reset_gpu`` aw 0 to 5, tile, older 0, 6 and 12; ``reset_fabric`` ar 36 to 42,
       aw 0 to 3, tile
     - aw: a replay waits on a stalled shader while a write burst of the next tile is
       held at the port (``axi_awready`` low), and the reset falls 0 to 5
       ``fabric_clk`` cycles after ``axi_awvalid`` rises. ar: the reset falls as the
       read data of the fourth attribute fetch returns. tile: the reset falls at a
       random cycle of a 40-header tile recorded at full rate. older: a resolve to an
       address that holds a complete older record is cut, and a REPLAY of that address
       must abort.
   * - An access in the first cycle after each reset ends
     - ``reset_gpu`` and ``reset_both`` first 0 to 2; ``reset_fabric`` first 0 to 2;
       the recovery of every episode
     - The block is idle and a packet is offered from the first ``gpu_clk`` cycle after
       the input rises. After a gpu reset or both it is a TILE_BEGIN (first 0) or a
       SET_ATTR followed by a REPLAY (first 1), which wait for ``rast_ready``, and
       ``rast_ready`` must return within 43 ``gpu_clk`` cycles of the assertion for
       ``gpu_rst_n`` alone and 58 for both (the longest times of Minimum reset lengths).
       In first 2 the block goes idle after the reset and the first beat, offered 10
       idle cycles later, must be taken in that cycle. After a fabric reset alone the
       gpu side is still in the handshake, and the packet is the TILE_END of an open
       tile (first 0), one of its coverage blocks (first 1) or a REPLAY (first 2). The
       tile and the replays that follow must be exact.
   * - The resets at the minimum length
     - every episode of the three runs except ``reset_both`` tile (15 ns), overlap and
       replay
     - 10 ns is 8 ``fabric_clk`` and 11 ``gpu_clk`` cycles. The handshake that the
       length must cover is tested by a 10 ns reset of the other domain, timed in that
       domain's cycles: in ``reset_gpu`` release 0 to 13 and ``reset_fabric`` release
       0 to 31 (every third cycle from 6 to 21, where the handshake only waits) from
       the rise of the first input through the end of its handshake, and
       in linkup 0 to 11 in each of the first 12 cycles after the link is back. The
       block is idle, and ``sts_idle`` must return within 70 ``gpu_clk`` cycles of the
       second reset.
   * - Alone and together
     - ``reset_gpu``, ``reset_fabric``; ``reset_both`` aw, ar, tile and every group
       below
     - In ``reset_both`` aw the two inputs fall together, or ``fabric_rst_n`` 3 or 9
       ``gpu_clk`` cycles before or after ``gpu_rst_n``.
   * - From a random start state
     - random 110000 to 110003 (``reset_gpu``), 111000 to 111003 (``reset_fabric``),
       112000 to 112003 (``reset_both``); the parameter is the seed
     - Two to four tiles of 1 to 39 headers and up to 159 coverage blocks, with REPLAYs
       of earlier records among them, are drawn from the seed, as are the memory's
       ready rates (40% to 100%), its read and write latencies, the shader stall rate
       (0 to 60%) and the reset cycle, anywhere from the first beat to 200 cycles after
       the last. Half the resets fall in the middle of a cycle, and in ``reset_both``
       the inputs are skewed by up to 3 ``gpu_clk`` cycles. The seed is printed in the
       episode line, and ``tests/gen_cases.py`` draws the traffic from it.
   * - Overlapping resets of unequal length
     - ``reset_both`` overlap and replay (144 episodes); the parameter is the length of
       ``gpu_rst_n`` in ps
     - ``gpu_rst_n`` is low for 60 to 160 ns, the lengths spread evenly over the range so
       that the release meets every phase of the fabric side's repeated offer, and a
       10 ns ``fabric_rst_n`` falls 0 to 3 ns after it. In overlap the block stays idle
       for 400 ``gpu_clk`` cycles, and once ``sts_idle`` has risen it must not fall
       again, with no transfer at any port. In replay (every fourth episode) a REPLAY of
       the last clean record is offered from the first ``gpu_clk`` cycle after the
       release and must return whole, with ``sts_error`` 0.
   * - A second fabric reset before an ABORTED descriptor is answered
     - ``reset_fabric`` held 50 to 800 and back 0 to 5
     - Tile T0 to A is written and answered, then tile T1 to A is aborted by a fabric
       reset while the memory holds the B response of its first write. The memory
       drops every unanswered write at a fabric reset. held k: the B response of the
       ABORTED descriptor is held too, and a second fabric reset falls k
       ``fabric_clk`` cycles after its AW. back k: the memory answers at once, and the
       second reset falls k cycles after the fabric side is back. A REPLAY of A must
       then send the abort beat alone, and A's descriptor must hold ABORTED.
   * - In each cycle of a transfer between clocks
     - read 0 to 25 and write 0 to 31, in each of the three runs
     - Memory answers in 2 ``fabric_clk`` cycles. read k: a REPLAY of a clean record,
       with the reset k + 1/2 ``gpu_clk`` cycles after the REPLAY is taken. The
       descriptor read is pushed into the AR FIFO at about k = 4, leaves it on the
       fabric side at 8, is answered at 13, enters the R FIFO at 14 and is popped on
       the gpu side at 18, and later reads and beats follow up to 25. write k: a
       two-header tile, with the reset k + 1/2 ``gpu_clk`` cycles after its TILE_END
       is taken. The first W and AW words are pushed at about k = 10 and 11, leave the
       FIFOs at 15, are accepted at the port at 16 and 17, are answered at 21, and the
       B response is pushed at 22 and popped on the gpu side at 26.

The reset controller is also simulated alone by ``make reset-overlap``
(``tb/vsr_reset_ctrl_tb.sv``, Verilator, every flop from a random value). Each run
applies 2,000 random resets, gpu alone, fabric alone or both in either order, each 10 to
200 ns long and the second starting 0 to 200 ns after the first, and then 4,000 gpu
resets of 20 to 200 ns, half of them with a 10 ns fabric reset inside, each followed by a
10 ns fabric reset that falls from 10 ns before to 60 ns after ``gpu_rst_n`` rises. The
clock pairs are 909/1,250, 909/519, 909/1,591, 10,000/10,000 and 909/1,590 ps. It
checks that neither domain leaves reset early, that a side that is up with both inputs
high stays up until an input falls, that the link stops with both inputs high only
within 20 ``gpu_clk`` cycles of a fall of ``fabric_rst_n``, and that both sides are up
within a bound after the later release: the longest time of the table above for the
pair plus one offer taken back (15, 15 and 7 ``fabric_clk`` cycles and four state
edges). With the default seeds (1 to 5) the longest times are 45.4, 38.3, 54.1, 535.9
and 54.4 ns against bounds of 114.9, 61.5, 139.8, 990.0 and 139.7 ns. Seed 24 at
10,000/10,000 ps fails the second check in one episode, a gpu reset in UP before its
hold followed by a fabric reset (`Reset handshake`_).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Count
     - Macro
     - Size (um)
     - Wrapper
     - Organisation
   * - depth
     - 6
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - ``vsr_sram_1r1w_128x64``
     - 384 depth bits of a row across six macros, slot 0 in rows 0 to 63, slot 1 in rows
       64 to 127
   * - tag
     - 6
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28.0
     - ``vsr_sram_1r1w_64x64``
     - three per slot, 192 tag bits of a row
   * - primitive ID
     - 2
     - ``fakeram_256x64`` (single port)
     - 16.72 x 42.0
     - ``vsr_sram_1rw_256x64``
     - one per slot, two 32-bit IDs a row (``PRIMS`` = 512)
   * - primitive ID, ``otley_vsr_2k``
     - 2
     - ``fakeram7_256x256`` (single port)
     - 33.25 x 84.0
     - ``vsr_sram_1rw_256x256``
     - one per slot, eight 32-bit IDs a row (``PRIMS`` = 2,048)

The ID macro follows ``PRIMS`` (`Sizing`_). The project's behavioural models of these macros read synchronously (data in the cycle
after the address). A read and a write of one row in the same cycle return the old data.
The single-port macro's read data change only on a read and hold otherwise. Writes replace
the row (or the masked bits of a 1R1W row). The fakeram Liberty views are typical-only, so
every SRAM timing and power figure is an estimate and carries a 10% derate.

The views also give every setup and hold constraint of an SRAM input as a flat 50 ps at
any slew. Each such check therefore carries a margin of 10% of its constraint (5 ps), the
same share as the delays' derate, at every corner and in both modes. The margin is a
check derate on the SRAM cells (``set_timing_derate -cell_check``, late 1.10 for setup
and early 1.10 for hold), so it applies to the data, address, mask and enable pins alike.
The margin stands in the committed constraints of both modes, so the flow repairs against
it. Release 1.3 added it as an ECO on the layout of ac304d1, where it left 9 data inputs
of the tag and depth macros short of their hold check at the fast corner (at worst 4.0 ps).

The macros have 1,864 inputs in all: 144 on each depth macro, 142 on each tag macro and
74 on each ID macro (138 at ``PRIMS`` = 1,024). The derivative's ID macros have 266
inputs each, which gives 2,248. Every read, write and chip enable is 0
in a cycle with no access and during reset, so no macro enable toggles while the block is
idle.


Sizing
------

``PRIMS`` is the largest number of primitives in a tile pass. Its legal values are 512,
1,024 and 2,048. It is 512 in ``otley_vsr`` and 2,048 in ``otley_vsr_2k``, the top's
parameter default, and the flow, the reference model and the case generator take it
from the level. The binner splits longer lists. Tags stay 12 bits (valid bit and 11-bit
sequence number) at every size. A tile has 1,024 samples, so at most 1,024 primitives
are visible at any ``PRIMS``, and the visible-ID list ends within 4 KB of its start at
offset 4 KB. Records are therefore 8 KB apart at every size. The descriptor, a bitmap of
up to 256 bytes at offset 64, the index buffer at offset 512 and a list of up to 4,096
bytes all fit, and a driver's record spacing does not change between the two levels.

.. list-table::
   :header-rows: 1

   * - ``PRIMS``
     - 512 (``otley_vsr``)
     - 1,024
     - 2,048 (``otley_vsr_2k``)
   * - IDs per ID-macro row
     - 2
     - 4
     - 8
   * - ID macro
     - ``fakeram_256x64``
     - ``fakeram_256x128``
     - ``fakeram7_256x256``
   * - ID macro size (um)
     - 16.72 x 42.0
     - 16.72 x 84.0
     - 33.25 x 84.0
   * - bitmap bits, resolve and rank copy each
     - 512
     - 1,024
     - 2,048
   * - bitmap in a record
     - 64 bytes, 4 beats, 1 burst
     - 128 bytes, 8 beats, 2 bursts
     - 256 bytes, 16 beats, 4 bursts
   * - record size and alignment
     - 8 KB
     - 8 KB
     - 8 KB
   * - largest visible count that replay accepts
     - 512
     - 1,024
     - 1,024
   * - record write beats
     - 102 + ⌈V/4⌉
     - 106 + ⌈V/4⌉
     - 114 + ⌈V/4⌉
   * - slot hold bound, gpu cycles
     - 150 + R
     - 150 + max(R, ⌈0.34·V⌉)
     - 167 + max(R, ⌈0.344·V⌉), R in groups of four IDs

Estimate
~~~~~~~~

The first estimate, made before synthesis at ``PRIMS`` = 1,024, was about 49,000
instances before the clock tree, 10,500 of them flops.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
   * - record pipeline
     - 12,000
   * - resolve bitmap
     - 10,000
   * - replay rank
     - 11,000
   * - packers and gearboxes
     - 3,000
   * - crossing FIFOs and AXI4 manager
     - 8,000
   * - ingress, plane and control
     - 5,000
   * - total
     - 49,000

The estimate took the largest register groups from the data widths. The crossing FIFOs
hold 4,520 bits (W 16 x 132, R 16 x 131, AW and AR 4 x 38, B 4 x 2), the two bitmaps
2,048 and the forwarding rows S4 to S6 about 1,750. These 8,300 flops were four fifths of
the estimate, which left too little for the rest.

``PRIMS`` is set after the first synthesis, within its range, to the value whose placed
trial comes nearest 50,000 instances, counted with scan flops and with the kit's
allowance for clock and hold buffers. The design is neither padded nor cut to reach it.

Measured size
~~~~~~~~~~~~~

The design was synthesized flat with the OpenROAD flow scripts (slang front end, corner
WC, LVT, RVT and SLVT cells, no adder map) at two sizes.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``PRIMS`` = 1,024
     - ``PRIMS`` = 512
   * - cells
     - 85,954
     - 69,759
   * - flops
     - 16,911
     - 15,609
   * - area including macros
     - 17,416 um²
     - 14,198 um²
   * - macro area
     - 5,899 um²
     - 4,494 um²
   * - cell area after the scan swap
     - 12,869 um²
     - 10,954 um²

A trial placement was made at 1,024 with the outline sized from that netlist.

.. list-table::
   :header-rows: 1

   * - Trial placement, ``PRIMS`` = 1,024
     - Value
   * - instances
     - 88,396
   * - macros
     - 14
   * - tap and end-cap cells
     - 5,253
   * - repair buffers
     - 5,380
   * - clock gates
     - 120
   * - flops
     - 16,915
   * - utilization
     - 52%
   * - WNS at SS with ideal clocks, ``gpu_clk``
     - -86 ps
   * - WNS at SS with ideal clocks, ``fabric_clk``
     - +46 ps

The placed count at 1,024 is 77% above the planned 50,000 instances. Halving ``PRIMS``
removes half of both bitmaps and of the rank logic and takes 16,195 cells off the
synthesized count, and a larger ``PRIMS`` only adds to them, so 512 comes nearest the
plan. The count at 512 still stays far above 50,000, since its synthesized cells alone
are 69,759.

The trial placement at 512 is recorded in runs/.

The flop estimate of 10,500 was low. The flops of the flat synthesis at 1,024 lie in
these units, counted in each unit's own synthesis:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops at ``PRIMS`` = 1,024
   * - record pipeline (S1 to S6, lane depths, 64 select copies)
     - 3,003
   * - plane
     - 375
   * - tile store (fast-clear bits, read registers)
     - 132
   * - ingress
     - 710
   * - ID store
     - 148
   * - resolve (write queue, scan and list registers, packers)
     - 1,462
   * - bitmap
     - 1,538
   * - crossing FIFOs (W 2,152, R 2,136, AW 176, AR 176, B 32)
     - 4,672
   * - AXI4 manager
     - 542
   * - reset controller
     - 30
   * - replay and rank (bitmap copy, ID buffer, gearbox, rank stages, output FIFO), by
       difference
     - about 4,300
   * - total
     - 16,911

The estimate missed the record pipeline's registers ahead of S4, the resolve write
queue, the FIFO pointers and synchronizers, and in replay the eight-beat ID buffer, the
rank copy of the bitmap with its prefix counts and lookup stages, and the output FIFO.
At 512 the bitmap, the rank copy and their counts shrink, which gives 15,609 flops.

Size of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative was planned at about 118,000 synthesized cells, from the growth between
the syntheses at 512 and 1,024 above. Its first synthesis (run r30) was made by the
base's flow from the RTL of 13420fd, before the registered select stage and the 8 KB
record spacing.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``otley_vsr`` (run r28)
     - ``otley_vsr_2k`` (run r30)
   * - cells
     - 72,695
     - 125,944
   * - flops
     - 15,807
     - 19,791
   * - clock gates
     - 122
     - 152
   * - area including macros
     - 14,277.6 um²
     - 24,214.3 um²
   * - macro area
     - 4,410 um²
     - 8,530 um²

The count is 6.7% above the plan. The flops grew in the bitmap (899 to 2,819), in
replay's rank copy and prefix counts (3,741 to 5,608) and in the ID store's row buffer
(85 to 277), and the other cells in the bitmap's set-port decoders, the rank lookups and
the list pass's block search. The planned size of the derivative is corrected to about
126,000 synthesized cells. Nothing was cut or padded. Its sign-off ceiling stays at
236,000 cells, twice the first estimate.


Floorplan
---------

The outline is a 3:2 rectangle, sized at RTL freeze so that the synthesized cells after
the scan swap and the macros fill 52% of the core. The flow computes it from the
synthesized netlist, with every flop counted at the size of its scan twin. The RTL was
frozen at commit 09b0373 (``PRIMS`` = 512). Its synthesis with the area-first ABC script
(run r13) gives 71,472 cells, 15,610 scan flops and 8 reset synchronizer flops. The
outline below is derived from that netlist:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macro area
     - 6 x 8.36 x 33.6 + 6 x 8.36 x 28.0 + 2 x 16.72 x 42.0
     - 4,494 um²
   * - cell area after the scan swap
     - synthesized netlist, 15,610 flops as ``SDFH`` cells
     - 10,841 um²
   * - core area at 52%
     - (10,841 + 4,494) / 0.52
     - 29,490 um²
   * - core height
     - √(29,490 / 1.5) = 140.21 um, rounded up to 260 pairs of 0.27 um rows
     - 140.40 um
   * - core width
     - 1.5 x 140.40, a whole number of 0.054 um sites (3,900)
     - 210.60 um
   * - utilization of the core
     - 15,335 / (210.60 x 140.40)
     - 51.9%
   * - die, with a 1.08 um margin on each side
     - 212.76 x 142.56 um
     - 30,331 um² (0.0303 mm²)

From the freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, and is recorded in the runs.

Clock, hold and repair buffers come on top. At 1,024 the trial placement added 5,380
repair buffers and 5,253 tap and end-cap cells. The first estimate had given
190 x 127 um.

The macros are placed from the data flow:

- North band: the 12 depth and tag macros in one row against the north-east corner, in
  three lane groups of four, [D0 D1 T0.0 T0.1], [D2 D3 T1.0 T1.1] and
  [D4 D5 T2.0 T2.1], where Tk.s is tag macro k of slot s. Pins are on each macro's
  west edge on M4, so the west macro of every pair is mirrored and each pair faces one
  shared pin channel of 8 um. The band is 12 x 8.36 + 6 x 8 = 148.3 um long and 33.6 um
  high, and runs from 62.3 um to 210.6 um east of the core's west edge.
- Record pipeline: under the band, in bit slices below the macros that hold them, so the
  S3 loop stays within a slice. Only the row-match and lane-pass signals cross the band.
- South-west: the two ID macros against the west and south edges, mirrored so that
  their pins face east toward the list pass, each with an 8 um pin channel on its east
  side. They take 2 x (16.72 + 8) = 49.4 um of width and 42 um of height. The band and
  the ID macros are apart in both directions: 49.4 + 148.3 = 197.7 um of the 210.60 um
  width, and 33.6 + 42.0 = 75.6 um of the 140.40 um height, which leaves 65 um between
  them.
- West: ingress and plane, with the ``rast_`` pins, ``gpu_clk`` and ``gpu_rst_n``, above
  the ID macros.
- Centre: the resolve bitmap as one compact array, with its eight set ports predecoded in
  the stage before and with cell padding against congestion.
- South: the AXI4 manager and crossing FIFOs along the ``axi_`` pins, east of the ID
  channels, in channel order AW, W, B, AR, R from west to east, each channel's span in
  proportion to its pin count, with ``fabric_clk`` and ``fabric_rst_n`` beside B.
- East: replay, its rank lookups and the gearbox, beside the ``shd_``, ``sts_`` and
  ``scan_`` pins, below the band.

Every macro has a 2 um halo. The placer keeps logic out of the pin channels and 6 um
beyond their mouths, where the macro nets route. Signals route on M1 to M7. M8 and M9
carry only power.


Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps up to an area
array of VDD and VSS bumps on M9. The bumps alternate on a 50 um grid, so each rail's
nearest bumps are 50·√2 = 71 um apart. The pitch and the checkerboard are the chip's.
The array's offset to the block is the block's placement rule (integration notes, Bump
offset): a VSS bump sits with its whole pad in the die's north-east corner, so the top
row of bumps runs through the macro band and each rail has a bump within 50 um of both
ends of the band. Each bump lands on a 25 um pad, and every M9 strap length of its own
rail under the pad is a supply pin of the block. The macros' M4 supply pins are strapped
on M5.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - IR limit held at sign-off
     - 3% at 1.25 times full load, and static drop is linear in current, so 3% / 1.25
     - 2.4% per rail at full load (16.8 mV at the nominal 0.70 V)
   * - macro power at full load
     - 6 x 2.5 + 6 x 2.5 + 2 x 1.8 mW
     - 33.6 mW
   * - macro power density over the core
     - 33.6 mW / (210.60 x 140.40 um)
     - 1.1 W/mm²
   * - north band density
     - 12 x 2.5 mW / (148.3 x 33.6 um)
     - about 6 W/mm²
   * - bump pad
     - a bump of a 50 um array is about half the pitch across, so that neighbours keep
       25 um between them; its pad is the bump's size
     - 25 um square, over four or five M9 straps of its rail (2 um wide, 3 um apart,
       alternating)
   * - bump centres
     - the north-east VSS pad flush with the die corner, 25 / 2 um in from both edges
     - x = 50.26 + 50i um (i = 0 to 3), y = 30.06 + 50j um (j = 0 to 2); VSS where
       i + j is odd counted from the south-west, VDD where it is even
   * - supply pins
     - strap lengths under the pads
     - 26 VDD and 24 VSS on M9

The block is one flat level, so the whole limit is its own. Sign-off adds the full-load
macro powers above to the power that each macro's Liberty view states, and the kit's
fake SRAM views carry 1.345 pJ on every clock edge (79 mW in all at the workload's
activity). Sign-off therefore reads the SRAM views without their power groups
(``make macro-views``), so that the figures above are the whole macro power of its
power and IR analysis, about 61 mW in all with the standard cells.


Clocking
--------

Each clock has one tree. A root clock gate (``u_gpu_root_gate``, ``u_fabric_root_gate``)
sits at the head of the tree, two buffers from the clock port, and the unit and
stage-group gates sit below it, so the trunks run only while the domain has work. A
small always-on group stays on the free clock ahead of the root gate. The tree takes
``BUFx6f`` at its branch points and ``BUFx6f`` or ``BUFx8`` at its leaves, with leaves
of at most 20 sinks within 50 um. The builder splits every gated net into regions of at
most 15 sinks whatever the buffers, so with ``BUFx8`` and ``BUFx12`` throughout, as in
release 1.3, a FIFO entry's 132 flops took about 25 buffers and each leaf drove 8 clock
pins (run r21).

The builder balances each unit gate, and the registers of a net that also feeds gates,
against the rest of its tree with chains of delay buffers, and with the smaller buffers
those chains overshoot by up to 100 ps (run r22). The tree stage therefore moves the
clock input of every gate and such register group whose registers are more than 15 ps
after the registers' mean at SS up its buffer chain, to the point that brings them
nearest the mean, and keeps a move only where it does. The ingress input gate, on the
always-on clock, is moved the same way in either direction. The stage then upsizes, one
size a round, every clock buffer whose output or whose registers' clock pins see more
than 40 ps at SS on placement estimates, and a register whose clock pin still sees more
gets a clock buffer of its own beside it. The limit is 60 ps at TT after routing. TT
slews are about 0.74 of SS ones on this tree, but a bound of 45 ps left 6 clock pins at
61.4 ps after routing (run r24). Before timing repair, the gate of port registers that
are still late takes ``ICGx4`` and ``BUFx12f`` cells below it, and then its clock from the
root gate's output through a chain of ``BUFx4f`` sized to bring them to the mean. Every
port register more than 20 ps from the registers' mean arrival at SS is then moved in up
to three steps: a late one gets its own buffer fed one tree level higher (and higher
again), an early one a buffer of its own on its net. The limit is 5% of the period (45.5 ps at ``gpu_clk``). After
these moves, a clock buffer whose output drives no pin is removed, and so in turn is a
buffer that drove only such buffers: release 1.4's layout kept 30 of them, drawing
0.12 mW (runs r26 and r28). The SRAM clock pins are
taken off the tree and hung on the gated register tree with a target of 50 ps ahead of
the registers. Their input paths have setup slack to spare and gain that much hold
margin, which keeps hold buffers off the 1,864 macro inputs, and their read paths gain
the same amount of setup. Clock nets route on M5 and M6 with the default rule, because a
rule of twice the spacing made global routing take the clock trunks three times the
distance (run r13).

Root clock gates
~~~~~~~~~~~~~~~~

The root gates were added after run r13. Its routed layout spent 5.24 mW of
standard-cell power in the idle run, 19.0% of the full-load 27.52 mW against the limit of
15%. Of that, 1.73 mW went to the clock pins of the 1,300 flops on ungated clocks and
2.23 mW to the clock trunks from the two ports to the 110 unit gates, which ran in every
cycle. Each root gate is a ``vsr_clock_gate`` like the others. Its reset input is the
domain's synchronized reset and its test enable is ``scan_en``.

The always-on group is what must see the other domain or the rasterizer while the root
gate is closed. Counts are from synthesis at ``PRIMS`` = 512.

.. list-table::
   :header-rows: 1

   * - Always-on registers
     - ``gpu_clk`` flops
     - ``fabric_clk`` flops
   * - reset controller: reset synchronizers, request and reset flops, handshake state and
       its synchronizers, the root gate's reset and wake registers
     - 25
     - 26
   * - the five FIFOs: binary and Gray pointers, full and empty flags, pointer
       synchronizers, the reader's wake register
     - 78
     - 79
   * - ingress input register, behind its own gate ``u_in_gate``
     - 125
     -
   * - ``in_valid`` and its wake copy, the ``rast_ready`` register, ``sts_idle``,
       ``sts_error``
     - 5
     -
   * - total
     - 233
     - 105

Every other register of a domain, 12,648 flops on ``gpu_clk`` and 2,645 on
``fabric_clk``, hangs below its root gate, and so do every clock gate except ``u_in_gate``
(119 of them) and the 14 SRAM clock pins. FIFO storage entries are below the writer's root gate, because they are
written only while the writer is busy. A FIFO's pointers are always-on on both sides, so a
pop or push by the other domain updates the full and empty flags on the same edge as with
a free clock.

The enable of a root gate is the OR of the terms below. Each term, and the gate's reset
input, is a register of its own that drives nothing but the root gate. It is loaded at
every edge with the next value of the signal that it stands for, so it holds exactly that
signal's value in every cycle. A copy sits on the same clock as the registers that it
covers: the free clock for the always-on signals, the root-gated clock for a unit's busy
term. None of the covered registers is behind a leaf gate, so a copy keeps its value
whenever they keep theirs. The only combinational terms are the two AXI4 responses.

.. list-table::
   :header-rows: 1

   * - Gate
     - Register
     - Holds
     - Set while
   * - ``u_gpu_root_gate``
     - ``u_reset_ctrl.gpu_root_reset`` (reset input)
     - ``gpu_reset``
     - the gpu domain is in reset
   * -
     - ``u_reset_ctrl.gpu_root_wake``
     - ``!link_run``
     - the reset handshake holds the gpu halves of the crossings cleared
   * -
     - ``u_ingress.in_wake``
     - ``in_valid``
     - the ingress input register holds a beat
   * -
     - ``u_ingress.ingress_busy``
     - ``op_valid``, ``end_valid``, ``running``, ``window_full`` or a ``queue_valid`` bit
     - an op or a tile end is pending, a REPLAY is queued, a replay is marked running, or
       the end window flag is set
   * -
     - ``u_record.busy``
     - ``!record_idle``
     - a record pipeline stage (S1 to S6) is valid
   * -
     - ``u_resolve.resolve_busy``
     - ``phase`` not IDLE, ``ended_count``, ``closed_count`` or ``queue_count`` not 0,
       ``aw_pending``, ``slot_release``, ``err_resolve``, ``lock_clear``, or ``lock_age``
       not 2
     - resolve is not in its idle phase, holds ended or closed tiles, W queue entries or
       an AW, or has a release, error or interlock flag to clear
   * -
     - ``u_replay.replay_busy``
     - ``cmd_active``, ``err_replay``, ``slot_valid``, ``outstanding`` not 0,
       ``beat_valid``, ``spare_valid``, ``in_flight`` not 0, ``shd_valid_q``, or the rank
       unit's ``busy``
     - a replay command is active, reads are outstanding, a beat, request or error flag
       is held, beats are in the lookup stages or the skid FIFO, ``shd_valid`` is 1, or
       the rank unit is counting a bitmap beat
   * -
     - ``u_id_store.busy``
     - ``write_valid``
     - a row write of the ID store is pending
   * -
     - ``u_bitmap.busy``
     - ``set_any_q`` or ``clear_q``
     - a set or clear of the bitmap is pending
   * -
     - ``u_r_fifo.rd_wake``, ``u_b_fifo.rd_wake``
     - ``!r_empty``, ``!b_empty``
     - the R or B FIFO holds a word for the gpu side
   * - ``u_fabric_root_gate``
     - ``u_reset_ctrl.fabric_root_reset`` (reset input)
     - ``fabric_reset``
     - the fabric domain is in reset
   * -
     - ``u_reset_ctrl.fabric_root_wake``
     - ``!fabric_link_run`` or ``fabric_drain``
     - the reset handshake holds the fabric halves of the crossings cleared, or the
       manager drains after a gpu reset
   * -
     - ``axi_bvalid``, ``axi_rvalid`` (ports)
     -
     - a response is offered at the port
   * -
     - ``u_axi_manager.manager_busy``
     - ``awvalid``, ``wvalid`` or ``arvalid``, ``b_count`` or ``r_count`` not 0, or
       ``bready`` or ``rready`` at 0
     - ``axi_awvalid``, ``axi_wvalid`` or ``axi_arvalid`` is 1, a B or R holding slot is
       full, or ``axi_bready`` or ``axi_rready`` has still to rise after a reset
   * -
     - ``u_aw_fifo.rd_wake``, ``u_w_fifo.rd_wake``, ``u_ar_fifo.rd_wake``
     - ``!aw_empty``, ``!w_empty``, ``!ar_empty``
     - the AW, W or AR FIFO holds a word for the fabric side

A copy's D input is the covered registers' own next values (``phase_next``,
``cmd_active_next``, ``b_count_next`` and so on) combined as in the "Holds" column. In a
reset cycle it takes the value that the covered registers take: 1 for resolve (the
interlock age restarts), the bitmap (the clear flag is set) and the manager (the ready
registers clear), 0 for the others.

The copies were made for timing. In the placed and clock-tree-built layout of the first
root-gate RTL (repair stage, SS corner, placement parasitics) the gpu root gate's enable
missed setup by up to 103 ps. The ICG's clock arrives at about 116 ps and the launching
registers at about 575 ps, below a tree about 460 ps deep, so a term has about
909 - 27 - 79 (ICG setup) + 116 - 575 = 345 ps from its clock pin to ``ENA``. Every
failing term came from a register with a large fan-out (``link_run``, ``gpu_reset``,
``u_replay.cmd_active``, ``u_resolve.phase``), which the placer had buffered ahead of a
tree of five or six AND and OR levels. With the copies each term drives one pin. The gpu
enable is an OR of ten registers, the fabric enable an OR of five registers and the two
responses, and the wrapper ORs the reset copy into each.

A unit's term is 1 whenever clocking it with no wake input would change one of its
registers. With a root gate closed every register below it keeps its value, so the
register state and every port are the same, cycle by cycle, as with the gate held open.
The gpu side stays busy while it waits for B or R responses, because resolve counts its
closed tiles and replay its outstanding reads. The fabric side does not count outstanding
transactions and sleeps until a response wakes it. A writer that waits on a full FIFO is
busy, so the full flags need no wake term.

Three groups of registers follow others a cycle or more late and are kept out of the idle
state. The end window flag of ingress follows the resolved count one cycle late, so it
counts as busy while set. Resolve's interlock flag (``lock_clear``) is held at 0 while no
tile is taken, since it is read only for a record's first beat. Replay's issue decisions
and its attribute address pipeline run only while a command is active, behind
``u_address_gate``. The interlock age counts two cycles after a reset and is busy until
it has.

No transfer takes an added cycle and none is lost when a root gate opens:

- A rasterizer beat, data or configuration packet, is taken into the always-on input
  register at the edge of its transfer as before, and ``rast_ready`` is computed as before.
  ``in_valid`` then opens the gpu root gate for the next edge, at which ingress decodes the
  beat, as with a free clock. This holds after any length of idle and needs no input path
  to the root gate.
- ``axi_bready`` and ``axi_rready`` stay 1 while the fabric side is idle. ``axi_bvalid``
  and ``axi_rvalid`` enter the fabric root enable from the port, so a B or R response in
  the first cycle after idle is taken at the same edge as with a free clock. This path has
  1,250 - 625 - 37.5 - 64 (ICG setup at SS) - 74 (pin and OR) = about 449 ps from the
  mean register clock, less the fabric tree latency ahead of the gate, so that latency
  must stay under about 450 ps at SS.
- A word that the other domain writes into a FIFO clears the always-on empty flag as
  before, and the flag opens the reader's root gate for the next edge, at which the word
  is popped as before.

Once the last transfer at any port has taken place, no AXI4 response is due, and both
domains are out of reset with the reset handshake complete, both root enables are 0
within 16 cycles of their own clock. The longest cases take about nine ``gpu_clk`` cycles:
a B response (one ``fabric_clk`` cycle into the FIFO, three ``gpu_clk`` edges to show in
``b_empty``, two to count it and retire the tile and one for the end window flag) and a
coverage block (the input register, the op register and S1 to S6). The fabric side
closes within two of its cycles after its last transfer.

Leaf gates take the largest register groups that were left on the ungated trunks. Each
enable is the group's write condition or a shallow superset of it, and the registers
keep their names.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
   * - ``u_tile_store.u_written_gate``
     - ``written`` (fast-clear bits)
     - 128
     - tile clear or row write
   * - ``u_resolve.u_ended_gate``
     - ended-tile queue: ``ended_slot``, ``ended_base``, ``ended_headers``,
       ``ended_status``, ``ended_epoch``
     - 98
     - ``ended_push``
   * - ``u_resolve.u_list_gate``
     - ``group_pending``, ``block_pending``, ``block_multiple``, ``group_any``,
       ``group_multiple``, ``last_row_valid``
     - 74
     - phase LIST_INIT or LIST
   * - ``u_resolve.u_burst_gate``
     - ``aw_data``, ``aw_pending_first``, ``aw_pending_closing``
     - 38
     - the W queue head is a burst's last beat
   * - ``u_replay.u_address_gate``
     - ``head_id``, ``head_low``, ``head_high``, ``attr_next``, ``issue_list``,
       ``attr_pending``, ``id_last``, ``id_seen``, ``id_added``, ``id_ready``
     - 105
     - command active or starting
   * - ``u_replay.u_tag_gate``
     - ``tag_class``, ``tag_length``
     - 80
     - ``ar_push``
   * - ``u_replay.u_slot_gate``
     - ``slot_class``, ``slot_addr``, ``slot_length``
     - 41
     - ``slot_load``
   * - ``u_replay.u_rank.u_byte_gate``
     - ``byte_beat``, ``byte_count``
     - 66
     - bitmap beat loaded
   * - ``u_replay.u_rank.u_count_gate``
     - ``count_beat``, ``count_low``, ``count_high``
     - 16
     - ``byte_valid``
   * - ``u_replay.u_rank.u_total_gate``
     - ``total``
     - 9
     - ``count_valid``

After the change, 373 flops on ``gpu_clk`` and 72 on ``fabric_clk`` are clocked by the
root gate alone, against 1,129 and 171 on the free clocks before, and 122 clock gates
stand in the design.

The Gray-coded pointers are the only multi-bit signals that cross between the clocks.
Their paths into the first synchronizer flop are bounded to 909 ps, one period of the
faster clock, so a pointer is never seen more than one code off. FIFO data is read only
after its pointer has crossed, two cycles of the reading clock later.

Port budgets count from the mean clock arrival at the port registers. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. Every functional output
is driven from a register, except ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``rast_``
     - ``gpu_clk``
     - 410 ps
     - 909 - 410 - 27 = 472 ps
   * - ``shd_``, ``sts_``
     - ``gpu_clk``
     - 360 ps
     - 909 - 360 - 27 = 522 ps
   * - ``axi_``
     - ``fabric_clk``
     - 625 ps
     - 1,250 - 625 - 37.5 = 587.5 ps
   * - ``scan_`` in ``func``
     - clock of the chain
     - 45% of the period
     - 52% of the period
   * - every port in ``shift``
     - 10 ns
     - 3 ns
     - 10 - 3 - 0.3 = 6.7 ns


Hold repair and threshold recovery
----------------------------------

Hold is repaired after the tree and the scan stitch, to 0 on placement estimates, and
again on the global routes with a margin of 9 ps, because detailed routing and extraction
took up to 9.4 ps from the register paths' global-route figures at FF (run r22). The hold
repairs may use ``HB4xp67_ASAP7_75t_R``, which gives twice the delay of ``BUFx2`` per
unit of area at FF and three times per unit of energy (run r23); every other repair step
keeps it barred. Before the first hold repair, every flop whose setup paths keep the
margin with both of their ends slowed takes the RVT flavour of ``SDFHx1``, whose later
output at FF covers much of the hold that buffers would buy. The repair, global-route and
final sessions read the SDC after their parasitics, as sign-off does, so that the input
budgets count from the same register.

After detailed routing, wire pieces that the router split on a pin at a routing tile's
edge are joined (``flow/pin_access.tcl``), since a later router session on the routed
database would stop there with DRT-1231 (run r23). The recovery stage
(``flow/recover.tcl``) then reads the routed database with its own extraction. Port
registers more than 80% of the clocks check's limit (5% of the period) from the mean
clock arrival at SS or FF are first brought in by flavours of their clock buffers
(``flow/port_skew.tcl``), since the repair stage balances them at SS on placement
estimates and a wire delays the same at every corner while cells speed up at FF (the
derivative's ingress registers on one branch were 46 ps late at FF behind 44 ps of wire
in run r38, 22 ps at SS): in each
round the lowest untried buffer on each such register's clock path, below its unit's
clock gate, takes the next faster flavour for a late register or the next slower one for
an early register, and a round is kept only where the excess over 80% falls and no port
register gets further from the mean. Every
endpoint under 5 ps of setup at SS is then mended by faster flavours of the same
footprint (RVT to LVT, LVT to SLVT, ``flow/setup_swap.tcl``): on its worst path, launch
and capture registers included and clock-network cells left out, the one swap that gains
the endpoint most is kept, as long as hold through the cell stays at or above the smaller
of its value before and 6 ps at both corners, until the endpoint reaches 5 ps or no swap
gains. A swap also changes the input capacitance that its drivers see, so the step fails
only where an endpoint ends more than 1 ps under the smaller of its value before and 5 ps
of setup, or of its value before and 6 ps of hold. Without an endpoint
under 5 ps it changes nothing. It then swaps
SLVT and LVT cells off the clock network to RVT where setup at SS keeps 10 ps, hold at SS
and FF keeps the flow's 6 ps and slew stays 20% under its limit. The swaps go in batches
by slack, loosest first. An endpoint already under a bound may lose at most 0.05 ps: a
batch's swaps on the nets of its path and on the clock networks of its launch, capture
and port-reference registers are put back until it holds, and where none is found there
the whole batch is put back. A swap keeps the
footprint and the pin shapes, so no wire moves and the extraction stays exact. Downsizing
is left out, since it would need the changed cells' nets routed again for at most
0.115 mW.

The hold ECO stage (``flow/hold_eco.tcl``) follows on the recovered database: each hold
endpoint under 0 is mended to 1 ps by slower flavours of the buffers in front of it and,
where those are not enough, by a ``BUFx2`` beside it; each load of a tie cell over
Liberty's 320 ps slew gets a tie of its own beside it. Only the nets that these edits
change are routed again, in a session of their own, and the extraction that follows fails
on any hold endpoint under 0, any changed cell with setup under 0 or any pin over the slew
limit.

ECO
---

A change to a released layout is made as an ECO stage on its routed database, built from
the release's own commit, so that the release's RTL, constraints and flow scripts stay as
they are and ``make`` still rebuilds the release database exactly. The ECO has a sign-off
configuration of its own with the same locked limits and a ``[frozen]`` table that keeps
the ports, pins, pin order, outline, clock tree, placement and logic of the release.

Release 1.3 was such an ECO: the SRAM check margin (`Memories`_) on the layout of
ac304d1, in ``eco/`` and ``signoff/otley_vsr_eco.toml`` of commit bb16975, where
``make eco`` builds it. On that layout 9 SRAM data inputs missed hold with the margin, at
worst by 4.0 ps at FF in both modes; threshold swaps of 8 placement buffers mended 6 of
them and 3 pins took a buffer each. Since release 1.4 the margin is in the committed
constraints of both modes, so the flow repairs against it, and the ECO stage is no longer
part of the tree.

The reset-handshake mend (`Reset handshake`_) is laid out at both levels as an ECO on
the recovered databases of 182a600, the last layouts built before it. With ``ECO`` set
(``make final ECO=reset_handshake``) the recovery stage is the patch, in ``build/eco``,
and the recovery stage's setup step (``eco/reset_setup.tcl``), the hold ECO and the
final stage follow on it. The patch (``eco/reset_patch.v``) has a part for each side.
From the D nets of the 25 registers that the mend changes, as they stand, and the
registers' outputs, it gives their next state with the mend: on the fabric side (state,
``link_ack``, ``fabric_link_run``, root wake, dwell) RISE with its own reset requested
goes to HOLD; on the gpu side (state, ``gpu_reset`` and its root copy, ``link_run``, root
wake, ``stale_offer``, dwell, wait) RISE takes no offer while it sees a fabric reset,
counts an offer that stands then as stale and starts its wait again. In every other
state the D nets pass unchanged. The patched netlist therefore equals the mended RTL
register by register. Yosys maps the patch to RVT cells without the flow's barred
cells, the cells take free sites beside those registers, and only the nets that they touch are routed again
(``eco/reset_handshake.tcl``, ``eco/reset_route.tcl``). The extraction that follows
fails on a patched register without setup. Each level's start is rebuilt from 182a600 in
a worktree of its own (``scripts/eco_start.sh``) where it is missing or out of date. The
flow without ``ECO`` builds a new layout of the present RTL, which is not the signed-off
one.

Test and power
--------------

Full scan covers both domains in eight chains, none crossing a domain. Chains 0 to 5 are
clocked by ``gpu_clk`` and chains 6 and 7 by ``fabric_clk``. The fabric domain holds the
storage of the R and B FIFOs (2,104 flops), the AXI4 manager (542) and the fabric halves
of the FIFO pointers and of the reset handshake, about 2,750 of the 15,609 flops at
``PRIMS`` = 512. The six gpu chains then hold about 2,140 flops each and the two fabric
chains about 1,380. The gpu chains set the load time, about 21.4 us at 100 MHz. Eight
chains are kept, since the scan ports are part of the port list. Flops are swapped to ``SDFH`` cells and stitched by location after placement.
The scan enable reaches the 15,807 flops through a tree of ``BUFx4`` leaves of at most 32
pins and ``BUFx8`` branches of 12, 585 buffers in all. With leaves of 64 the global-route
repair hung 378 ``BUFx16f`` on the leaf nets for their slew, about 120 um² more than the
tree saved (runs r26 and r28).
No chain ends on a synchronizer's first stage, and the reset synchronizers are not
scanned. Scan ports are declared in the RTL, with ``scan_out`` tied low until stitching.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured on
   * - standard-cell power, idle run (no input)
     - at most 15% of full load
     - routed netlist with the idle run's activity
   * - standard-cell power, replay-only run
     - at most 45% of full load
     - routed netlist with the replay run's activity
   * - SRAM enables in the idle run
     - never toggle
     - testbench
   * - SLVT cells
     - at most 25%
     - routed netlist

Full load is the testbench's sustained workload. Run r13 measured 19.0% in the idle run,
before the root clock gates were added (`Root clock gates`_). The figures with them are
taken from the next routed layout.


Derivative at 2,048 primitives
------------------------------

``otley_vsr_2k`` is the same block for GPUs whose binner passes up to 2,048 primitives a
tile. Its function, ports, modes, clocks and targets are the base's. The figures that
``PRIMS`` changes are given in the sections above (`Slot hold at 2,048`_, `Rank lookup
at 2,048`_, `Memory traffic`_, `Memories`_, `Sizing`_, `Size of the derivative`_), and
the port-level values in the interface document.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - level and top
     - ``otley_vsr_2k`` (``rtl/otley_vsr_2k.sv``, ``PRIMS`` = 2,048), also the name of
       its GDS cell, LEF macro and netlist module
   * - design file
     - ``designs/otley_vsr_2k.json``
   * - sign-off configuration
     - ``signoff/otley_vsr_2k.toml``, which includes ``signoff/otley_vsr_2k.limits.toml``
       and ``signoff/common.toml``
   * - flow
     - the base's scripts with ``LEVEL=otley_vsr_2k``, built in ``build/flow_2k``
   * - modes, clocks and port prefixes
     - as the base (``func`` and ``shift``, ``gpu_clk`` and ``fabric_clk``, ``rast_``,
       ``shd_``, ``sts_``, ``axi_`` and ``scan_``)
   * - macros
     - 6 ``fakeregfile_128x64`` and 6 ``fakeregfile_64x64`` as the base, and 2
       ``fakeram7_256x256`` (33.25 x 84.0 um, eight IDs a row, one per slot) at 1.8 mW
       each at full load
   * - scan
     - eight chains as the base, none across a domain

One RTL
~~~~~~~

Both levels are built from one ``rtl/``. Each top declares its ``PRIMS`` and includes the
same port list (``rtl/otley_vsr_ports.svh``) and the same body
(``rtl/otley_vsr_body.svh``), so every flat instance name under ``otley_vsr_2k`` equals
the base's (``u_resolve``, ``u_replay.u_rank``, ``u_id_store`` and so on). The
floorplan's macro queries, the crossing lists and every script that names an instance
serve both levels unchanged. The sign-off settings that both levels share (macros,
crossings, allowances and the power run) are in ``signoff/common.toml``, which names no
design file and no limit, and each level's configuration includes it beside its own
limits.

The changes that the derivative needs are the 8 KB record spacing in ingress, resolve and
replay, replay's check of V against min(``PRIMS``, 1,024), and the registered select stage
of the rank lookup with the fifth entry of the shader FIFO. Each either leaves the values
at 512 as they were or sits under a generate on ``PRIMS`` whose branch at 512 keeps the
statements of release 1.4. The base's synthesized netlist is then equal in text to
release 1.4's (run r31, ``scripts/base_equivalence.sh``), so the base's layout and
sign-off stand.

Floorplan until the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline follows the base's rule: 3:2, sized so that its own synthesized
cells after the scan swap and its macros fill 52% of the core. Until the derivative's
RTL freeze the flow computes it from the current netlist. The freeze, which fixes the
outline as a ``die_area_um2`` goal of its configuration, has not yet been declared. On
the netlist of commit 4ce8aa6 (run r34), the one laid out in its first full pass, the
outline is:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macro area
     - 6 x 8.36 x 33.6 + 6 x 8.36 x 28.0 + 2 x 33.25 x 84.0
     - 8,675.9 um²
   * - cell area after the scan swap
     - synthesized netlist, 20,604 flops as ``SDFH`` cells
     - 17,027.2 um²
   * - core area at 52%
     - (17,027.2 + 8,675.9) / 0.52
     - 49,429 um²
   * - core height
     - √(49,429 / 1.5) = 181.53 um, to the nearest 0.27 um row (672 rows)
     - 181.44 um
   * - core width
     - 1.5 x 181.44, a whole number of 0.054 um sites (5,040)
     - 272.16 um
   * - utilization of the core
     - 25,703.1 / (272.16 x 181.44)
     - 52.1%
   * - die, with a 1.08 um margin on each side
     - 274.32 x 183.60 um
     - 50,365 um²

The first synthesis (run r30, 19,783 flops) gave a core of 272.97 x 181.98 um by the same
rule.

The macros and pins are placed by the base's scripts, which find every object by query.
The 12 depth and tag macros stand in the north band in their lane groups, ending at the
core's east edge. The two ID macros stand in the south-west, mirrored so that their pins
face east toward the list pass, each with its 8 um pin channel. They take
2 x (33.25 + 8) = 82.5 um of width and 84 um of height, so the band and the ID macros are
apart in both directions: 82.5 + 148.3 = 230.8 um of the 272.16 um width, and
33.6 + 84.0 = 117.6 um of the 181.44 um height, which leaves 64 um between them. The
west pins take the 95 um of edge above the ID macros, in the base's order, and every
other edge keeps the base's order too.

The grid is the base's, and the bump array keeps the base's placement rule: a VSS bump
with its whole pad in the die's north-east corner. On this outline that gives 20 bumps,
5 columns of 4, centred at x = 261.82 - 50i um (i = 0 to 4) and y = 171.10 - 50j um
(j = 0 to 3), with VSS where i + j is even and VDD where it is odd.

Static IR was analysed on the placed trial before the strap widths were fixed
(``make ir-place LEVEL=otley_vsr_2k``, run r30). The macros draw the specification's
33.60 mW, and the standard cells are taken at the density that the base's routed layout
drew at full load (0.002135 mW per um² of cell area, run r26), 36.27 mW. These figures
are estimates, since the cell power is scaled from the base and the SRAM views are
typical-only.

.. list-table::
   :header-rows: 1

   * - Rail
     - At full load (69.87 mW, estimate)
     - At 1.25 times full load
   * - VDD
     - 7.79 mV, 1.11%
     - 1.39%
   * - VSS
     - 7.68 mV, 1.10%
     - 1.37%

Both rails are under half the limit of 2.4% (3% at 1.25 times), so the strap widths stay
as the base's.

The IR figures above were taken on the trial placement of run r30, whose die was 0.8 um
wider and 0.5 um taller and had 24 bumps.

The placement of run r34 (commit 4ce8aa6) holds 124,508 instances, of them 14 macros,
6,067 tap cells and 7,657 repair buffers. At SS with ideal clocks ``gpu_clk`` has
+7.3 ps and ``fabric_clk`` +90.2 ps. An earlier placement of the derivative's RTL missed
by 84.9 ps, all of it in resolve's list pass, where the slice select decoded 16 blocks
behind the phase and the list search ahead of the 16:1 slice multiplexer; that select is
now a register (`Resolve`_, run r34). The placer's congestion estimate is no worse than
the base's (0.16% of tiles overflowed, against 0.26% at 512), so the bitmap has no cell
padding.

Test
~~~~

The derivative uses the base's testbench. The bench define ``OTLEY_VSR_2K`` of its design
file selects ``otley_vsr_2k`` as the DUT and the cases in ``tests/cases/2k``, which
``tests/gen_cases.py`` writes from the reference model at ``PRIMS`` = 2,048 beside the
base's. The twelve runs keep their names and checks, and at 2,048 they also cover:

- ``workload``: tile lengths from the bound of `Slot hold at 2,048`_ at V = 0 plus 2
  cycles (169) up to 1.8 times the bound, and two tiles of 1,985 to 2,048 headers, so
  that sequence numbers reach the top of the range.
- ``replay``: tiles of 2,048 and 1,500 headers, a record with exactly 1,024 visible
  primitives (every second of 2,048), which replays normally, and records whose visible
  counts are 1,025, 2,048 and 2,049, each of which ends in an abort beat.
- ``short_tiles``: one visible primitive in each group of four IDs (512 groups). The run
  that sends every bitmap bit through every set port is split, because a tile has 1,024
  samples: each of the eight port rotations takes two tiles. Sixteen more tiles each have
  their only visible primitive in a different 128-bit block of the bitmap.
- ``errors``: sequence numbers 0 to 2,047, then a header whose 11-bit field wraps to 0,
  which is dropped as SEQUENCE. OVERFLOW cannot occur at 2,048, because the field has no
  value beyond ``PRIMS`` - 1.

The resolve-unit simulation of `Slot hold at 2,048`_ (``make resolve-hold``) checks the
bound with the unit's own RTL. The function checks of both levels, run by
``signoff run CONFIG --only lock,design,bench,coverage,mutants``, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``otley_vsr``
     - ``otley_vsr_2k``
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - RTL simulation time of the twelve runs
     - 6.2 s
     - 9.3 s
   * - ``stream_rate``
     - 1.0
     - 1.0
   * - ``short_tile_rate``
     - 0.8012
     - 0.9557
   * - line coverage
     - 99.41%
     - 99.42%
   * - branch coverage
     - 98.51%
     - 98.72%
   * - mutants killed, all
     - 29 of 30
     - 30 of 30
   * - mutants killed, control
     - 16 of 20
     - 16 of 20

In CI the derivative runs beside the base. Its part runs these function checks and the
resolve-unit simulation, and then stops at synthesis and the early checks on the
synthesized netlist until its outline is fixed.


Protocol models
---------------

Two Murphi models were written before the RTL of the units that they cover, at the
smallest size at which requests collide: ``model/murphi/command_protocol.m`` and
``model/murphi/record_pipeline.m``. ``make model`` runs both outside CI, with rumur on
four threads and the generated C compiled with ``-O2 -mcx16``. Fields that a state does
not use are left undefined, so that equal states compare equal.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - command protocol
     - 34,720,100 of 230 bits, 151.1 million rules fired
     - 277 s, four threads
     - no error, no deadlock, all eleven cover points reached
   * - record pipeline
     - 3,407,810 of 338 bits, 15.5 million rules fired
     - 62 s, two threads
     - no error, no deadlock

Command protocol
~~~~~~~~~~~~~~~~

The model follows the messages between ingress, the two tile slots, resolve, replay, the
crossing FIFOs, the AXI4 responses and the reset handshake. A message that a state does
not expect is an error. It keeps 4 tile identities and 2 record addresses (both
scalarsets), 2 slots, up to 2 ended tiles not yet resolved, 1 queued REPLAY, AW and B
FIFOs of 2 entries and 2 AXI4 writes in flight. The model starts from every pair of handshake
states and seen levels with both resets asserted, and asserts that every such start
settles in HOLD on both sides with both levels at 0, and a FIFO whose halves are not both held clear starts with its pointers out of
step. The subordinate is reset with the fabric, so writes in flight may or may not take
effect, in order.

It checks that a slot has one owner at a time, that a REPLAY returns the record of the
last tile to its address that ended before it (or the older contents), that no record is
read while it is being written or written while it is being read, that records are
written in end order, that both halves of a FIFO agree whenever either reads it, that an
acknowledgement that the gpu side has taken falls only on a fabric reset that the gpu side
had not yet seen when it took it, and deadlock. For the deadlock check the environment may stop resetting and sending commands
in any state, and every stuck state that is not idle is then an error (rumur's stuck
detection).

It leaves out a second queued REPLAY and a third ended tile, attribute reads and read
credits beyond one read, beats within a burst (each write is one item, and its AW is
taken to follow its W beats), the record pipeline and tile store (a tile records at
once), SET_ATTR, malformed packets, B and R error responses, ``axi_rlast`` mismatches and
``sts_error``. Clock timing is abstracted: a FIFO crossing is atomic, the 7-cycle level
holds are modelled as the other side having sampled the level, and the 15-cycle waits as
the gpu side having answered. The fabric side's 15 cycles in RISE are modelled as the
offer having grown old (seen by the gpu side, its immediate moves made, any change of
``link_req`` crossed), and the gpu side's 15 cycles before it takes an offer seen on
entry to RISE as ``link_req`` having crossed and the fabric side's answer having crossed
back. The two resets rise and fall independently, so overlaps of unequal length are
covered. Each side takes its own reset at once and sees the other side's fall and rise
a few cycles late, and a side that has not moved since its own fall stands for one whose
request flop has not sampled it yet. A reset input stays low until the other side has
seen it and, on the fabric side, until RISE has acted on it, and rises only once an
acknowledgement raised before the fall has crossed, which the 10 ns minimum length
gives. The gpu side's wait for an offer that stood while it saw a fabric reset is
modelled as the fabric side having left UP and RISE with its hold set. The RTL counts
those 15 cycles from the last cycle in which it saw the reset, at least 27 ``gpu_clk``
cycles after the fall, and the fabric side takes the offer back within 9 ``fabric_clk``
cycles of the fall (14.3 ns at 1,591 ps). To stay under five minutes, the
``ack_dropped`` flag and the HOLD-to-CLEAR step are one move. Whether the flag is also needed on the step from
CLEAR to RISE was not settled: the model with that guard removed found nothing within
120 s. The model is stricter than the RTL after a link clear. It
aborts every ended tile with a write issued, where the RTL counts a tile whose final
descriptor was issued as resolved, and it aborts a running replay at any point, where the
RTL lets one finish that has taken the last beat of its index buffer from the R crossing
FIFO.

With the rules weakened, the model fails as follows, which settled four decisions:

#. A REPLAY that waits while a tile of its address records or resolves, as first
   planned, deadlocks: link up, REPLAY A, TILE_BEGIN A, TILE_END. A REPLAY therefore
   waits only for the tiles that ended before it (its epoch).
#. An interlock released when the last record read is issued lets a replay read a record
   under a write: tile 1 to A ends, TILE_BEGIN A (tile 2), REPLAY A, tile 2 ends, tile
   1's three writes and their B responses, the replay reads the descriptor, tile 2's first
   write is pushed, and the index read returns new data. The interlock therefore lasts
   until the last R beat of the record reads has arrived.
#. Without the level hold, a level change is missed: the power-up link request is
   answered, ``fabric_rst_n`` falls and the fabric drops ``link_ack`` before the gpu side
   has seen it, and then each side waits for the other. Every level that a reset changes
   is therefore held for 7 cycles, which sets the 7:4 limit on the clock ratio.
#. Started from every power-up state pair, a fabric side that left HOLD on seeing
   ``link_req`` at 0 deadlocked after 291 states: the pairs (gpu HOLD, fabric RISE) and
   (gpu RISE, fabric HOLD) each waited for the other. The fabric side therefore always
   waits 15 cycles in HOLD, and withdraws from RISE to HOLD when ``link_req`` has not
   come for 15 cycles while its reset request is held. The request is held until UP,
   since a withdrawal that needs the reset input still low leaves the link down after
   some overlapping resets.
#. A side sent to CLEAR when it sees both resets lets the fabric clear its FIFO halves
   under a running gpu half after 937 states, and a gpu side that leaves HOLD on a plain
   ``link_ack`` of 0 does the same after 1,116 states. Both sides therefore go to HOLD,
   and the gpu side waits for ``ack_dropped``. This gives the handshake a known state
   under reset, which the four-state simulation of the netlist needs.
#. With RISE taking every offer at once, the gpu side left reset on an offer that the
   fabric side then took back, after 719 states: the fabric side offers the link while
   ``gpu_rst_n`` is held, the offer grows old, ``gpu_rst_n`` rises, the gpu side enters
   RISE and takes the offer, and the fabric side withdraws it. RISE therefore takes an
   offer seen on entry only after 15 cycles (``stale_offer``). With that rule the model
   passed 36,281,216 states.
#. With the fabric side's RISE deaf to its own reset request, the gpu side left reset on
   an offer that the fabric side then took back, after 1,781 states: the gpu side is in
   RISE, the fabric side offers, ``fabric_rst_n`` falls, the gpu side takes the offer
   before it sees the fall, the fabric side moves to UP with its hold kept and drops
   ``link_ack`` after its level hold. RISE therefore goes to HOLD at once on its own
   reset request. With only that rule the gpu side still left reset on an offer that it
   took while it saw the fabric reset (1,320 states), or that it had seen then and took
   once the reset ended, the fabric side having moved from RISE to UP just before the
   fall (3,274 states). The gpu side in RISE therefore takes no offer while it sees a
   fabric reset, and one that stood then only after 15 cycles from the last cycle in
   which it saw the reset. With both rules the model passes 34,720,100 states.

Record pipeline
~~~~~~~~~~~~~~~

The model follows one pair of slots cycle by cycle: the ingress register, S1 to S6, the
plane registers (plane in S1, offsets one cycle later), each slot's clear depth and depth
function, macros with a synchronous read that returns the old data on a read during a
write, the registered fast-clear bit, and the set and clear of the fast-clear bits. It has
no stall and no hazard interlock, as in the design. It uses 2 rows, 2 lanes, depths 0 and
1, a one-bit sequence number, and at most two headers and three blocks a tile. Headers
give the lanes depths (0, 1) or (1, 0), blocks cover lane 0 or both lanes, and a tile uses
LESS or LEQUAL with clear depth 1, or GEQUAL with clear depth 0. Resolve releases a slot
in the cycle its end lands, the earliest reuse. Memory that must never be read is left
undefined, so that reading it is an error.

It checks that with the pipeline empty every row equals the result of applying the
blocks one at a time in order, equal depths included, that when a tile's end reaches S4
the slot as resolve reads it equals that result, and that an ended slot is released
within four cycles. It leaves out the plane arithmetic and clamping, GREATER, ALWAYS,
NEVER and resets.

Without the S6 forward the model fails with seven inputs: TILE_BEGIN (LESS, clear depth
1), a header with lane depths (1, 0), a block on row r covering lane 0, a block on row r
covering both lanes, an idle cycle, a header with lane depths (0, 1), and a block on row
r covering lane 0. The last block reads the row three cycles after the full-row block, at
the edge of that block's write, and gets the old data. A case that needs S4 to win over
S5 takes a fourth block on the same row after a header, which is beyond the model's
bound, and is covered by the testbench's ordering run.
