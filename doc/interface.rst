Otley-VSR interface
===================

Otley-VSR takes the rasterizer stream on its west edge, sends the shader stream and two
status outputs on its east edge, and reads and writes memory through an AXI4 manager on
its south edge. The rasterizer and shader ports are clocked by ``gpu_clk`` and the AXI4
port by ``fabric_clk``. The derivative ``otley_vsr_2k`` has the same ports and behaves
alike at ``PRIMS`` = 2,048. Everything below holds at ``PRIMS`` = 512 (``otley_vsr``),
and values at 2,048 (``otley_vsr_2k``) are given where they differ.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 44 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - External delay
   * - ``gpu_clk``
     - in
     - 1
     -
     - gpu domain clock, 909 ps
     -
   * - ``gpu_rst_n``
     - in
     - 1
     - none
     - gpu domain reset, active low, asynchronous
     - none
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric domain clock, 1,250 ps, asynchronous to ``gpu_clk``
     -
   * - ``fabric_rst_n``
     - in
     - 1
     - none
     - fabric domain reset, active low, asynchronous
     - none
   * - ``rast_valid``
     - in
     - 1
     - gpu
     - a packet is offered
     - 410 ps
   * - ``rast_ready``
     - out
     - 1
     - gpu
     - the block takes the offered packet
     - 410 ps
   * - ``rast_data``
     - in
     - 128
     - gpu
     - packet
     - 410 ps
   * - ``shd_valid``
     - out
     - 1
     - gpu
     - a shader beat is offered
     - 360 ps
   * - ``shd_ready``
     - in
     - 1
     - gpu
     - the shader core takes the beat
     - 360 ps
   * - ``shd_data``
     - out
     - 96
     - gpu
     - beat payload
     - 360 ps
   * - ``shd_kind``
     - out
     - 1
     - gpu
     - 0 attribute beat, 1 index beat
     - 360 ps
   * - ``shd_last``
     - out
     - 1
     - gpu
     - last beat of a replayed tile
     - 360 ps
   * - ``shd_abort``
     - out
     - 1
     - gpu
     - the replayed tile was aborted (only with ``shd_last``)
     - 360 ps
   * - ``sts_idle``
     - out
     - 1
     - gpu
     - no work in progress
     - 360 ps
   * - ``sts_error``
     - out
     - 1
     - gpu
     - sticky error
     - 360 ps
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - fabric
     - write address handshake
     - 625 ps
   * - ``axi_awaddr``
     - out
     - 40
     - fabric
     - byte address of the burst's first beat, 16-byte aligned
     - 625 ps
   * - ``axi_awlen``
     - out
     - 8
     - fabric
     - beats - 1 (0 to 3)
     - 625 ps
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - fabric
     - write data handshake
     - 625 ps
   * - ``axi_wdata``
     - out
     - 128
     - fabric
     - write data, byte j on bits [8j+7:8j]
     - 625 ps
   * - ``axi_wstrb``
     - out
     - 16
     - fabric
     - byte strobes
     - 625 ps
   * - ``axi_wlast``
     - out
     - 1
     - fabric
     - last beat of a burst
     - 625 ps
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - fabric
     - write response handshake
     - 625 ps
   * - ``axi_bresp``
     - in
     - 2
     - fabric
     - write response
     - 625 ps
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - fabric
     - read address handshake
     - 625 ps
   * - ``axi_araddr``
     - out
     - 40
     - fabric
     - byte address of the burst's first beat, 16-byte aligned
     - 625 ps
   * - ``axi_arlen``
     - out
     - 8
     - fabric
     - beats - 1 (0 to 3)
     - 625 ps
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - fabric
     - read data handshake
     - 625 ps
   * - ``axi_rdata``
     - in
     - 128
     - fabric
     - read data, byte j on bits [8j+7:8j]
     - 625 ps
   * - ``axi_rresp``
     - in
     - 2
     - fabric
     - read response
     - 625 ps
   * - ``axi_rlast``
     - in
     - 1
     - fabric
     - last beat of a burst
     - 625 ps
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the test enable of every clock gate
     - 45% of the period
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, bypasses the reset synchronizers
     - 45% of the period
   * - ``scan_in``
     - in
     - 8
     - bits 0 to 5 gpu, 6 and 7 fabric
     - scan chain inputs
     - 45% of the period
   * - ``scan_out``
     - out
     - 8
     - bits 0 to 5 gpu, 6 and 7 fabric
     - scan chain outputs, 0 until the chains are stitched
     - 45% of the period

