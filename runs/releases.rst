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
