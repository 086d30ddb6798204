r16: the mutant survivors after the replay gearbox change
=========================================================

``signoff run signoff/otley_vsr.toml --only mutants -j 4`` on the RTL of 8c58210 caught
29 of 30 mutants overall and 16 of 20 in control logic. Five survived::

    survivor 30 (all): rtl/vsr_record.sv:316: bit 6 of 'newest_tag[l] = ({12{s3_source[l][FROM_S4]}} & s4_tag[l])' stuck at 0
    survivor 90 (control): rtl/vsr_id_store.sv:64: '~row_full' stuck at 1, in the logic of u_id_store.partial
    survivor 96 (control): rtl/vsr_record.sv:418: 'op_valid || s1_valid || s2_valid || s3_valid' stuck at 0, in the logic of u_record.busy
    survivor 100 (control): rtl/vsr_axi_manager.sv:337: u_axi_manager.manager_busy stuck at 1
    survivor 105 (control): rtl/vsr_id_store.sv:66: bit 0 of a constant inverted in 'partial <= 1'b0;'

None of them changes a port. Survivors 96 and 100 change only when a root gate opens,
which the ports do not show (specification, Root clock gates). Sign-off's bench may not
look inside the design, so the root-gate bench (``tests/test_root_gates.py``, in
``make check-cases``) now checks in every cycle that ``u_record.busy``,
``u_id_store.busy``, ``u_bitmap.busy`` and ``u_axi_manager.manager_busy`` hold the
signals that the specification gives for them. Patched into a copy of the RTL,
survivor 96 fails 10 of the 12 runs and survivor 100 all 12::

    BENCH FAIL gates: u_record.busy is 0 with record_idle at 0 at 67000
    BENCH FAIL gates: u_axi_manager.manager_busy is 1 while its registers give 0 at 56000

Survivor 30 changes the tag only in lanes that the tag macros do not write. A miter of
``vsr_record`` with free inputs, with the tag write compared where the lane's mask bit
is set, is proved. Survivors 90 and 105 add a row write after a tile's end, which
rewrites a row with the IDs it already holds or writes into a tile that has no headers.
They are proved at the ID store's ports under the rules of ingress and resolve:
sequence numbers count up from 0, a tile's headers and its end go to one slot, and a
slot is read only after its tile has ended and only in rows that its headers reached.
``busy`` may differ only in the cycle after the end, when the record term is 1. Each
proof turns the clock gates into register enables, merges equal registers by signal
correspondence and finishes with ``pdr``. The two runs in ``formal/mutants/visible``
break a property on purpose and fail in 1 and 7 s, as they must.

``python3 formal/mutants/run.py`` on these five scripts::

    m030_s4_tag_bit6             PASS            9 s
    m090_partial_row_full        PASS           39 s
    m102_partial_flush           PASS            7 s
    m030_written_seq_bit6        FAIL            7 s
    m090_no_flush_write          FAIL            1 s

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
     - Result
   * - 30
     - ``m030_s4_tag_bit6.sby``, ``vsr_record`` ports
     - proved in 9 s
   * - 90
     - ``m090_partial_row_full.sby``, ID store ports
     - proved in 39 s, under the stated rules
   * - 96
     - root-gate bench, busy terms
     - caught, 10 of 12 runs
   * - 100
     - root-gate bench, busy terms
     - caught, 12 of 12 runs
   * - 105
     - ``m102_partial_flush.sby``, ID store ports
     - proved in 7 s, under the stated rules

Sign-off's figures do not move (29 of 30 and 16 of 20), since its bench cannot see the
root-gate terms and its check still lists the five as survivors.

Not settled: the input rules of the ID store proofs come from the specification and are
not proved against ingress and resolve. The one-row macro model and the one-bit ID rest
on an argument of symmetry written in the miter's comments, not on a proof. No proof
shows that the root gates leave every port unchanged; the root-gate bench checks it in
simulation. ``m001_resolve_busy.sby`` (a survivor of an earlier drawing) is still a
miter of the whole block and was not run.