The delays apply in functional mode and count from the mean clock arrival at the port
registers. In shift mode both clocks run at 10 ns and every port has 3 ns. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 5 fF. Every output except
``scan_out`` is driven from a register.


Handshakes
----------

A transfer takes place at a rising edge of the port's clock at which valid and ready are
both 1. The block's valid and ready outputs come from registers and never depend on an
input of the same cycle. Once the block raises ``shd_valid`` or an ``axi_*valid``, the
signal stays 1 and its payload stays unchanged until the transfer.

The rasterizer must hold ``rast_valid`` and ``rast_data`` unchanged from the cycle it
raises ``rast_valid`` until the transfer. The shader core may change ``shd_ready`` in any
cycle. The AXI4 subordinate follows the AMBA AXI protocol specification.

``rast_ready`` is 0 while the gpu domain is in reset and while ingress cannot take
another beat. That happens while a TILE_BEGIN waits for a free tile slot, a REPLAY waits
for room in the four-entry command queue, a tile end (a TILE_END that closes the open
tile, or a TILE_BEGIN that closes one) waits for room in resolve's ended-tile queue or at
the end window (specification, Ordering where requests meet), or a TILE_BEGIN that closes
an open tile takes a second cycle. The block holds at most one packet that cannot go on,
and ``rast_ready`` is 0 in the cycle after that packet's transfer, so the next packet
waits at the port. A coverage block that has been taken is never held behind a waiting
packet, and its masked write follows its transfer by exactly six cycles.


Rasterizer packets
------------------

Each accepted beat is one packet. ``rast_data[127:126]`` gives its kind: 0 configuration,
1 primitive header, 2 coverage block, 3 reserved. Bits that are not listed are ignored.

