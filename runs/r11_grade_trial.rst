r11: the frozen RTL at 937.5 ps, trial layouts and the plan for the faster grade
================================================================================

We placed and routed the frozen RTL at the 1066.7 MHz grade (937.5 ps) with release 1.0's
layout flow, read the search loop, the allocation term and the SRAM reads at each stage, and
then tried two changes to the repairs. All runs used eight threads, release 1.0's outline and
the grade's constraints. The trial builds were not signed off except for one slack and
electrical run, and none of them is the released grade (that is r12).

Report on the frozen RTL
------------------------

Synthesis at the grade gives 47,773 cells (47,603 at 1.0), 7,684 flip-flops and 4.4% SLVT, and
its estimate meets 937.5 ps with 3 ps to spare. The outline rounds to 1.0's core of 326.700 by
65.340 um at 48.1%, and the flow now takes that core explicitly at the grade.

The loop report (``make loop-paths GRADE=1067 LOOP_STAGE=...``) gives the worst slack of each
group at SS. The placed database is timed with ideal clocks and before any setup repair, the
clock-tree stage with propagated clocks on placement estimates, and the routed one with the
flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - placed
     - clock tree, repaired
     - routed, A
     - routed, B
   * - search loop (selection registers)
     - -65.3
     - +30.8
     - +58.8
     - +59.0
   * - allocation term
     - -71.7
     - +70.7
     - +57.6
     - +16.6
   * - SRAM reads
     - +69.1
     - +90.7
     - +101.0
     - +101.0

The worst placed path (restore register, -262.9 ps) runs through two FAx1 stages whose sum
outputs switch at 250 ps of slew. The clock-tree stage's repair sizes and swaps threshold voltage
on such paths, and the flow's own figures went from -262.9 ps placed to +0.3 ps after the tree and
+24.0 ps routed, with hold at +9.2 ps at FF and no router DRC. Global routing used 24.2% of the
resources with no overflow on any layer. SLVT is 7.6% of cells on the routed design, against the
32% allowed (3.0% at 1.0). The loop keeps +58.8 ps at the flow's extraction, against +63.8 ps at
sign-off's extraction for 1.0 (r09), because the repair makes up most of the 129 ps of period.

Revision B on that base kept +16.6 ps. Its worst path starts at ``u_apb.core_limit[2]``, a plain
DFFHQNx1 with 149 ps from clock to output that the new cone loads, and passes the ECO buffer with
471 ps still to go.

A slack and electrical run of sign-off on that layout (``--only slack,electrical``) gave setup
+25.4 ps and hold +9.6 ps, and failed one item:

::

    FAIL  electrical   12 of 13 items passed, 427 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_paddr[2], dsp_ready
    PASS  slack        36 of 36 items passed, 428 s
    figures: period_ns=0.9375 setup_slack_ns=0.025431 hold_slack_ns=0.009626

Repair at the faster clock had rebuilt cones up to those two ports and dropped their port
buffers. At 1.0 no port lost its buffer.

Plan
----

- Threshold voltage and sizing stay with the repairs of the tree and global-route stages, which
  choose SLVT only on short paths. The share stays far below the limit, so no Vt rule is set.
- The loop's registers keep the balanced tree with 30 ps of bounded skew, and the SRAMs keep their
  own leaf buffers. The SRAM reads keep over 90 ps and the port registers lie inside the window,
  so no useful skew is added.
- The SRAM row, pins, grid and placement density stay as at 1.0.
- Hold keeps the margins of 5 ps after the tree and 10 ps on global routes. The repair inserted
  about 1,100 hold buffers on global routes.
- At the grade, the nets between ports and their buffers are dont_touch from placement on.
- Revision B's cone is given room in revision A's repairs, as below.

Attempts for revision B's margin
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - repairs of revision A
     - A setup
     - A hold
     - B setup
     - B limited by
   * - release 1.0's flow (trial 1)
     - +24.0
     - +9.2
     - +16.6
     - new cone from ``core_limit``
   * - paths through the ECO buffers held 80 ps short, cone in front of them held
     - +42.0
     - +9.8
     - +14.2
     - free-list count from ``live_q``
   * - as above, and other paths from the cone's registers held 30 ps short
     - +28.5
     - +8.8
     - +25.3
     - new cone into ``dirty_q``

Figures are the flow's, at SS and FF on its own extraction. The first change without the held
cone stopped the ECO: the repair had copied the gate in front of an ECO buffer, so moving the
buffer's input left the old gate without loads (``eco.tcl`` refuses that). With the cone held, the
paths through the buffers gained, but revision B's worst path moved to the free-list count: the
new cone loads the ``live_q`` registers, which start that count's FAx1 carry chain. Holding the
other paths from the cone's registers 30 ps short as well gave the best revision B, and the grade
is built so (``flow/reserve.tcl``). At global route that repair starts from -33.4 ps on 32
endpoints under the reserve and ends at +8.4 ps.

Not checked here: sign-off of the trial layouts beyond the one slack and electrical run, and
revision B's hold at sign-off. Revision B keeps 25 ps, less than the plan's 40 ps reserve.
