r31: the base's netlist after the derivative's RTL changes, against release 1.4
================================================================================

The derivative's RTL changes share ``rtl/`` with the base: records 8 KB apart at every
``PRIMS`` (ingress, resolve and replay), replay's check of the visible count against
min(``PRIMS``, 1,024), and at 2,048 a registered word select in the rank lookups with a
fifth skid FIFO entry. Each is written under a generate on ``PRIMS`` or leaves the
base's parameters as they were, so the base's synthesized netlist must equal release
1.4's. ``scripts/base_equivalence.sh`` compares the two. It first compares the netlists'
text without attributes, which carry only source paths and line numbers. Where the text
differs it cuts every flop, clock gate and macro out of both netlists (their pins become
ports named after the instance), builds a miter with yosys from the kit's Liberty
functions and proves it with ``iprove`` in yosys-abc. Instances that differ by name make
the miter fail, and an undecided or timed-out proof fails too.

The base was synthesized from commit 13420fd with the four changed RTL files, in a
separate clone and build folder, at 4 threads (1 min 41 s). The release's netlist is
that of a clean checkout of 0df99e1. Run again without it, the script cloned the
repository, checked out 0df99e1, synthesized it (93 s in all) and gave the same result.

::

    make synth FLOW_BUILD=build/flow NUM_CORES=4
    scripts/base_equivalence.sh build/flow/synth.v RELEASE/build/flow/synth.v
    base_equivalence: PASS, the netlists are equal in text (72695 instances)

The first form of the select stage routed the 512 case through new intermediate wires
and an added rank port. Its base netlist kept all 15,807 flops and 122 clock gates
under their names, but synthesis mapped the logic differently (72,403 instances), and
a second form with one named enable wire gave 72,174. Both were proved equivalent (the
second by the script, 7.6 s of proof), but either would have meant laying out and
signing off the base again. The elaborated designs differed from the release's only in
wire names and in the order in which the frontend created them, and that order was
enough to move the mapping. The branches at 512 now keep the release's statements
unchanged, and the elaborated design before synthesis is equal to the release's line for
line, source attributes aside.

.. list-table::
   :header-rows: 1

   * - base netlist
     - instances
     - flops, clock gates
     - synthesis area
     - result
   * - release 1.4 (0df99e1)
     - 72,695
     - 15,807, 122
     - 14,277.6 um²
     - reference
   * - first form of the select stage
     - 72,403
     - 15,807, 122
     - not read
     - proved equivalent
   * - second form (one named enable wire)
     - 72,174
     - 15,807, 122
     - 14,221.8 um²
     - proved equivalent
   * - changes as landed
     - 72,695
     - 15,807, 122
     - 14,277.6 um²
     - equal in text

Bad input. A copy of the landed netlist with one ``INVx1_ASAP7_75t_R`` (driving
``axi_arlen[1]``) replaced by ``BUFx2_ASAP7_75t_R``, kept outside the repository, made the
script fail with exit code 1::

    base_equivalence: the text differs; cells 72681 against 72681
    base_equivalence: FAIL the netlists are not equivalent, see .../proof.log
    SATISFIABLE (output = 0) Time =     0.00 sec

The same inverter drawn as ``INVx2_ASAP7_75t_R`` was proved equivalent, so the formal
path is not a text compare. The script also fails when a tool, the kit's Liberty files
or the netlist is missing, or when the release cannot be rebuilt.

Not covered. The proof needs both netlists to hold the same state elements under the
same instance names, so a renamed or retimed flop fails it even where the behaviour is
equal. A sequential proof from reset (``dsec`` on both netlists with every clock
modelled) ran for 20 minutes without a result and is not used. The run covers the base
only. The derivative's elaboration is checked by lint and by its bench.
