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
     - 937.5 MHz functional, 100 MHz in scan shift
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
- ``rst_n`` must stay low for at least three ``pclk`` periods, so that the APB side sees every
  core reset and sends the control values again.
- After a core reset the unit renames nothing until the control values have arrived from the
  APB side. ``pclk`` must therefore run and ``presetn`` be high for the core to start.
  ``dec_ready`` stays low until then.
- Either reset may be applied alone. The interface note gives what each one clears.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - decode (``dec_``)
     - 373 ps
     - 373 ps
   * - dispatch (``dsp_``)
     - 373 ps
     - 373 ps
   * - commit (``cmt_``), writeback (``wb_``)
     - 533 ps
     -
   * - recovery (``rcv_``)
     - 587 ps
     -
   * - APB (``apb_``)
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
  Liberty's clock-pin energy adds about 5 mW each at 937.5 MHz.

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
     - the routed database and the merged GDS
     - sign-off's DRC (47 windows a draw) and LVS, layout and power checks, on the same DEF
   * - ``rat.lef``
     - abstract for the core floorplan: outline, pins and obstructions up to M7
     - written from the database; both revisions have the same outline and pins
   * - ``rat_slow.lib``, ``rat_fast.lib``
     - timing models at SS and FF, each written in a session with only its own corner loaded,
       from ``timing_model.sdc``
     - not compared with flat timing here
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

What rests on the SRAM's typical-only view is an estimate: the SRAM paths in the timing models,
which take the 10% derates of the constraints at both corners, and the SRAM power in the IR drop.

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

Both revisions have the same outline, pins, macros, power grid and clock tree, so one core
floorplan takes either. The two abstracts differ only in a few obstruction shapes on the lower
layers, where revision B's cells stand.
