r09: both revisions under the release bars, on the frozen outline
==================================================================

The locked limits changed at RTL freeze. The planned size is now the specification's 48,000
cells, so the size bar on the synthesized netlist is the default 1.5 times that (72,000), which
the configurations had reached before by tightening ``size_ratio`` to 0.75. That setting and its
pending row are gone, and ``signoff/pending`` is empty. A new goal holds the outline:
``die_area_um2`` at most 22,200 um2.

We emptied the build folder, built both revisions again with ``make gds`` and ``make eco``
(3.4 and 2.0 minutes on 8 and 6 threads), and ran the release bars on each, one after the other:
``signoff run signoff/rat.toml --release`` at commit 134c498 and ``signoff run
signoff/rat_eco.toml --release`` at commit 02ae21e, whose sign-off inputs are the same. The layout
scripts and the RTL did not change, and every stage gave the figures of r06 and r07 again.

Report lines
------------

Before (r08, commit 0894067, without ``--release``, ``size_ratio`` = 0.75, pending
``locked_cells``)::

    SIGNOFF PASS rat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rat_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

After (r09, ``--release``, 35.7 and 26.9 minutes on 8 jobs)::

    PASS  size         2 of 2 items passed, 97 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1502 s
        note: the deck ran on 47 of the die's 231 windows; --seed draws others
        note: 22500 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The items behind the new bars read ``47537 cells (at most 72000), buffers and ties aside; 48000
planned`` and ``22198 (at most 22200)`` for revision A, and ``48548 cells (at most 72000)``,
``22198 (at most 22200)`` and ``eco_changed_cells 100 (at most 1139)`` for revision B. Its frozen
check found 0 changes in ports, pins, pin order, outline, clock tree and placement, with 41 cells
added, 59 resized and 134 nets routed again. No tool reached its time-out, so ``patience`` stays
at 3. The record check passed on both, so the figures in ``runs/signoff.csv`` did not move and
were not recorded again.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (rat / rat_eco)
     - r09 (rat / rat_eco)
   * - size bar, synthesized cells
     - 72,000 by ``size_ratio`` 0.75 / 47,603 and 48,628
     - 72,000 by default / 47,603 and 48,628
   * - die area, goal at most 22,200 um2
     - 22,198 um2, no goal
     - 22,198 um2
   * - setup / hold (ps)
     - +42.9 / +9.2, +29.5 / +9.1
     - +42.9 / +9.2, +29.5 / +9.1
   * - pending rows
     - 1 (``locked_cells``)
     - 0

DRC coverage
------------

Sign-off's DRC judges 47 of the die's 231 windows (33 by 7) in each run, drawn by its seed.
Beside the release runs (the default draw) we ran ``signoff run signoff/NAME.toml --only drc
--seed 2`` and ``--seed 3`` on both revisions, the draws that r08 recorded on the earlier build.
All six passed with the marker counts of r08 (23,859 and 23,583 on revision A, 23,866 and 23,600
on revision B, in rules that stock blocks break too)::

    PASS  drc          3 of 3 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1078 s

``scripts/drc_windows.py`` places each window's GDS on the grid from the centre of its device
shapes and counts the distinct windows of the draws given to it::

    build/signoff/rat/drc: 47 windows: 1,0 2,2 3,0 4,1 4,2 4,6 5,1 ...
    build/signoff/rat_drc2/drc: 47 windows: 3,6 4,6 5,1 5,6 6,1 ...
    build/signoff/rat_drc3/drc: 47 windows: 2,1 3,1 3,5 4,0 6,2 ...
    distinct windows: 105 of 231 (33 x 7)

Each seed draws the same windows on both revisions, so the three draws covered 105 of the 231
windows (45%) on each revision. The draws share 12, 10 and 18 windows pairwise and 4 in all
three. The other 126 windows have not been judged by sign-off's DRC on this layout. The script
fails, rather than guesses, on a GDS whose shapes spread beyond one window and its margin, and it
did so on the whole die's GDS.

Supply wiring of revision B
---------------------------

``make supply-wiring`` compared the special wires and vias of ``VDD`` and ``VSS`` in the two
routed DEFs and found them equal::

    VDD    M3                             5,324  5,324
    VSS    VIA56_3_2_66_58                   64     64
    SUPPLY WIRING PASS: 15,384 wires and shapes, 38,465 vias equal

``make supply-wiring-fail`` removed one M5 strap of ``VDD`` and one M5 to M6 via of ``VSS`` from
copies of revision B's DEF, and the check failed on each with exactly that difference.

Search loop and allocation term
-------------------------------

``make loop-paths`` timed the routed databases at the slow corner with the built tree and with
sign-off's own slow-corner extraction (``LOOP_SPEF=build/signoff/NAME/parasitics/SS.spef``).

.. list-table::
   :header-rows: 1

   * - path
     - revision A
     - revision B
   * - search loop, worst of 180 selection registers
     - +63.8 ps
     - +63.8 ps
   * - allocation term, worst of 1,067 registers
     - +63.2 ps
     - +29.1 ps
   * - the same with the flow's extraction
     - +57.5 and +59.1 ps
     - +57.4 and +21.5 ps

The worst search path runs from the register-number field ``u_input.field_q[41]`` through the row
decode (an inverter with a fanout of 9, an AND4 and an AND2 with a fanout of 16), the
newest-first search (AO32, AO221, OR4, OR5, NOR2) and the in-group override to
``g_search[5].u_search.select[15]``: 16 stages, 877 ps in cells and 22 ps in wires. The clock
reaches the launching register 66 ps after the capturing one, and the common part of the tree
gives 24 ps back, so skew costs this path about 41 ps.

In revision A the worst allocation path starts at the slot valid bit ``u_input.slot_valid_q[0]``,
passes three hold buffers, forms the rename decision (OA22, AND5, AO21, OR3 and the OR2
``_070692_``) and then runs the carry chain of the free-list count, eight full-adder carries and
an XOR, into ``g_free_list[1].u_free_list.count_q[8]``: 24 stages, 912 ps in cells and 13 ps in
wires. In revision B the ECO's allocation term takes the live count ``u_epoch_ctrl.live_q[0]``
through a full adder of the free-epoch compare, an OA211 and an OA331 into the same OR2 and the
same carry chain: 20 stages, 943 ps in cells and 16 ps in wires, of which the flop's
clock-to-output is 138 ps. It keeps 29.1 ps, below the 40 ps that the plan set aside for the ECO,
as in r07. Skew costs both allocation paths about 28 ps: the launching flop's clock arrives 63 ps
after the capturing one, and the common part of the tree gives 35 ps back.

Not checked
-----------

IR drop is fed at the block's M6 pins as ideal sources, and the SRAM figures rest on a
typical-only view and are estimates, as in r06.
