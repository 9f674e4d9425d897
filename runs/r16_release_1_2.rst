r16: release 1.2, both grades, from empty build folders at commit 4d1405b
=========================================================================

Each grade was built and signed off by one command in a fresh clone of commit 4d1405b whose
``build`` folder was empty::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4
    make signoff GRADE=1067 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4

Each command built revision A, then revision B on A's routed database, then revision C in metal
on B's, and signed off each with the project's checks and the hand-off views (``make signoff``
in the README). The two ran side by side with the DRC draws below, and took 130 minutes
(937.5 MHz) and 139 minutes (1066.7 MHz). Both ended with exit code 0. ``signoff/pending`` is
empty. No stage came from an earlier build: this machine held no build folder when they
started.

.. image:: r16_revision_c.png

.. image:: r16_revision_c_1067.png

.. image:: r16_spares.png

The first two pictures are revision C's routed layouts at 937.5 MHz and 1066.7 MHz
(``scripts/picture.tcl`` on ``build/revc/final.def`` and ``build/revc_1067/final.def``, which are
byte-identical to the release runs'). The third is the spare map of the 937.5 MHz release layout
(``scripts/spare_picture.py`` on the release run's ``build/revc/final.def`` with ``--taken
build/revc/patch.txt``): SRAMs grey, cells light grey, 574 unused spares blue, the 17 that
revision C takes red. The same script on the 1066.7 MHz release layout wrote a file
byte-identical to r15's ``r15_spares_1067.png`` (572 unused, 19 taken), which is not repeated.

Verdicts
--------

::

    SIGNOFF PASS rat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_1067: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_1067_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_1067_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every report says ``release`` true and lists no check that did not run. The record check passed
on all six (18 or 19 items), and every figure in ``runs/signoff.csv`` equals the release run's to
its last recorded digit, so the file did not move. ``frozen`` held 6 items on each revision B
(base against revision A) and 12 on each revision C (base and held metal against revision B).

Figures
-------

From the release runs' ``report.json``; they equal the record runs of r15 (and, for
``rat_1067_eco``, the record of commit cb523fc).

.. list-table::
   :header-rows: 1

   * - figure
     - rat
     - rat_eco
     - rat_c
     - rat_1067
     - rat_1067_eco
     - rat_1067_c
   * - setup slack at SS
     - +38.3 ps
     - +38.3 ps
     - +38.1 ps
     - +18.5 ps
     - +26.5 ps
     - +25.6 ps
   * - hold slack at FF
     - +8.6 ps
     - +8.6 ps
     - +8.6 ps
     - +8.1 ps
     - +8.1 ps
     - +8.2 ps
   * - shift mode setup at SS
     - +631.9 ps
     - +631.9 ps
     - +631.7 ps
     - +483.0 ps
     - +483.2 ps
     - +482.7 ps
   * - port skew / clock skew
     - 22.7 / 36.5 ps
     - 22.6 / 36.4 ps
     - 22.5 / 36.4 ps
     - 32.3 / 42.0 ps
     - 32.3 / 42.0 ps
     - 32.3 / 42.0 ps
   * - IR drop, worst rail
     - 0.74%
     - 0.74%
     - 0.74%
     - 0.57%
     - 0.57%
     - 0.57%
   * - power
     - 124.15 mW
     - 124.15 mW
     - 124.15 mW
     - 140.77 mW
     - 140.78 mW
     - 140.78 mW
   * - cells after synthesis / placed
     - 47,603 / 57,438
     - 48,628 / 57,477
     - 47,658 / 57,477
     - 47,773 / 58,134
     - 48,310 / 58,165
     - 48,002 / 58,165
   * - cell area
     - 7,980.8 um2
     - 7,984.6 um2
     - 7,984.6 um2
     - 8,041.9 um2
     - 8,045.0 um2
     - 8,045.0 um2
   * - cells changed by the ECO (sign-off's count)
     - 
     - 79
     - none added, removed, moved or resized
     - 
     - 180
     - none added, removed, moved or resized
   * - SLVT share (``make vt-share``)
     - 4.8%
     - 4.9%
     - 4.9%
     - 7.8%
     - 8.0%
     - 8.0%

Revision C's synthesized cell count is that of its own netlist (the patched RTL synthesized for
the proof); its layout holds revision B's cells, with 17 (937.5 MHz) and 19 (1066.7 MHz) spares
rewired.

