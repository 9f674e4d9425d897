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
    RESULT_RAT_C
    RESULT_RAT_1067_C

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
     - C937_SETUP
     - +18.5 ps (+27.2)
     - C1067_SETUP
   * - hold slack at FF
     - +8.6 ps (+9.2)
     - +8.6 ps (+9.1)
     - C937_HOLD
     - +8.1 ps (+9.0)
     - C1067_HOLD
   * - loop at sign-off's extraction: search / allocation / SRAM reads
     - +74.9 / +75.2 / +107.5 ps
     - +74.8 / +40.0 / +107.5 ps (allocation +29.1 in r09)
     - C937_LOOP
     - +64.2 / +34.1 / +87.7 ps
     - C1067_LOOP
   * - IR drop, worst rail
     - 0.74% (0.50%)
     - 0.74% (0.50%)
     - C937_IR
     - 0.57% (0.57%)
     - C1067_IR
   * - power
     - 124.15 mW (124.06)
     - 124.15 mW (124.07)
     - C937_POWER
     - 140.77 mW (140.85)
     - C1067_POWER
   * - placed cells (cells of the netlist)
     - 57,438 (56,945)
     - 57,477 (56,986)
     - 57,477
     - 58,134
     - 58,165
   * - cell area
     - 7,980.8 um2 (7,919.5)
     - 7,984.6 um2 (7,923.3)
     - C937_AREA
     - 8,041.9 um2 (7,978.7)
     - C1067_AREA

The worst setup path of revisions A and B at both grades is a writeback input into the output
queue (``wb_tag[26]`` to ``u_output.queue_q[1338]`` at 937.5 MHz, ``wb_tag[21]`` to
``u_output.queue_q[209]`` at 1066.7 MHz), whose port budget counts from the clock arrival. On the
flow's extraction the same path at 1066.7 MHz kept +28.5 ps in release 1.1 and +19.8 ps now; the
earliest clock arrival at SS rose from 323.8 to 339.5 ps with the spare flip-flops on the tree,
and the data of that path arrives 19 ps later. At 937.5 MHz the worst IR point is a filler in
the channel beside lookup port 7's SRAMs (200.0, 45.6 um), away from every spare module; why
the drop rose there from 0.50% to 0.74% was not traced. The SLVT share rose from 3.0% to 4.8% at
937.5 MHz, of which 38 cells are the SLVT spares; the rest is revision A's repair on the new
placement.

Revision B's frozen check (``rat_eco``): 39 cells added, 40 resized, none moved or removed, 108
nets rerouted.

DRC draws
---------

The record runs' own draws and, at 1066.7 MHz, seeds 2 and 4 of the plan's further draws on
``rat_1067`` all passed. ``make drc-coverage DRC_LEVEL=rat_1067 GRADE=1067`` counts 134 of 231
windows judged on that layout. DRC_MORE
