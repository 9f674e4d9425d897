Emerita-RAT integration notes
=============================

The block ``rat`` is one flat hard macro, placed once per core between decode and dispatch.
These notes give what the core floorplan and the SoC need from it and what they must give it.
Port behaviour is in the interface note (Emerita-RAT interface).

Placement in the core
---------------------

- The block is a 5:1 strip. Decode abuts the north edge and dispatch the south edge. Each
  payload bit leaves the south edge at the same x as it enters the north edge, so the two buses
  run straight through the strip.
- Slot 0 of both buses is in the west half and slot 1 in the east half. The register-number and
  kind fields of decode sit in the middle of the north edge.
- Commit, writeback and recovery come from the east. APB, clocks, resets and scan come from the
  west.
- Signals use M1 to M7 inside the block. The core routes over the block only above M7.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 937.5 MHz or 1066.7 MHz functional by grade, 100 MHz in scan shift
     - the core clock; enters at the west edge and is balanced from the middle of the strip
   * - ``pclk``
     - 100 MHz
     - asynchronous to ``clk``; only the APB block and the crossing registers use it

The port budgets of the specification count from the mean clock arrival at the block's
registers. The core's tree must deliver ``clk`` to the pin with the latency that the block's
timing views assume.

Resets
------

- ``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside the block.
- A domain is reset only at edges of its own clock, and its state is undefined until its first
  resetting edge. Each reset must therefore stay low while its own clock gives at least three
  edges. ``rst_n`` must also stay low while ``pclk`` gives three edges, so that the APB side sees
  every core reset, and at power-up it must not rise before the APB side has been reset. A debug
  read needs ``clk``: one made while ``clk`` is stopped, or before the core domain's first reset,
  can wait in its access phase until ``clk`` runs.
- After a core reset the unit renames nothing until the control values have arrived from the
  APB side. ``pclk`` must therefore run and ``presetn`` be high for the core to start.
  ``dec_ready`` stays low until then.
- Either reset may be applied alone. The interface note gives what each one clears.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - 937.5 MHz grade
     - 1066.7 MHz grade
   * - decode (``dec_``), input
     - 373 ps
     - 328 ps
   * - dispatch (``dsp_``), output
     - 373 ps
     - 328 ps
   * - commit (``cmt_``), writeback (``wb_``), input
     - 533 ps
     - 469 ps
   * - recovery (``rcv_``), input
     - 587 ps
     - 516 ps
   * - APB (``apb_``), input and output
     - 4 ns
     - 4 ns

In scan shift every port has 4 ns at 100 MHz. Ports are driven by a ``BUFx4_ASAP7_75t_R`` and
loaded with 5 fF in the block's constraints.

Test
----

- Nine scan chains: 0 to 7 on ``clk`` (about 950 flip-flops each) and 8 on ``pclk``.
  ``scan_en`` shifts every chain.
- Clock gates take ``scan_en`` on their test enable.
- In functional mode ``scan_en`` must be 0.

Power
-----

- One supply pair, ``VDD`` and ``VSS``. The block's grid uses M1 and M2 rails with straps above
  and a macro grid to each SRAM's M4 supply pins.
- The specification's static IR-drop limit of 3% per rail is shared with the levels above:
  the core's grid must keep its own drop at the block's pins within the share left after the
  block's own drop, which the sign-off records give.
- Each of the sixteen SRAMs is taken at 1.2 mW in the specification's figure. The macro
  Liberty's clock-pin energy adds up to 5 mW each at 937.5 MHz when both ports run in every
  cycle.
