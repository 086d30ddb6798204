Releases
========

A release is named by its commit. The layout commit is the commit whose flow
inputs built the routed database; later commits of a release change views,
scripts or documents only, and ``make`` rebuilds the same database from the
release commit.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layout commit
     - sign-off run
     - verdict
     - what changed
   * - 1.0
     - f9976f3
     - 5459db6
     - :doc:`r14-closure-pass`
     - SIGNOFF FAIL (slack, clocks, ir, electrical)
     - first routed release: root clock gates, kept register names, frozen outline
   * - 1.1
     - ef9ea33
     - ac304d1
     - :doc:`r17-signed-off`
     - SIGNOFF PASS, 28 passed with ``--release``
     - gear-select register copies, clock-pin slew buffers, port-register trim, input
       hold margin, SRAM views without power groups in sign-off
   * - 1.2
     - 0bdf601
     - ac304d1
     - :doc:`r19-release-1.2`
     - SIGNOFF PASS, 29 passed
     - hand-off models and constraints within 0.1 ps of the netlist and of the committed
       constraints, judged IR and skew scripts, review row G5 proved; same layout as 1.1
   * - 1.3
     - bb16975
     - bb16975 (ECO on the database of ac304d1)
     - :doc:`r20-sram-margin-eco`
     - SIGNOFF PASS for both configurations, 29 passed each
     - a margin of 10% on every SRAM input check, made as an ECO: 8 threshold swaps and 3
       buffers, 6 nets routed again
   * - 1.4
     - 0df99e1
     - 0df99e1 (flow of 83c7137 with the pending list emptied)
     - :doc:`r27-release-1.4`
     - SIGNOFF PASS, 29 passed with ``--record`` and 30 passed with ``--release`` (clean checkout); run r26 on the working build read the same
     - a new layout of the same RTL in release 1.3's floorplan: the SRAM margin in the
       constraints, the constraints read after the parasitics, a smaller clock tree,
       ``HB4xp67`` hold cells and RVT flops, threshold recovery and a hold ECO stage on
       the routed database; standard-cell power 25.14 mW (27.73), 1,339 hold buffers
       (4,689), area 11,775.3 um² (11,983.6)

Release 1.4 is the first release whose sign-off run started from a clean checkout
(``make signoff`` in a fresh clone of its commit, with ``build/`` empty), followed by a
``--release`` run with an empty pending list.