Rebuilt layouts
---------------

The routed DEF, GDS and synthesized netlist of each of the six levels from the release runs are
byte-identical to those that the committed scripts built stage by stage in the working folder at
the same commit (SHA-256 of ``final.def``: rat 8bae7159..., eco 99fd4a91..., revc bf7b58f3...,
rat_1067 4f5ccae5..., eco_1067 746df307..., revc_1067 49753583...). The DRC draws below ran on
copies of the release runs' own files.

Report lines
------------

937.5 MHz (the 1066.7 MHz run printed the same lines with its own figures)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan shift PASS: 9 chains, 7670 flops, lengths [954, 955, 954, 955, 954, 955, 954, 955, 34], build/rat/final.v (2 s)
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/rat/final.v (3 s)
    vt share PASS: SLVT 4.8 % of 57438 cells, limit 32 % (build/rat/final.def)
    CLOCK WINDOW PASS
    LAYOUT CHECK PASS
    SRAM FEED PASS
    VIEW LIFT: 4 check tables to lift, 3 inputs and 0 outputs reached by 60 output-to-output arcs
    VIEW TIMING PASS: build/rat/views slow: 854 ports, worst difference 1.28 ps at apb_prdata[0]
    VIEW TIMING PASS: build/rat/views fast: 854 ports, worst difference 0.70 ps at dsp_op[248]
    PASS  frozen       6 of 6 items passed, 297 s
    SIGNOFF PASS rat_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Verdict: EQUIVALENT (exit 0) ... (revision B's routed netlist against its patched RTL)
    SUPPLY WIRING PASS: 15,384 wires and shapes, 38,465 vias equal
    the supply wiring check failed on the missing strap and the missing via, as it must
    VIEW TIMING PASS: build/eco/views slow: 854 ports, worst difference 1.28 ps at apb_prdata[0]
    PASS  frozen       12 of 12 items passed, 244 s
    SIGNOFF PASS rat_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Verdict: EQUIVALENT (exit 0) ... (revision C's routed netlist against its patched RTL)
    SUPPLY WIRING PASS: 15,384 wires and shapes, 38,465 vias equal
    VIEW TIMING PASS: build/revc/views slow: 854 ports, worst difference 1.16 ps at dsp_op[43]
    VIEW TIMING PASS: build/revc/views fast: 854 ports, worst difference 0.70 ps at dsp_op[248]
    VIEW SDC PASS rat_func.sdc: worst setup slack 34.2 ps     (revision A; B 32.0, C 33.0)
    views-sdc-check: 6 passed, 0 failed
    the view SDC check failed on the renamed port and on the source line, as it must
    the view timing check failed on the shifted setup table of rcv_valid, as it must
    the view lift stopped on each bad list, as it must
    GDS TIMES PASS: 277 records of build/revc/final.gds at the fixed time
    the GDS time check failed on the clock's time and on the truncated stream, as it must
    GDS REPEAT PASS: two merges of build/rat/final.def are equal, 108601570 bytes

1066.7 MHz, the lines that differ in kind::

    VIEW LIFT: 0 check tables to lift, 1 inputs and 0 outputs reached by 55 output-to-output arcs
    VIEW TIMING PASS: build/rat_1067/views slow: 854 ports, worst difference 1.22 ps at apb_pslverr
    VIEW TIMING PASS: build/revc_1067/views slow: 854 ports, worst difference 1.20 ps at apb_pslverr
    VIEW SDC PASS rat_func.sdc: worst setup slack 17.8 ps     (revision A; B 24.9, C 18.7)

Views
-----

Both runs wrote the views of all six layouts, each corner's Liberty in a session of its own, and
every view met flat timing within 1.28 ps (SS) and 0.70 ps (FF), against the 3 ps tolerance
(``doc/integration.rst``, Timing views against flat timing). At 937.5 MHz the lift raised four
setup tables of ``rcv_epoch[0]`` and ``rcv_epoch[1]`` on each revision, by 3.9 to 7.9 ps at SS
and 0.8 to 4.0 ps at FF; at 1066.7 MHz it raised none. This closes the views' failure that r15
left open.

Loop paths
----------

``make loop-paths`` on each release layout (byte-identical copies in the working folder), with
the release run's own slow-corner extraction (``LOOP_SPEF=.../parasitics/SS.spef``) and with
the flow's. Worst slack of each group, search loop / allocation term / SRAM reads; the
allocation group of revision C holds the new bit's path into the jump term.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off's extraction
     - flow's extraction
   * - rat
     - +74.9 / +75.2 / +107.5 ps
     - +65.9 / +70.0 / +106.5 ps
   * - rat_eco
     - +74.8 / +40.0 / +107.5 ps
     - +65.9 / +32.0 / +106.5 ps
   * - rat_c
     - +74.8 / +40.1 / +107.5 ps
     - +65.9 / +33.0 / +106.5 ps
   * - rat_1067
     - +64.2 / +34.1 / +87.7 ps
     - +56.9 / +25.5 / +82.3 ps
   * - rat_1067_eco
     - +64.1 / +44.6 / +87.8 ps
     - +56.8 / +36.2 / +82.4 ps
   * - rat_1067_c
     - +64.1 / +19.2 / +87.8 ps
     - +56.8 / +11.9 / +82.4 ps

DRC draws
---------

The plan's further draws (``doc/plan.rst``, DRC coverage) ran with ``make drc-draws
DRC_LEVEL=NAME DRC_SEEDS=N DRC_JOBS=2``, seven at a time, in a second checkout of commit 4d1405b, on
copies of the release runs' ``design.json``, ``synth.v``, ``final.def`` and ``final.gds``
(byte-identical, checked by SHA-256 before and by each draw's report after). Each draw is a
``signoff run --only drc --seed N`` of its own and judged 47 windows. The release runs' own draws
count as the first draw of each level. Draws of an earlier machine were lost with it and are not
counted. Every draw passed; ``make drc-coverage DRC_LEVEL=NAME`` counted the windows with the
window placer of commit 02d988d.

.. list-table::
   :header-rows: 1

   * - level
     - draws (seed: DRC seconds), all PASS
     - windows judged
     - not judged
   * - ``rat`` (revision A, 937.5 MHz)
     - release: 1710, 2: 1246, 3: 1227, 4: 1179, 5: 1345, 6: 1136, 7: 1059, 8: 1018, 9: 1012, 10: 1062, 11: 1291, 12: 1315, 13: 1141
     - 185 of 231
     - 46
   * - ``rat_c`` (revision C, 937.5 MHz)
     - release: 1702, 2: 1131, 3: 1115, 4: 1046, 5: 1083, 6: 1110, 7: 1059, 8: 956, 9: 1010, 10: 1251, 11: 1288, 12: 1138, 13: 1027
     - 185 of 231
     - 46
   * - ``rat_1067`` (revision A, 1066.7 MHz)
     - release: 1819, 2: 1250, 3: 1196, 4: 1186, 5: 1120, 6: 1121, 7: 1056, 8: 966, 9: 1035, 10: 1043, 11: 1257, 12: 1151, 13: 1133
     - 186 of 231
     - 45
   * - ``rat_1067_c`` (revision C, 1066.7 MHz)
     - release: 1656, 2: 1082, 3: 1091, 4: 1045, 5: 1100, 6: 1098, 7: 1061, 8: 989, 9: 1039, 10: 1238, 11: 1281, 12: 1179, 13: 1002
     - 186 of 231
     - 45
   * - ``rat_eco`` (revision B, 937.5 MHz)
     - release: 1928, 2: 1455, 3: 1457
     - 106 of 231
     - 125
   * - ``rat_1067_eco`` (revision B, 1066.7 MHz)
     - release: 2056, 2: 1182, 3: 1160
     - 104 of 231
     - 127

The windows are cells of a 33 by 7 grid over the die (9.97 by 9.64 um each), column from the
left, row from the bottom. Revisions A and C of a grade drew the same windows seed by seed, so
they leave the same windows unjudged. With the plan's twelve further seeds run, its draws stop;
these windows have not been judged by any draw:

- 937.5 MHz, revisions A and C (46): 10,0 0,1 9,1 12,1 13,1 24,1 32,1 10,2 11,2 13,2 22,2 24,2 29,2 31,2 32,2 0,3 1,3 3,3 4,3 7,3 8,3 13,3 14,3 22,3 26,3 31,3 32,3 0,4 3,4 4,4 7,4 8,4 10,4 11,4 14,4 22,4 24,4 32,4 0,5 13,5 25,5 32,5 0,6 14,6 25,6 32,6
- 1066.7 MHz, revisions A and C (45): 11,0 25,0 0,1 11,1 24,1 32,1 1,2 8,2 10,2 11,2 21,2 22,2 24,2 25,2 29,2 31,2 0,3 1,3 3,3 4,3 7,3 8,3 14,3 22,3 26,3 31,3 32,3 0,4 3,4 4,4 8,4 10,4 11,4 14,4 22,4 24,4 32,4 13,5 25,5 32,5 0,6 13,6 14,6 25,6 32,6
- 937.5 MHz, revision B (125): 0,0 2,0 5,0 10,0 11,0 12,0 24,0 26,0 29,0 30,0 0,1 1,1 9,1 10,1 11,1 12,1 13,1 16,1 21,1 22,1 24,1 25,1 28,1 29,1 31,1 32,1 0,2 2,2 3,2 5,2 7,2 8,2 10,2 11,2 12,2 13,2 14,2 16,2 18,2 20,2 22,2 24,2 25,2 26,2 27,2 28,2 29,2 30,2 31,2 32,2 0,3 1,3 2,3 3,3 4,3 5,3 7,3 8,3 9,3 10,3 12,3 13,3 14,3 15,3 18,3 20,3 22,3 25,3 26,3 27,3 28,3 31,3 32,3 0,4 1,4 2,4 3,4 4,4 5,4 6,4 7,4 8,4 10,4 11,4 12,4 14,4 16,4 17,4 18,4 20,4 21,4 22,4 24,4 25,4 28,4 29,4 31,4 32,4 0,5 1,5 2,5 4,5 6,5 8,5 11,5 13,5 20,5 24,5 25,5 32,5 0,6 1,6 2,6 9,6 13,6 14,6 15,6 23,6 24,6 25,6 27,6 29,6 30,6 31,6 32,6
- 1066.7 MHz, revision B (127): 0,0 1,0 2,0 5,0 11,0 12,0 24,0 25,0 26,0 29,0 30,0 0,1 1,1 11,1 12,1 13,1 15,1 16,1 19,1 21,1 22,1 24,1 25,1 26,1 29,1 31,1 32,1 0,2 1,2 2,2 3,2 5,2 6,2 7,2 8,2 9,2 10,2 11,2 12,2 13,2 14,2 16,2 18,2 20,2 21,2 22,2 24,2 25,2 26,2 27,2 28,2 29,2 30,2 31,2 0,3 1,3 2,3 3,3 4,3 5,3 7,3 8,3 9,3 10,3 12,3 13,3 14,3 15,3 18,3 20,3 21,3 22,3 25,3 26,3 27,3 28,3 31,3 32,3 0,4 1,4 2,4 3,4 4,4 5,4 7,4 8,4 10,4 11,4 12,4 14,4 16,4 18,4 20,4 21,4 22,4 24,4 25,4 28,4 29,4 31,4 32,4 0,5 1,5 2,5 4,5 6,5 8,5 11,5 13,5 20,5 24,5 25,5 32,5 0,6 1,6 2,6 9,6 13,6 14,6 23,6 24,6 25,6 27,6 29,6 30,6 31,6 32,6

The plan expected about a twentieth of the windows left if the draws were uniform; a fifth is
left. At 937.5 MHz, 11 of the 46 lie in columns 0 and 32 at the die's ends and 26 more in rows 2
to 4, the rows of the SRAM strip, so the draw seems to reach those less often; how sign-off
weighs its draw was not read.

The window placer was changed before these counts (commit 02d988d). It had placed each window by
the centre of its device shapes; beside an SRAM, where few cells stand, those shapes lay in the
next cell, which put one window of seed 2 (cell 24,3 counted as 25,3) and one of seed 3 (29,3
counted as 28,3) one cell off and stopped the count of seed 5 (two windows on one cell). It now
takes each window's box from its routing, which sign-off clips at the window's edges, and
``make drc-windows-check`` tests it on written windows. The window counts of r09, r12 and r15
were made with the old placer and may hold such misplacements.

Not run or not checked
----------------------

- Sign-off's antenna check is not applicable to these levels, as in every earlier record.
- The views were not read into a core-level design; ``doc/integration.rst`` says what rests on
  the integrator.
- The release runs' figures were compared with ``runs/signoff.csv`` by sign-off's record check
  and by a comparison of every recorded figure; the rest of the reports was read only where this
  record quotes it.
