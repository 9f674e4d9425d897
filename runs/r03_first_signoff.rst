r03 to r05: first complete sign-off of revision A
=================================================

The placed design was taken through the clock tree, routing, fill and the GDS merge
(``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``, ``scripts/merge_gds.py``) and the
whole of ``signoff run signoff/rat.toml`` was run three times on the RTL of commit fe13a0d. The
flow scripts of r05 are those of commit ff023db.

r03: FAIL on ten checks
-----------------------

The clock trunk and SRAM leaf buffers had been given the names of their output nets
(``clk_trunk_N``, ``clk_sram_leaf_N``). The SPEF reader then took ``clk_sram_leaf_12:14`` for a
pin, so 20 nets had partial parasitics, and Yosys refused the final netlist, which left rtl,
equiv, structure, crossings, gatesim, power and ir in error::

    ERROR rtl   ... ERROR: Cannot add cell `\clk_sram_leaf_0' because a signal with the same name was already created
    FAIL  parasitics  fail SS: 20 of 57091 loaded nets have no or partial parasitics: clk_sram_leaf_0, ...
    FAIL  electrical  fail port_buffers: 107 ports meet logic with no buffer or pad between: apb_paddr[0], ...
                      fail slew/func/SS: 12 pins over; worst rebuffer126/A 0.3353 ns (at most 0.32)

Fix: buffers and nets get different names, and ``buffer_ports`` runs at placement.

r04: FAIL on structure, crossings and electrical
------------------------------------------------

::

    FAIL  structure   fail unread_input: 28 unread inputs not listed: apb_pwdata[10], ...
    FAIL  crossings   fail unlisted/func: 135 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.first_stage, ...
    FAIL  electrical  fail slew/func/SS: 9 pins over; worst rebuffer220/A 0.3273 ns (at most 0.32)

The slew misses were all in the ``scan_en`` tree, where an INVx1 drove eight inverters. Both
modes hold ``scan_en`` constant, so the layout timer gave the tree no slew and repair skipped
it (21 ps there against 335 ps with the enable freed). Fix: ``scan_en`` is freed for electrical
repair and its report, and repair runs again after hold fixing (worst slew now 244 ps). The
configuration now lists the unread ``apb_pwdata[31:4]`` (the registers store bits 3:0) and the
six crossings: the two resets, the handshake synchronizers, and the three held-data crossings.

r05: PASS from an empty build folder
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt every stage and gave
``SIGNOFF PASS rat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, and every project check it runs passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
     - r05
   * - setup slack at SS
     - +17.0 ps
     - +52.5 ps
     - +51.6 ps
   * - hold slack at FF
     - +10.0 ps
     - +3.7 ps
     - +6.4 ps
   * - pins over the slew limit
     - 12
     - 9
     - 0
   * - failing checks
     - 10
     - 4
     - 0

r05 by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at FF
     - overflow
     - DRC
     - utilization
   * - place
     - -31.4 / -123.0 ps (estimated wires, ideal clocks)
     - -
     - 0.0987 (placer)
     - -
     - 53.5%
   * - cts
     - +22.8 / 0 ps
     - +6.2 ps
     - -
     - -
     - 54.5%
   * - route
     - -
     - -
     - 0 (global route, 24.2% use)
     - 0
     - 55.0%
   * - sign-off
     - +51.6 / 0 ps
     - +6.4 ps
     - -
     - 0 router, 0 deck
     - 54.9%

Other r05 figures: 56,638 placed cells without fill and taps (852 port buffers, 2,648 hold
buffers, 5,264 repair buffers and 575 clock cells over the 47,603 of synthesis); SLVT 4.3%;
549 mm of wire; IR drop 0.62% (4.4 mV); power 123.5 mW; clock insertion 350 to 381 ps at SS
and 194 to 226 ps at FF, register skew 31 and 32 ps, worst port register 16 ps (SS) and 17 ps
(FF) from the mean; every SRAM feed 9.12 mA over 72 VDD and 76 VSS vias (0.31 mA at most per
via).

What went unchecked: sign-off's DRC deck ran on 47 of the die's 231 windows, and 20,270 markers
in rules that stock blocks also break were not judged. IR drop was fed at the block's M6 pins as
ideal sources. SRAM power and timing rest on a typical-only view and are estimates. The routed
database of r05 had lost the two ECO buffers of the allocation term to repair; r06 keeps them.
