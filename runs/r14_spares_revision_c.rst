r14: spare cells in revision A, revision B on the new bases, revision C in metal only
====================================================================================

The layouts of both grades were built with the spare-cell stage (``flow/spares.tcl``) from
commit fc82e69 on, revision B's ECO was run again on each new base, and revision C was built as
a metal-only ECO on revision B at commits 6c5a6c3 to 3fa01ae. All figures here are the flow's
own, on its extraction; sign-off's are in r15.

.. image:: r14_spares.png

The picture shows the 937.5 MHz layout as a map: SRAMs grey, cells light grey, spare cells
blue (drawn at least 1.2 um square) and the 17 spares that revision C takes red. It is written
by ``scripts/spare_picture.py build/revc/final.def ... --taken build/revc/patch.txt``.

Spares
------

Both grades place the same 28 modules (from ``build/rat/place.log`` and
``build/rat_1067/place.log``)::

    SPARES
      modules     28 (c00l c00h c01l c01h c02l c02h c03l c03h c04l c04h c05l c06l c07l c07h
                      c08l c08h c09l c09h c10l c10h c11l c11h c12l c12h s0 a0 a1 h0)
      cells       591 of 58385 (1.01%), 68.2 um2 (0.320% of the core)
      AND2x2 56, AND3x1 28, AO21x1 28, AO22x1 56, BUFx2 28, BUFx4 28, INVx1 56, INVx3 28,
      NAND2x1 28, NOR2x1 28, OAI21x1 28, OR2x2 28, OR3x1 28, XOR2x1 28, TIEHIx1 28,
      TIELOx1 28, SDFHx1 56, DFFHQNx1 3
      ECO keep-out around 148.9 49.1 um, allocation flavour within 40 um
      reach       42.2 um at most (g_search[2].u_search.selected_index[4]), limit 45 um

At 1066.7 MHz the keep-out centre is 146.1, 49.5 um and the farthest loop register 40.0 um from
a module. Modules ``c04h`` and ``s0`` are SLVT at both grades (19 cells each). The scan chains
grew from 948 or 949 flip-flops to 954 or 955 on chains 0 to 7 and from 28 to 34 on chain 8.

Revision A with the spares, routed (flow extraction):

.. list-table::
   :header-rows: 1

   * - grade
     - setup WNS
     - hold WNS
     - DRC markers
     - loop: search / allocation / SRAM reads
   * - 937.5 MHz
     - +42.4 ps
     - +6.3 ps
     - 0
     - +65.9 / +70.0 / +106.5 ps
   * - 1066.7 MHz
     - +17.5 ps
     - +5.9 ps
     - 0
     - +56.9 / +25.5 / +82.3 ps

At 937.5 MHz the scan shift, reset, SLVT share (4.8%), clock window and layout checks passed
on the routed netlist, and the placed netlist was proved equivalent to the RTL in 21 s with the
58 spare flip-flops unpaired.

Revision B on the new bases
---------------------------

::

    937.5 MHz:  gates added 37, cells added 39, swapped 40, fill 149 removed, drc markers 0,
                setup WNS 32.0 ps, hold WNS 6.3 ps (SS/FF, ECO, extracted)
    1066.7 MHz: gates added 31, cells added 31, swapped 149, fill 130 removed, drc markers 0,
                setup WNS 24.8 ps, hold WNS 5.9 ps

Revision B's cone lands where it did: against releases 1.0 and 1.1 its gates moved 0.58 um on
average and 8.69 um at most at 937.5 MHz, 0.40 um and 1.94 um at 1066.7 MHz, and the ECO
buffers stand where they stood. The new revision B was proved equivalent to its RTL in 36 s.
Loop at the flow's extraction: +65.9 / +32.0 / +106.5 ps (937.5 MHz) and +56.8 / +36.2 /
+82.4 ps (1066.7 MHz).

Revision C
----------

``scripts/revc_patch.py`` found the existing signals by simulation of revision B's netlist (at
937.5 MHz, for example, 8 nets carry the APB reset, 588 the core reset, 2 the ``CTRL`` write
and 1 the inverted ``CTRL`` address match; no net carries the handshake's launch condition
alone, but two carry each of its load and hold terms) and took 17 spares at 937.5 MHz and 16
at 1066.7 MHz::

    937.5 MHz: spare_a0_ff_0 (CTRL bit 2), spare_a0_ff_1 (handshake copy), spare_h0_rx_0 (core
    copy), 5 INVx1, 3 AO22x1, 4 AND2x2 (one of them, in h0, the jump term), and NOR2x1 and
    OR2x2 (read-back)

The routing session held 58,462 nets (1,501,117 shapes) as special wiring and routed 33 nets
(34 at 1066.7 MHz) with no marker; the spliced DEF had no marker in the finish session's DRC.
Both grades change M1 to M6 and V1 to V5 and hold M7 to M9 and V6 to V8 with every cell.

The first proof at 937.5 MHz stayed open for 705 s (the equivalence checker found no relation for
``core_chicken[2]``): the patch had taken a "core reset" net that matched only while every SRAM
output was 0. With the SRAM outputs as free variables the patch took another net, and the
netlist was proved equivalent to revision C's RTL in 67 s. Both grades are proved equivalent.

The jump term at 1066.7 MHz (whole block, setup WNS at SS, flow extraction):

.. list-table::
   :header-rows: 1

   * - attempt
     - layers
     - setup WNS
   * - AND2x2 by the chicken-bit flip-flops (module h0)
     - M2 to M5
     - -53.1 ps
   * - NAND2x1 and INVx3 there
     - M2 to M5
     - -47.1 ps
   * - SLVT AND2x2 by revision B's cone (module c04h)
     - M2 to M5
     - -18.2 ps
   * - SLVT AND2x2 by the cone
     - M2 to M6
     - +12.0 ps

Each miss was on the path from ``core_chicken[1]`` through the new gate into revision B's cone
and on to ``u_dirty_array.dirty_q[111]``; revision B keeps +37.4 ps on that path. With the gate
by the cone the flip-flop's wire carried 13.6 fF on M2 to M5 against 9.8 fF in revision B, whose
wire had run on M5 and M6. At 937.5 MHz the AND2 by the flip-flops gives +33.0 ps on either
layer range, and +18.7 ps with the SLVT AND2 by the cone.

At 1066.7 MHz the first route left four markers on M2 at the pins of ``spare_a0_AO22x1_13``,
shut in by a held wire of the base; the patch now avoids that spare at that grade.

Revision C, routed (flow extraction): +33.0 / +6.3 ps (937.5 MHz) and +12.0 / +5.9 ps
(1066.7 MHz). Loop at 937.5 MHz: +65.9 / +33.0 / +106.5 ps.

Revision C's bench (``make revc-bench``, ``revc-bench-fail``, ``revc-traces``,
``revc-traces-fail``, ``revc-mutants``) passed at both grades: twelve runs, the crossed benches
failing as they must, the port traces of revision B's bench with bit 2 cleared equal on B and C
(105,131 ``clk`` and 11,207 ``pclk`` cycles at 937.5 MHz), and 13 of 13 mutants caught.

After this record, sign-off's electrical check failed the first revision-C patch at both grades
(a slew over 0.32 ns on long new branches of small drivers, and ``apb_pwdata[2]``'s own net taken
without its buffer), and the 1066.7 MHz proof failed a patch that took a reset net gated by a
rare condition. The patch rules changed at commit e8eb428; r15 has the patch that was signed
off (16 spares at both grades).