- From release 1.3 each SRAM port's clock is gated inside the block by that port's read or write
  enable, so an SRAM draws its clock-pin energy only in the cycles it is used. On sign-off's
  workload (typical corner, the bench's window of full traffic) the block draws 98.7 mW at
  937.5 MHz and 110.8 mW at 1066.7 MHz, against 126.97 and 144.25 mW for release 1.2 over the
  same window (runs r17 and r19). A workload that reads and writes every port in every cycle still
  draws release 1.2's figure, which the grid is sized for.
- The gates change nothing at the ports. ``clk`` sees the gates' clock pins where it saw one
  leaf buffer per SRAM, inside the block's tree, and in scan shift ``scan_en`` holds every SRAM
  clock running.

Hand-off views
--------------

``make views`` and ``make eco-views`` write the views of each revision from its routed database,
in ``build/rat/views`` and ``build/eco/views``. ``make signoff`` writes both and reads each SDC
back. Every views folder ends with ``SHA256SUMS``, the SHA-256 of each of its files.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - file
     - what it is
     - checked with
   * - ``final.odb``, ``final.gds``
     - the routed database and the merged GDS, with every header time written as zero
     - sign-off's DRC (47 windows a draw) and LVS, layout and power checks, on the same DEF;
       ``make gds-times`` and ``make gds-repeat``
   * - ``rat.lef``
     - abstract for the core floorplan: outline, pins and obstructions up to M7
     - written from the database; both revisions have the same outline and pins
   * - ``rat_slow.lib``, ``rat_fast.lib``
     - timing models at SS and FF, each written in a session with only its own corner loaded,
       from ``timing_model.sdc``
     - ``make views-timing``: every port against flat timing of ``rat.v`` and ``final.spef``,
       within 3 ps
   * - ``rat.v``, ``final.spef``
     - the routed netlist and the flow's extraction of it
     - sign-off's equivalence and gate-level runs take the same netlist; sign-off extracts its own
       parasitics
   * - ``rat_func.sdc``, ``rat_shift.sdc``
     - the constraints of each mode, self-contained
     - ``make views-sdc-check``: read with the netlist, SPEF and the kit's Liberty alone, with no
       warning and no unmatched object
   * - ``timing_model.sdc``
     - ``rat_func.sdc`` without its driving cell, which the timing models were written from
     - as ``rat_func.sdc``

The SDC of each mode is written on the routed block at the slow corner with the flow's SPEF.
Each port delay names its clock and a reference pin, the register clock pin nearest the mean
arrival of the tree, as sign-off's own constraints resolve them, so the views need no file of
the sign-off tools. Sign-off chooses its reference pins on its own extraction and at each
corner, so its pins differ from the views' by less than a picosecond of latency. In shift mode
the kit's clock gates held open by ``scan_en`` pass no edge in OpenSTA, so the mean there leaves
out the registers behind them and the pin can differ a little more.

Read in a fresh session, the views give a worst setup slack of +42.3 ps for revision A and
+21.9 ps for revision B in functional mode, against +42.9 and +29.5 ps from sign-off, whose
extraction reads lower. The flow's SPEF, and the timing models written from it, are therefore
slightly pessimistic for revision B's allocation paths.

The merged GDS depends only on the routed DEF and the kit's LEF and GDS files. GDSII keeps a
modification and an access time in the library header and in every structure header, and the
merge writes all of them as zero, so a rebuild from the same checkout gives the same bytes and
``sha256sum -c SHA256SUMS`` holds for every file. Zero is not a calendar date, and KLayout reads
such a file without a warning. ``make gds-times`` checks every header time of both revisions'
GDS, ``make gds-times-fail`` shows it failing on a GDS written with the clock's time and on a
truncated one, and ``make gds-repeat`` merges one DEF twice and compares the bytes.

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` ends with ``make views-timing``, which holds each timing view to flat timing of the
same layout. For each corner, ``scripts/view_timing.tcl`` times the view as the one instance of a
top with the block's ports, and times ``rat.v`` flat with ``final.spef`` and the kit's and the
SRAM's Liberty of that corner. Both read ``timing_model.sdc`` with every port delay at 0 against
its clock and without reference pins, so each figure is a time from the clock edge at the block's
clock pin. Inputs switch ideally and every output carries the 5 fF of the SDC. For each port and
edge we compare:

- setup and hold of each data input against its own clock, as the latest and earliest arrival
  that meets the check
- clock to output, late and early
- input to output on the APB read path, late and early

A port with a path in flat timing and no arc in the view fails, and so does the reverse.
``scan_en`` is held at 0 and ``apb_pwdata[31:4]`` are not read, so neither side times them. For
``rst_n`` and ``presetn`` the view holds only the clocked setup at their synchronizers, so the
one-period bounds that ignore clock latency are left out on both sides.

The tolerance is 3 ps. The view is read at its first points for input and clock slew, so only the
5 fF load falls between two table points, and that interpolation with the writer's own delay
calculation moved no arc by more than 1.8 ps. 3 ps stays under a third of the 10 ps hold
uncertainty. ``make views-timing-fail`` shows the check failing on a copy of the slow view whose
rise setup table of ``rcv_valid`` is 50 ps lower.

The views of release 1.0 as first issued failed this check at both corners on both revisions,
every miss pessimistic: up to 16.1 ps of hold and 13.4 ps of setup at the decode and writeback
inputs at SS, and up to 15.2 ps on the APB read path. The layout tool's view writer had let the
inputs of a gate that carry one signal switch together, where OpenSTA, which sign-off runs,
switches them one at a time. The views are now written with that off (``tools/README.rst``),
which changes the Liberty files of release 1.0's views and nothing else in them.

The views of release 1.2 failed it again, on revisions B and C at 937.5 MHz, this time
optimistic: the setup of ``rcv_epoch`` read 7.9 ps (SS) and 4.0 ps (FF) later in the view than in
flat timing. The worst path from ``rcv_epoch`` runs through a full adder from its carry output
``CON`` to its sum output ``SN``, an arc that starts at an output pin, and the view writer leaves
every such path out: flat timing with the adders' ``CON`` to ``SN`` arcs disabled gives the view's
figures to 0.03 ps (1054.95 against 1054.92 ps, SS, fall). Revision A's worst path from
``rcv_epoch`` runs the same way, but its direct arcs came within 1.7 ps of it. The kit's full
adder ``FAx1`` and half adder ``HAxp5`` carry such arcs; the block has 55 to 61 of them.

The session that writes the views therefore finds the ports that those adders reach
(``flow/views.tcl``, "Output-to-output arcs"). It times each port's setup and hold with the arcs
and again without them, as the writer sees the block, and lists each check that the arcs make
later. ``scripts/view_lift.py`` then raises every value of that check's table in the view by the
difference, and names each lifted table in a comment at the head of the view. The lift is taken at
the table's first points and applied to the whole table. It covers setup and hold only: if the
arcs made a clock-to-output or input-to-output arc optimistic, the session stops the views,
because one offset cannot correct a delay table. ``make views-lift-fail`` shows the lift
stopping, with the view unchanged, on a list that names a port the view does not hold, on a clock
pin that the port has no check with, and on an unparsed line. The comparison is then made against
flat timing in OpenSTA, a different timer from the one that measured the lift.

What the lift did in the six layouts of release 1.2 (``view_sdc/lift_slow.txt`` and
``lift_fast.txt`` of each revision, written by the release runs of run r16 and by ``make views``,
``make eco-views`` and ``make revc-views`` on the same commit):

- 937.5 MHz, revisions A, B and C: 60 or 61 adder arcs reach three inputs and no output; four
  setup tables are lifted, rise and fall of ``rcv_epoch[0]`` and ``rcv_epoch[1]``, by 3.9 to 7.9 ps
  at SS and 0.8 to 4.0 ps at FF. No hold table is lifted.
- 1066.7 MHz, revisions A, B and C: 55 or 56 adder arcs reach one input and no output; its worst
  paths do not pass them, so no table is lifted.

In release 1.3 (run r19) the lift raised two setup tables at 937.5 MHz on each revision, the rise
tables of ``rcv_epoch[0]`` and ``rcv_epoch[1]``, by 1.6 and 1.9 ps at SS and 0.7 ps at FF, and none
at 1066.7 MHz. Every view met flat timing within 1.27 ps at SS and 0.70 ps at FF.

No output port is reached in any of the six, so the stop on a delay arc has not been seen to act.

The views' delay arcs (clock to output, input to output) come without the block's derates, while
their setup and hold arcs include them. The core must therefore put its own 5% cell derates on
the block's instance, as sign-off asks of every level. Without them the outputs read about 5%
optimistic, 41 ps at SS on ``dsp_valid[0]``.

What rests on the SRAM's typical-only view is an estimate: the SRAM paths in the timing models,
which take the 10% derates of the constraints at both corners, and the SRAM power in the IR drop.

Speed grades
------------

The core clock is the memory's command clock, so the memory that a chip pairs with the cluster
decides the grade. Both grades have the same outline, pins, SRAM row, power grid and clock-tree
structure, so one core floorplan takes either.

.. list-table::
   :header-rows: 1

   * - memory
     - core clock
     - grade
     - views
   * - LPDDR5X-7500
     - 937.5 MHz (1,066.7 ps)
     - 937.5 MHz, release 1.0
     - ``build/rat/views``, ``build/eco/views``
   * - LPDDR5X-8533
     - 1066.7 MHz (937.5 ps)
     - 1066.7 MHz, release 1.1
     - ``build/rat_1067/views``, ``build/eco_1067/views``

Each grade's views are written and checked at its own clock only. The port budgets of the faster
grade are 328 ps for decode and dispatch, 469 ps for commit and writeback and 516 ps for recovery,
and each SRAM is taken at 1.37 mW in the specification's IR-drop figure. ``make views GRADE=1067``
and ``make eco-views GRADE=1067`` write the faster grade's views.

Revisions and steppings
-----------------------

.. list-table::
   :header-rows: 1

   * - revision
     - stepping
     - epochs opened by
   * - A, the frozen RTL (``build/rat``)
     - A stepping, whose front end has no return-stack change
     - conditional branches only
   * - B, the layout ECO on revision A (``build/eco``)
     - B stepping, with the front end's return-stack change
     - conditional branches, and indirect jumps and returns while at least two epochs are free
   * - C, the metal-only ECO on revision B (``build/revc``)
     - C stepping, on revision B's base masks, for software that wants jump epochs off without
       serializing branches
     - as revision B; with ``CTRL`` bit 2 set, conditional branches only

All three revisions have the same outline, pins, macros, power grid and clock tree, so one core
floorplan takes any of them. The abstracts differ only in obstruction shapes on the lower
layers, where revision B's cells stand and revision C's wires run. Revision C keeps revision B's
base layers and M7 to M9 with their vias: a C stepping needs new masks for M1 to M6 and vias V1
to V5 only. Revisions A and B ignore a write of ``CTRL`` bit 2 and read it as 0, so software
tells revision C from them by writing the bit and reading it back.

From release 1.2 revision A carries spare cells (the plan, Spare cells). In release 1.3 there
are 29 modules of 17 gates (18 in the handshake and allocation-term modules, which are SLVT), two
ties and two or three flip-flops, 614 cells in all, in two bands under and over the SRAM row, at
the APB block and by the control handshake, none within 32 um by 22 um of the ECO buffers. Their
gates are tied low and unloaded; their flip-flops are on the trees, the core and APB ones on the
scan chains. Revision C takes 24 of them at 937.5 MHz and 20 at 1066.7 MHz. The spares add a few
leaf loads to each tree and a few scan flip-flops to each chain (chains 0 to 7 hold 954 or 955
flip-flops, chain 8 holds 34), so scan patterns of release 1.1 do not fit release 1.2.
