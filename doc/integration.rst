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

The hand-off is built by make from each revision's routed database: the database itself, GDS,
LEF abstract, Liberty timing views at the slow and fast corners (each written in a session with
only its own corner loaded, from the functional SDC without its driving cells, so the clock
port's driver is not counted into every arc), the netlist, SPEF and the SDC of each mode.
``make signoff`` writes them for both revisions, in ``build/rat/views`` and
``build/eco/views``. The two abstracts have the same outline and pins and differ only in a few
obstruction shapes on the lower layers, where revision B's cells stand.
