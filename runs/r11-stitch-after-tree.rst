r11: chains stitched after the tree, and the record pipeline's write enable
========================================================================

The clock tree pass of r10 inserted 16,285 hold buffers, 9,456 of the first
12,217 on scan inputs, because the chains were stitched before the tree and
repaired with a 10 ps hold margin. Consecutive flops of a chain then sat on
different leaf nets, some behind clock gates, and their shift paths saw the
skew between leaves. The stages now run as place, cts, stitch, repair. The
stitch groups each domain's flops by leaf clock net, orders the leaves by
location in stripes, one stripe a chain, and walks the flops of a leaf one
after another. Timing repair after the tree is a stage of its own, with the
SDC read again after the tree and a hold margin of 3 ps.

Two RTL versions of the record pipeline were placed and taken through the
tree and repair on 8 threads. r10's worst path at global route ran from the
S4 per-lane pass flags through a 16-input OR to the tag macros' write enables
and the written flags.

- 61ff5fc registered the 16-lane OR in S3 as one flop and moved the depth
  clamp from S2 to S3. The OR cost S3 about 200 ps, and synthesis left the S2
  lane adders as carry chains of MAJ cells, so both got worse.
- 09b0373 keeps the clamp in S2 and registers four group ORs of four lanes in
  S3, so that the write enable is one OR4 and one AND from the registers.

.. list-table::
   :header-rows: 1

   * - stage
     - 61ff5fc
     - 09b0373
   * - synthesis, cells / scan flops
     - 70,993 / 15,640
     - 70,112 / 15,610
   * - placement, instances
     - 75,036
     - 73,505
   * - placement, gpu_clk WNS / TNS (ps)
     - -77.7 / -4,661
     - -11.3 / -179
   * - tree, before repair, gpu_clk setup WNS (ps)
     - -132.4
     - -126.6
   * - repair, gpu_clk setup WNS / TNS (ps), endpoints
     - -92.4 / -3,510, 103
     - -79.1 / -18,133, 404
   * - repair, hold WNS SS / FF (ps)
     - +7.7 / +2.9
     - +10.3 / +2.9
   * - fabric_clk setup / hold SS / hold FF (ps)
     - +2.3 / +12.6 / +3.1
     - +4.4 / +17.3 / +3.0
   * - hold buffers
     - 1,562
     - 1,770
   * - instances after repair
     - 80,512
     - 78,964

Both versions met hold at SS and FF in both clocks with a tenth of r10's hold
buffers. 09b0373 went on to routing.

After repair the 40 worst gpu_clk endpoints of 09b0373 are all ``s3_depth``
bits, at -68 to -79 ps: the S2 lane adder and clamp. Their paths run through
about 20 MAJ, AO and OA cells in a chain. Mapping ABC for a shorter period
(700 ps in place of 909) changed nothing, since the speed script that the flow
uses does not read the period: the netlist was the same cell for cell.

Not checked in this run: timing of the shift mode, and the routed figures,
which follow in r12.
