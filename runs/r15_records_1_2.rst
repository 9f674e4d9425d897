r15: sign-off records of release 1.2's levels
=============================================

Each level was signed off with ``signoff run signoff/NAME.toml --record --out
build/signoff/NAME -j 4`` (``rat`` with ``-j 8``) on layouts built by the committed scripts:
revisions A and B from the content of commit 6c5a6c3 (unchanged since), revision C from commit
d47ef43. These are record runs, not release runs: the layouts were built stage by stage in the
working folders, and ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder has not
run for 1.2. ``rat_1067_eco`` has not had its record run; its 1.2 figures below are the flow's
(r14).

.. image:: r15_spares_1067.png

The picture is the 1066.7 MHz layout's spare map (``scripts/spare_picture.py``), with the 19
spares that revision C takes at that grade in red.

Verdicts
--------

::

    SIGNOFF PASS rat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rat_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rat_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rat_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rat_1067_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures against releases 1.0 (r10) and 1.1 (r12)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rat
     - rat_eco
     - rat_c
     - rat_1067
     - rat_1067_c
   * - setup slack at SS
     - +38.3 ps (+42.9)
     - +38.3 ps (+29.5)
     - +38.1 ps
     - +18.5 ps (+27.2)
     - +25.6 ps
   * - hold slack at FF
     - +8.6 ps (+9.2)
     - +8.6 ps (+9.1)
     - +8.6 ps
     - +8.1 ps (+9.0)
     - +8.2 ps
   * - loop at sign-off's extraction: search / allocation / SRAM reads
     - +74.9 / +75.2 / +107.5 ps
     - +74.8 / +40.0 / +107.5 ps (allocation +29.1 in r09)
     - +74.8 / +40.1 / +107.5 ps
     - +64.2 / +34.1 / +87.7 ps
     - +64.1 / +19.2 / +87.8 ps
   * - IR drop, worst rail
     - 0.74% (0.50%)
     - 0.74% (0.50%)
     - 0.74%
     - 0.57% (0.57%)
     - 0.57%
   * - power
     - 124.15 mW (124.06)
     - 124.15 mW (124.07)
     - 124.15 mW
     - 140.77 mW (140.85)
     - 140.78 mW
   * - placed cells (cells of the netlist)
     - 57,438 (56,945)
     - 57,477 (56,986)
     - 57,477
     - 58,134
     - 58,165
   * - cell area
     - 7,980.8 um2 (7,919.5)
     - 7,984.6 um2 (7,923.3)
     - 7,984.6 um2
     - 8,041.9 um2 (7,978.7)
     - 8,045.0 um2

The worst setup path of revisions A and B at both grades is a writeback input into the output
queue (``wb_tag[26]`` to ``u_output.queue_q[1338]`` at 937.5 MHz, ``wb_tag[21]`` to
``u_output.queue_q[209]`` at 1066.7 MHz), whose port budget counts from the clock arrival. On the
flow's extraction the same path at 1066.7 MHz kept +28.5 ps in release 1.1 and +19.8 ps now; the
earliest clock arrival at SS rose from 323.8 to 339.5 ps with the spare flip-flops on the tree,
and the data of that path arrives 19 ps later.

Revision C (``rat_c``, ``rat_1067_c``): the frozen check reports 0 changes on ports, pins, pin
order, outline, clock tree, base layers and each of M7, M8, M9, V6, V7 and V8 against revision
B's routed DEF; 0 cells added, removed, resized or moved; 35 nets rerouted at 937.5 MHz and 39 at
1066.7 MHz. The goal ``metal_eco_changed_cells`` is 0 at both. The crossings check takes the new
crossing (``spare_a0_ff_1`` to ``spare_h0_rx_0``, ``spare_h0_rx_1`` at 1066.7 MHz) as qualified
held data. At 1066.7 MHz the allocation term keeps +19.2 ps at sign-off's extraction: its worst
path runs from ``u_apb.core_chicken[1]`` through the new SLVT AND2 into revision B's cone, where
revision B kept +37.4 ps on the flow's extraction.

Hand-off views: ``make revc-views`` and ``make eco-views`` at 937.5 MHz wrote the views, and their
comparison with flat timing failed at ``rcv_epoch`` by 7.89 and 7.90 ps at SS and 3.99 and 3.98 ps
at FF (tolerance 3 ps); release 1.0's views passed within 1.8 ps. Not yet traced. At 937.5 MHz the worst IR point is a filler in
the channel beside lookup port 7's SRAMs (200.0, 45.6 um), away from every spare module; why
the drop rose there from 0.50% to 0.74% was not traced. The SLVT share rose from 3.0% to 4.8% at
937.5 MHz, of which 38 cells are the SLVT spares; the rest is revision A's repair on the new
placement.

Revision B's frozen check (``rat_eco``): 39 cells added, 40 resized, none moved or removed, 108
nets rerouted.

DRC draws
---------

The record runs' own draws and, at 1066.7 MHz, seeds 2 and 4 of the plan's further draws on
``rat_1067`` (seeds 2, 4, 6 and 8) all passed. ``make drc-coverage DRC_LEVEL=rat_1067 GRADE=1067`` counts 133 of 231
windows judged on that layout, and ``make drc-coverage DRC_LEVEL=rat`` with seeds 2 and 3 on
revision A at 937.5 MHz counts 106. Revision C has only its record draw at each grade (47 windows).
``make drc-coverage`` counts a draw only if it passed on the level's current DEF; draws stopped at
the end of the session were left out.
