r12: release 1.1, the 1066.7 MHz grade of both revisions
========================================================

The faster grade was built from an empty build folder at commit 1a7d6bf (its folders
``build/rat_1067``, ``build/eco_1067``, their checks and sign-off outputs removed first) with::

    make signoff GRADE=1067 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4

Revision B in that folder was built at commit b50b067 with ``make eco GRADE=1067``, after its
first record run had failed, and the release run then found its stages unchanged. The layout
scripts of b50b067 are those of the release. The run shared the machine with release 1.0's
repeat (r13) and the DRC draws below, each sign-off on four jobs. The run took 157 minutes and
ended with exit code 0. Revision A's rebuilt DEF, GDS and SPEF were byte-identical to those of the
record build below.

.. image:: r12_routed.png

.. image:: r12_revision_b.png

Records and the ECO's frozen check
----------------------------------

Sign-off compares the release bars with figures of its own record, which a release run may not
write. We therefore ran ``signoff run signoff/rat_1067.toml --record`` and the same for
``rat_1067_eco`` on a first build of the grade at commit 49d6a67, before the release. Revision A
passed (28 checks). Revision B failed one:

::

    FAIL  frozen       5 of 6 items passed, 471 s
            fail placement: 51 changes: _050096_ (was 134.082 43.2 R0, is 134.19 43.2 R0), ...

Probes after each step of ``flow/eco.tcl`` on the trial base of r11 put all 51 moves in the
second repair of the new gates, which legalized around them and shifted dont_touch base cells by
one to four sites. At the faster grade the ECO now locks the base cells while the new gates are
sized and gives them their status back before the threshold swaps (``ECO_LOCK_BASE``). A scratch
ECO on the same base then moved none, and the rebuilt revision B took the second record run::

    PASS  frozen       6 of 6 items passed, 564 s
    SIGNOFF PASS rat_1067_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's revision B moved no base cell, so it keeps its script. The same ECO with the lock
off gave a DEF byte-identical to release 1.0's (r13), and with the lock on it gave a different
one (48 threshold swaps where r10 had 59).

Report lines
------------

::

    SIGNOFF PASS rat_1067: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan shift PASS: 9 chains, 7614 flops, lengths [948, 948, 948, 949, 948, 948, 948, 949, 28], build/rat_1067/final.v (6 s)
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/rat_1067/final.v (4 s)
    vt share PASS: SLVT 7.6 % of 57615 cells, limit 32 % (build/rat_1067/final.def)
    clk  slow port registers 2242  worst -16.2 ps (u_output.queue_q[810]$_SDFF_PP0_)  window 46.9 ps
    clk  fast port registers 2242  worst +25.9 ps (u_output.g_stage[0].output_copy[154]$_SDFF_PP0_)  window 46.9 ps
    CLOCK WINDOW PASS
    LAYOUT CHECK PASS
    sized for 7.3 mW, 10.4 mA per SRAM over 72 vias a net, 0.145 mA per via
    SRAM FEED PASS
    SIGNOFF PASS rat_1067_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Verdict: EQUIVALENT (exit 0) ... (the ECO netlist against the patched RTL)
    SUPPLY WIRING PASS: 15,384 wires and shapes, 38,465 vias equal
    the supply wiring check failed on the missing strap and the missing via, as it must
    scan shift PASS: 9 chains, 7614 flops, lengths [948, 948, 948, 949, 948, 948, 948, 949, 28], build/eco_1067/final.v (2 s)
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/eco_1067/final.v (2 s)
    vt share PASS: SLVT 7.7 % of 57648 cells, limit 32 % (build/eco_1067/final.def)

Both release reports say ``"release": true``, ``signoff/pending`` was empty, and the record check
passed on both (18 of 18 and 19 of 19 items).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack at SS / hold slack at FF
     - +27.2 / +9.0 ps
     - +36.6 / +9.0 ps
   * - shift-mode setup slack at SS
     - +494 ps
     - +494 ps
   * - synthesized cells (bar 72,000), placed cells
     - 47,773, 57,615
     - 48,310, 57,648
   * - die area (goal at most 22,200 um2), utilization of the core
     - 22,198 um2, 55.6%
     - 22,198 um2, 55.6%
   * - frozen check against revision A
     -
     - 0 changes; 33 cells added, 64 resized (97 of at most 1,152)
   * - clock latency, skew, port-register skew (SS)
     - 372 ps, 42 ps, 29 ps
     - 372 ps, 42 ps, 29 ps
   * - power on the workload, IR drop (estimates)
     - 140.9 mW, 0.57% (4.0 mV)
     - 140.9 mW, 0.57%
   * - DRC markers in rules that stock blocks break too (not judged)
     - 20,273
     - 20,276

