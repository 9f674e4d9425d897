r10: release 1.0 of both revisions
==================================

Release 1.0 is the release commit d181f85, built from an empty build folder with::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt revision A from the RTL to GDS, ran sign-off with the release bars and the project's
checks, wrote the hand-off views, then built revision B on the routed revision A and did the same
for it, and read both revisions' views back. The whole run took 89 minutes on 8 threads (8
sign-off jobs) and ended with exit code 0. Revision A's layout took 3.3 minutes of that (synthesis
21 s, placement 17 s, clock tree 45 s, routing 59 s), and each sign-off run about half an hour.

Report lines
------------

::

    SIGNOFF PASS rat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan shift PASS: 9 chains, 7614 flops, lengths [948, 948, 948, 949, 948, 948, 948, 949, 28], build/rat/final.v (3 s)
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/rat/final.v (3 s)
    vt share PASS: SLVT 3.0 % of 56945 cells, limit 32 % (build/rat/final.def)
    CLOCK WINDOW PASS
    LAYOUT CHECK PASS
    SRAM FEED PASS
    SIGNOFF PASS rat_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Verdict: EQUIVALENT (exit 0) ... (the ECO netlist against the patched RTL)
    SUPPLY WIRING PASS: 15,384 wires and shapes, 38,465 vias equal
    the supply wiring check failed on the missing strap and the missing via, as it must
    scan shift PASS: 9 chains, 7614 flops, lengths [948, 948, 948, 949, 948, 948, 948, 949, 28], build/eco/final.v (3 s)
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/eco/final.v (2 s)
    vt share PASS: SLVT 3.1 % of 56986 cells, limit 32 % (build/eco/final.def)
    views-sdc-check: 4 passed, 0 failed
    the view SDC check failed on the renamed port and on the source line, as it must

Both report files say ``"release": true`` with nothing left out, and ``signoff/pending`` was
empty. The figures equal those of r09 and of ``runs/signoff.csv``, so the record check passed
on both and nothing was recorded again.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack at SS / hold slack at FF
     - +42.9 / +9.2 ps
     - +29.5 / +9.1 ps
   * - synthesized cells (bar 72,000), placed cells
     - 47,603, 56,945
     - 48,628, 56,986
   * - die area (goal at most 22,200 um2)
     - 22,198 um2
     - 22,198 um2
   * - frozen check against revision A
     -
     - 0 changes; 41 cells added, 59 resized, 134 nets routed again
   * - power on the workload, IR drop (estimates)
     - 124.1 mW, 0.50%
     - 124.1 mW, 0.50%
   * - DRC, default draw of 47 windows
     - pass, 22,500 markers in 12 stock rules
     - pass, 22,514 markers in 12 stock rules

Hand-off views
--------------

Each views folder holds ``final.odb``, ``final.gds``, ``final.spef``, ``rat.lef``, ``rat.v``,
``rat_slow.lib``, ``rat_fast.lib``, ``rat_func.sdc``, ``rat_shift.sdc``, ``timing_model.sdc``,
the logs of the sessions that wrote them, and ``SHA256SUMS``. The first 16 hex digits of some of
the checksums:

.. list-table::
   :header-rows: 1

   * - file
     - revision A
     - revision B
   * - ``final.gds``
     - f82c376383f9b148
     - ed1d6cb3b9a8dc47
   * - ``rat.lef``
     - 6ed981b224cee632
     - 741c05e23c8ee481
   * - ``rat_slow.lib``
     - 906f9e0f3748f153
     - 3679f967a934c082
   * - ``rat_fast.lib``
     - 4b5afacaffcdf22a
     - df5464facf50f79d
   * - ``rat_func.sdc``
     - d20a7c0759089e30
     - f463246442d5eb34

Read back in a fresh session with the netlist, SPEF and Liberty alone, the functional SDC gives
+42.3 ps for revision A and +21.9 ps for revision B, and the shift SDC +622.9 and +622.7 ps.
The views use the flow's extraction, which reads revision B's allocation paths 7.6 ps worse than
sign-off's own.

.. image:: r10_revision_b.png

The picture above is revision B. The README shows revision A (``r10_routed.png``). The two differ
only in the ECO's 41 added cells, 59 threshold swaps and 134 nets routed again.

Not checked
-----------

- The other 184 DRC windows of this draw. The three draws of r09 covered 105 of 231.
- IR drop is fed at the block's M6 pins as ideal sources, and the SRAM figures rest on a
  typical-only view and are estimates.
- The timing models were not compared with flat timing of the block.