Primitive header (kind 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - ``prim_id``
     - [31:0]
     - unsigned
   * - ``seq``
     - [42:32]
     - tile-local sequence number, 0 for the tile's first header, up to ``PRIMS`` - 1
       (2,047 at 2,048, the whole field)
   * - ``z0``
     - [70:43]
     - unsigned 24.4 fixed point, depth at sample (0, 0) of the tile
   * - ``dzdx``
     - [94:71]
     - signed 20.4 fixed point, depth step per sample in x
   * - ``dzdy``
     - [118:95]
     - signed 20.4 fixed point, depth step per sample in y

Coverage block (kind 2)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - ``mask``
     - [15:0]
     - bit l is 1 when lane l is covered
   * - ``quad``
     - [21:16]
     - quad index q, quad column bx = q[2:0], quad row by = q[5:3]

Configuration (kind 0)
~~~~~~~~~~~~~~~~~~~~~~

The opcode is ``rast_data[125:122]``.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
   * - 0
     - TILE_BEGIN
     - record address [39:0], depth function [90:88], clear depth [87:64]
   * - 1
     - TILE_END
     - none
   * - 2
     - SET_ATTR
     - attribute base [39:0], bits [5:0] taken as 0
   * - 3
     - REPLAY
     - record address [39:0]
   * - 4
     - CLEAR_ERROR
     - none
   * - 5 to 15
     - reserved
     - the packet is malformed

A record address is aligned to the record size, 8 KB at every ``PRIMS``, and its bits
[12:0] are taken as 0.

.. list-table::
   :header-rows: 1

   * - Depth function
     - Name
     - A covered lane passes when
   * - 0
     - LESS
     - new < stored
   * - 1
     - LEQUAL
     - new <= stored
   * - 2
     - GREATER
     - new > stored
   * - 3
     - GEQUAL
     - new >= stored
   * - 4
     - ALWAYS
     - always
   * - 5
     - NEVER
     - never
   * - 6, 7
     - reserved
     - the TILE_BEGIN is malformed


Samples and depth arithmetic
----------------------------

A tile is 16 x 16 pixels with 2 x 2 samples each, a grid of 32 x 32 samples. Lane l of
quad q is the sample

   sx = 4·bx + (l mod 4), sy = 4·by + (l div 4)

which lies in pixel (sx div 2, sy div 2) as sample number s = 2·(sy mod 2) + (sx mod 2).

The depth of a sample is computed exactly in signed integers in units of 1/16:

   z = z0 + sx·dzdx + sy·dzdy
   new = floor(z / 16), clamped to 0 ... 2^24 - 1

A 32-bit signed sum holds every z. A lane is written when its mask bit is 1 and the depth
function passes for the new depth against the lane's stored depth, which is the tile's
clear depth until the lane is first written. A written lane takes the new depth and the
tag {1, seq}, where seq is the sequence number of the last header accepted before the
block. Blocks take effect one at a time in the order in which they are accepted.

.. list-table::
   :header-rows: 1

   * - z0
     - dzdx
     - dzdy
     - Sample
     - z
     - new
   * - 0x0001000 (256.0)
     - 0x000010 (1.0)
     - 0xFFFFE0 (-2.0)
     - (3, 5)
     - 3,984
     - 249
   * - 0x0000010 (1.0)
     - 0x000000
     - 0xFFFFFF (-0.0625)
     - (0, 31)
     - -15
     - 0


Tile rules
----------

Ingress keeps, for the open tile, its record address, clear depth and depth function,
the next expected sequence number, the header count, the status bits and a valid-header
flag. It also keeps the attribute base and a 4-bit end count.

- TILE_BEGIN opens a tile in a free slot, with the next sequence number, the header count
  and the status bits at 0 and the valid-header flag clear. If a tile is open, that tile
  is first closed as by TILE_END, with its UNTERMINATED bit set, and ``sts_error`` is
  set.
- A header is accepted when a tile is open, seq < ``PRIMS`` and seq equals the next
  sequence number. Its ID is stored as entry seq of the tile, the next sequence number and
  the header count advance, and the valid-header flag is set.
- A coverage block is accepted when a tile is open and the valid-header flag is set.
- TILE_END closes the open tile. The tile takes the end count as its end number, the end
  count advances (modulo 16), and the tile goes to resolve.
- REPLAY enters the command queue with its record address, the current attribute base and
  the end count as its epoch. A later SET_ATTR does not change it.
- SET_ATTR sets the attribute base for later REPLAY commands.
- A CLEAR_ERROR transferred in cycle t clears ``sts_error`` in cycle t+2. An error raised
  in the same cycle wins.

A packet that breaks a rule is dropped. A drop sets ``sts_error`` and, when a tile is
open, one status bit of that tile. It has no other effect unless the table says so.

.. list-table::
   :header-rows: 1

   * - Packet
     - Dropped when
     - Status bit
     - Further effect
   * - any
     - kind 3, opcode 5 to 15, or a TILE_BEGIN with depth function 6 or 7
     - MALFORMED
     - none, and an open tile stays open
   * - header or coverage block
     - no tile is open
     - none
     -
   * - header
     - seq >= ``PRIMS`` (checked first)
     - OVERFLOW
     - valid-header flag cleared
   * - header
     - seq < ``PRIMS`` and seq differs from the next sequence number
     - SEQUENCE
     - valid-header flag cleared
   * - coverage block
     - the valid-header flag is clear
     - ORPHAN
     -
   * - TILE_END
     - no tile is open
     - none
     -

A dropped header advances neither the next sequence number nor the header count, so the
header count is the number of accepted headers. Because a dropped header clears the
valid-header flag, the coverage blocks that follow it are dropped as ORPHAN until the next
accepted header. A header that fails both checks sets only OVERFLOW. At ``PRIMS`` =
2,048 the 11-bit seq cannot reach ``PRIMS``, so OVERFLOW is never set. A header sent
after 2,048 accepted ones carries a seq that has wrapped below 2,048, differs from the
next sequence number (2,048) and is dropped as SEQUENCE, as are the blocks behind it as
ORPHAN.


Status outputs
--------------

``sts_error`` is set by every dropped packet, by a TILE_BEGIN that closes an open tile,
by a B response other than OKAY, by a replay that ends with an abort beat, and by a
resolve aborted by ``fabric_rst_n``. A ``fabric_rst_n`` that aborts neither a resolve nor
a replay does not set it. It stays set until CLEAR_ERROR or a gpu reset. The error of a
packet transferred in cycle t shows in cycle t+2. A TILE_BEGIN that closes an open tile
sets it two cycles after the close, which waits while the tile end is held. A B
response's error shows within 2 ``fabric_clk`` and 7 ``gpu_clk`` cycles of its transfer,
one ``gpu_clk`` cycle later for each earlier B response still waiting in the crossing
FIFO, which is emptied at one a cycle.
An aborted replay sets ``sts_error`` before its abort beat is offered, and a resolve
aborted by ``fabric_rst_n`` sets it one cycle after ``sts_idle`` falls.

The attribute base is 0 after a gpu reset, so SET_ATTR must be sent again before the
next REPLAY.

``sts_idle`` is 1 when no tile is open, no ended tile is waiting, resolving or waiting
for B responses, the command queue is empty, replay has no read outstanding and no beat to
send, the record pipeline is empty, the ingress input register is empty, neither domain
is in reset and the gpu side has completed the reset handshake (the fabric domain leaves
reset up to 4 ``fabric_clk`` cycles later). It is registered, so it follows these
conditions one cycle late. ``sts_idle`` rises within 2 ``fabric_clk`` and 8 ``gpu_clk``
cycles of the last transfer at any port once its conditions hold, one ``gpu_clk`` cycle
later for each B response or R beat still waiting in its crossing FIFO. After a replay
that ends with the abort beat it can rise up to 16 ``gpu_clk`` cycles later, while the R
beats of its issued reads are dropped.


Idle and wake
-------------

The block stops both clock trees inside itself while it has nothing to do, and this is not
seen at the ports. ``rast_ready``, ``sts_idle`` and ``sts_error`` are driven from the free
``gpu_clk``, and ``axi_bready`` and ``axi_rready`` stay 1 while the fabric side is idle.

- A rasterizer beat, data or configuration packet, presented in the first cycle after any
  length of idle is taken at the first edge at which ``rast_ready`` is 1, as at any other
  time, and processed with the same latency.
- An AXI4 B or R response presented in the first cycle after idle, including while
  transactions are outstanding and the fabric side has stopped, is taken at the end of
  that cycle.
- Every output keeps its value while the block is idle, and a block left idle produces the
  same beats in the same cycles as one whose clocks never stop.

Once the last transfer at any port has taken place, no AXI4 response is due, and both
domains are out of reset with the reset handshake complete, the block stops both clock
trees within 16 cycles of each clock (specification, Clocking, Root clock gates).


Tile record in memory
---------------------

A tile record at address A is written as 16-byte beats. Memory is little-endian, and
byte A + 16k + j is carried on bits [8j+7:8j] of beat k.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Contents
   * - 0
     - 16
     - descriptor
   * - 64
     - ``PRIMS``/8 (64, 256 at 2,048)
     - visibility bitmap
   * - 512
     - 1,536
     - index buffer
   * - 4,096
     - 4·V
     - visible-ID list

No other byte of the record is written. A tile has 1,024 samples, so V is at most 1,024
and the list ends by offset 8,192. A record therefore fits in 8 KB at every ``PRIMS``.

A primitive is visible when at least one tag of its tile, with unwritten rows read as
zero, is valid and holds its sequence number. V is the number of visible primitives.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - header count (accepted headers)
   * - [63:32]
     - visible count V
   * - [95:64]
     - status word
   * - [127:96]
     - 0

.. list-table::
   :header-rows: 1

   * - Status bit
     - Name
     - Set when
   * - 0
     - COMPLETE
     - the record is whole
   * - 1
     - ABORTED
     - the resolve was aborted by ``fabric_rst_n``
   * - 2
     - MALFORMED
     - a malformed packet was dropped in the tile
   * - 3
     - SEQUENCE
     - a header was dropped for its sequence number
   * - 4
     - OVERFLOW
     - a header was dropped for seq >= ``PRIMS`` (never at 2,048)
   * - 5
     - ORPHAN
     - a coverage block was dropped for want of a valid header
   * - 6
     - UNTERMINATED
     - the tile was closed by a TILE_BEGIN
   * - 31 to 7
     - none
     - always 0

The descriptor is written twice. The record's first write is an all-zero descriptor,
which marks the record incomplete, and its last write is the final descriptor, with the
counts, COMPLETE set and the error bits collected during the tile. A resolve aborted by
``fabric_rst_n`` after its first write writes instead, once the link runs again, a
descriptor with the header count, V = 0, COMPLETE 0, ABORTED 1, status bits 2 to 6 as
collected, and every other bit 0.

Visibility bitmap
~~~~~~~~~~~~~~~~~

Bit n of the bitmap is bit (n mod 8) of byte 64 + (n div 8) and is 1 when the primitive
with sequence number n is visible. It occupies ``PRIMS``/128 beats (4 at 512, 16 at
2,048).

Index buffer
~~~~~~~~~~~~

The index buffer holds 1,024 entries of 12 bits, one per sample. Entry n is the tag of
row n div 16, lane n mod 16, with the valid bit in bit 11 and the sequence number in bits
[10:0].
A lane that was never written in its tile gives 0. Entry n occupies bits [12n+11:12n] of
the buffer, which starts at byte 512, so for m = 0 to 511:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits [7:4]
     - Bits [3:0]
   * - 512 + 3m
     - entry 2m [7:4]
     - entry 2m [3:0]
   * - 513 + 3m
     - entry 2m+1 [3:0]
     - entry 2m [11:8]
   * - 514 + 3m
     - entry 2m+1 [11:8]
     - entry 2m+1 [7:4]

Beat k (0 to 95) holds bits [128k+127:128k] of the buffer. Half-row h of row q (entries
16q + 8h to 16q + 8h + 7) fills bits [96(2q+h)+95:96(2q+h)], so every three beats hold
two rows.

Visible-ID list
~~~~~~~~~~~~~~~

The list holds the IDs of the visible primitives in rising order of sequence number. The
ID of the i-th visible primitive (from 0) occupies bytes 4,096 + 4i to 4,099 + 4i. The
list fills ⌈V/4⌉ beats, and no list beat is written when V is 0.

Write order
~~~~~~~~~~~

The bursts of a record are issued in this order:

#. the incomplete descriptor, one beat,
#. the index buffer, 24 bursts of 4 beats,
#. the visible-ID list, bursts of 4 beats and a last burst of 1 to 4 beats,
#. the bitmap, bursts of 4 beats (one burst at 512, four at 2,048),
#. the final descriptor, one beat.

Every strobe is 1 except on the last list beat, which strobes only the bytes of the IDs
that it carries (``axi_wstrb`` = 2^(4r) - 1 for r = V mod 4 when r is not 0). Records are
written in the order in which their tiles ended.


Attribute records
-----------------

The attribute record of the primitive with ID p is 64 bytes at the attribute base
+ 64·p, modulo 2^40. The block reads bytes 0 to 47 as one burst of three beats and never
reads bytes 48 to 63.


AXI4 manager
------------

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - transaction ID
     - one for all transactions (the ID signals are tied at integration)
   * - burst type
     - INCR
   * - beat size
     - 16 bytes
   * - burst length
     - 1 to 4 beats (``axi_awlen`` and ``axi_arlen`` 0 to 3)
   * - alignment
     - 16-byte aligned, and a burst never crosses a 64-byte boundary, so never a 4 KB one
   * - outstanding writes
     - at most 16 bursts
   * - outstanding reads
     - at most 16 beats and at most 8 bursts
   * - address issue
     - a queued write burst's address is presented in the cycle after the previous AW
       transfer

Writes are issued in record order and the W beats follow the order of their bursts. All
W beats of a burst are in the block before its AW is issued, and the manager may present
them before, with or after the AW. ``axi_wlast`` is 1 on the last beat of each
burst.

Reads are issued for one REPLAY at a time in this order: the descriptor (one beat), the
bitmap (bursts of 4), the visible-ID list and the attribute records (each attribute read
after the list beat that holds its ID has arrived), and the index buffer (24 bursts of
4). The bitmap read is issued before the descriptor has returned, except its last burst
at 2,048, which waits for the descriptor's credit and is issued even when the descriptor
fails. The list is read only after the descriptor has passed its check.

A B response other than OKAY (SLVERR, DECERR or EXOKAY) sets ``sts_error``. The
descriptor is not rewritten, and the tile counts as resolved once all its B responses
have arrived. An R response other than OKAY, or ``axi_rlast`` on a beat other than the
burst's last, aborts the replay.


Shader stream
-------------

A REPLAY of address A starts once every tile that ended before the REPLAY was accepted has
all its B responses, the replay before it has formed its last beat, and the link between
the domains runs. It returns the record of the last such tile to A, or what memory holds
at A if there is none. A replay of a record whose COMPLETE bit is 0, whose ABORTED bit is
1, or whose V is above min(``PRIMS``, 1,024) sends only the abort beat. That limit is 512
in ``otley_vsr`` and 1,024 in ``otley_vsr_2k``, where a V of 1,025 to 2,048 is as much an
error as one above 2,048.

A normal replay sends, in this order:

#. for each visible primitive in list order, four beats of kind 0,
#. 128 beats of kind 1, the last with ``shd_last`` 1.

``shd_abort`` is 0 on every beat of a normal replay, and replays follow each other in
queue order.

Attribute beats (kind 0)
~~~~~~~~~~~~~~~~~~~~~~~~

Beat j (0 to 3) of a primitive carries bytes 12j to 12j + 11 of its attribute record,
byte 12j + i on ``shd_data[8i+7:8i]``. The shader numbers primitives by arrival, so the
k-th group of four beats is visible index k.

Index beats (kind 1)
~~~~~~~~~~~~~~~~~~~~

Beat b (0 to 127) covers row q = b div 2, half h = b mod 2, with bx = q[2:0] and
by = q[5:3]. It carries two pixels of pixel row 2·by + h, four 12-bit entries each.

.. list-table::
   :header-rows: 1

   * - ``shd_data``
     - Lane
     - Pixel (x, y)
     - Sample
   * - [11:0]
     - 8h
     - (2·bx, 2·by + h)
     - 0
   * - [23:12]
     - 8h + 1
     - (2·bx, 2·by + h)
     - 1
   * - [35:24]
     - 8h + 4
     - (2·bx, 2·by + h)
     - 2
   * - [47:36]
     - 8h + 5
     - (2·bx, 2·by + h)
     - 3
   * - [59:48]
     - 8h + 2
     - (2·bx + 1, 2·by + h)
     - 0
   * - [71:60]
     - 8h + 3
     - (2·bx + 1, 2·by + h)
     - 1
   * - [83:72]
     - 8h + 6
     - (2·bx + 1, 2·by + h)
     - 2
   * - [95:84]
     - 8h + 7
     - (2·bx + 1, 2·by + h)
     - 3

An entry is {valid, index[10:0]}. For a valid tag, index is the number of visible
primitives with a smaller sequence number, which is the primitive's position in the
visible list. An invalid tag gives 0.

Abort
~~~~~

An aborted replay ends with one beat of kind 1 with ``shd_last`` 1, ``shd_abort`` 1 and
``shd_data`` 0, and sets ``sts_error``. A replay aborts when its descriptor fails the
check above, when an R response is not OKAY or ``axi_rlast`` is misplaced, and on a
fabric reset. A fabric reset acts on the work present when the gpu side sees the link
stop, within 20 ``gpu_clk`` cycles of the fall of ``fabric_rst_n``, as ``sts_idle``
falls. A replay aborts unless it has taken the last beat of its index buffer from the R
crossing FIFO, which the link clear empties. After a descriptor failure the abort beat is
the only beat. After a later failure it follows the attribute or index beats of the same
replay that were already formed, and their number depends on timing and is not defined.
Every beat before the abort beat is correct.


Reset behaviour at the ports
----------------------------

A reset masks its domain's valid and ready outputs from the second edge of the domain's
clock after the input falls (the third if the fall meets the first edge), and
``sts_idle`` falls one edge later. A fabric reset acts on the work present when the gpu
side sees the link stop, within 20 ``gpu_clk`` cycles of the fall of ``fabric_rst_n``,
as ``sts_idle`` falls. The bound covers the fabric reset synchronizer (4
``fabric_clk`` edges), up to 7 more ``fabric_clk`` cycles when the reset arrives
just after the fabric side has changed its handshake level, which it must hold
that long, and 3 ``gpu_clk`` edges of synchronizer and status register. A
fabric reset well away from a handshake step drops ``sts_idle`` within about 10
``gpu_clk`` cycles. After the input rises, the domain leaves reset at least
four edges later and only once the reset handshake between the domains has completed.
A ``fabric_rst_n`` that falls while the gpu domain is still in reset after
``gpu_rst_n`` has risen counts as both resets together, so the gpu domain leaves reset
only after the handshake that follows it. Only a fall in the last two ``gpu_clk``
cycles before the gpu domain leaves reset can stop the link again, as a fabric reset
alone does.
The minimum reset length is given in the specification (Resets, Minimum reset lengths).

.. list-table::
   :header-rows: 1

   * - Port
     - ``gpu_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - ``rast_ready``
     - 0
     - unaffected
   * - ``shd_valid``
     - 0, and a replay cut by the reset gets no last beat
     - a replay that has not taken the last beat of its index buffer ends with the abort
       beat
   * - ``sts_idle``
     - 0
     - 0
   * - ``sts_error``
     - cleared
     - set when a resolve or a replay is aborted, otherwise unchanged
   * - ``axi_awvalid``, ``axi_wvalid``
     - only the whole bursts already queued are sent
     - 0
   * - ``axi_arvalid``
     - no new read is issued
     - 0
   * - ``axi_bready``, ``axi_rready``
     - every response still due is taken and discarded
     - 0

A gpu reset also returns the attribute base to 0. While both resets are asserted every
valid and ready output is 0. A domain takes or offers a transfer in the first cycle after
it leaves reset. No response is expected for a transaction issued before
``fabric_rst_n``, because the memory interconnect is reset with it, so writes in flight
may or may not have taken effect, in issue order.

After a ``fabric_rst_n`` alone, a resolve that had issued its first write but not its
final descriptor writes a descriptor with ABORTED set once the link runs again, and
writes it again after every later ``fabric_rst_n`` that comes before its B response. A
resolve that had issued no write starts again, with no error. A tile whose final descriptor had
been issued counts as resolved, and its record holds either the final descriptor or the
incomplete one. A replay aborts unless it has taken the last beat of its index buffer
from the R crossing FIFO, which the link clear empties. Queued REPLAYs and ended tiles go
on normally.