Revision B's setup slack is above revision A's because its threshold swaps also took base cells
on revision A's worst paths (the output queue), which its repair aims 40 ps past.

Loop paths at sign-off's extraction
-----------------------------------

``make loop-paths GRADE=1067 LOOP_SPEF=build/signoff/NAME/parasitics/SS.spef`` on both routed
databases:

.. list-table::
   :header-rows: 1

   * - group
     - revision A
     - revision B
   * - search loop
     - +55.5 ps: 16 stages, 737 ps in cells, 26 ps in wires
     - +55.5 ps, the same path
   * - allocation term
     - +41.2 ps: 21 stages from ``rcv_epoch_q`` to the free-list count
     - +36.5 ps: 19 stages from ``core_chicken[1]`` through the new cone to ``dirty_q``
   * - SRAM reads
     - +97.7 ps: 9 stages, 665 ps in cells
     - +97.8 ps

The launch register of each loop path is clocked 52 ps (search), 32 ps (allocation) and 33 ps
(revision B's allocation) after its capture register, net of reconvergence pessimism. At 1.0 the
search loop kept +63.8 ps with 877 ps in cells (r09), so the repair has taken 140 ps out of its cells.

DRC coverage
------------

The release run's draw and ``signoff run signoff/NAME.toml --only drc --seed 2`` and ``--seed 3``
on both revisions all passed. ``scripts/drc_windows.py --grid 33 7`` counts the distinct
windows:

::

    build/signoff/rat_1067/drc: 47 windows: 3,0 4,1 4,2 4,6 5,1 5,5 6,0 6,3 6,4 7,0 7,1 ...
    build/signoff/rat_1067_drc2/drc: 47 windows: 3,6 4,6 5,1 5,6 6,1 6,6 7,5 8,0 9,0 ...
    build/signoff/rat_1067_drc3/drc: 47 windows: 2,1 3,1 3,5 4,0 7,6 8,1 8,6 9,0 9,1 ...
    distinct windows: 103 of 231 (33 x 7)

Revision B's three draws took the same windows, also 103 of 231 (45%). Seeds 2 and 3 draw the
windows that they drew at 937.5 MHz, and the default draw of this level differs from release
1.0's. The draws found 20,273 to 21,823 markers in the rules that stock blocks break too, which
sign-off does not judge. The other 128 windows have not been judged on this layout.

Views
-----

``make views GRADE=1067`` and ``make eco-views GRADE=1067`` wrote both revisions' views, and
each ended with the comparison of its timing views with flat timing:

::

    VIEW TIMING PASS: build/rat_1067/views slow: 854 ports, worst difference 1.09 ps at dsp_op[204]
    VIEW TIMING PASS: build/rat_1067/views fast: 854 ports, worst difference 0.80 ps at dsp_valid[1]
    VIEW TIMING PASS: build/eco_1067/views slow: 854 ports, worst difference 1.09 ps at dsp_op[204]
    VIEW TIMING PASS: build/eco_1067/views fast: 854 ports, worst difference 0.80 ps at dsp_valid[1]
    VIEW SDC PASS rat_func.sdc: worst setup slack 25.9 ps
    VIEW SDC PASS rat_shift.sdc: worst setup slack 498.0 ps
    VIEW SDC PASS rat_func.sdc: worst setup slack 28.9 ps    (revision B)
    VIEW SDC PASS rat_shift.sdc: worst setup slack 498.0 ps   (revision B)
    views-sdc-check: 4 passed, 0 failed

The views' SDC names no speed grade: it carries the grade's period and budgets as numbers, and
the second session that reads it back and the two view checks run without ``RAT_GRADE``. The
first views of this grade, before that change, carried the grade table and stopped the view
timing check on its lines.

Not checked
-----------

- The DRC windows that none of the three draws took.
- Revision B's release run was not from a layout that the release command built itself: its
  stages had been built at b50b067 in the emptied folder, and the release run kept them.
- Flat timing of the block inside the core.
