r02: trial placement at 937.5 MHz
=================================

The first placed database of the full-size design with ``PHYS_REGS`` = 176, built by
``make place`` at commit 1b91d06: synthesis, floorplan with pins and the SRAM pairs, power
grid, scan flop swap, global placement (timing and routability driven), scan stitch by location,
electrical repair and legalization. Timing is at SS with ideal clocks, 5% derates on cells and
nets (10% on the SRAM), 32 ps of setup uncertainty and the port budgets through the mean clock
arrival. No setup repair ran.

.. image:: r02_trial_placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells (synthesis)
     - 47,427
   * - core
     - 325.35 x 65.07 um (5:1), 21,171 um2
   * - utilization, floorplan / after scan and repair
     - 48.2% / 53.3%
   * - placement density overflow
     - 0.0998
   * - scan flip-flops
     - 7,614 on chains 0 to 8
   * - setup WNS / TNS at SS
     - +26.9 ps / 0
   * - worst search-loop path
     - +32.4 ps
   * - worst allocation path
     - +99.6 ps

The worst path of the design ends in the output queue (``lookup_tag`` to ``queue_q``), the
R-stage tag fanned out to the O-stage ready lookup. The loop figures come from
``scripts/loop_paths.tcl`` on the same database, which reports the worst paths into the
registered selection of the eight lookup ports and into the registers behind the rename
decision (``head``, credits, free-list heads and counts, dirty bits)::

    LOOP search, 180 selection registers
    g_search[1].u_search.select[3]$_SDFF_PP0_/D   1004.94  972.59   32.35 (MET)
    g_search[1].u_search.select[2]$_SDFF_PP0_/D   1005.08  972.21   32.87 (MET)
    g_search[2].u_search.select[12]$_SDFF_PP0_/D   999.49  952.14   47.35 (MET)
    g_search[2].u_search.select[13]$_SDFF_PP0_/D  1002.40  944.33   58.07 (MET)
    g_search[5].u_search.select[4]$_SDFF_PP0_/D    995.08  933.30   61.78 (MET)

    LOOP allocation, 1067 registers behind the rename decision
    g_free_list[0].u_free_list.count_q[8]$_SDFF_PP0_/D   991.57  891.96   99.61 (MET)
    g_free_list[1].u_free_list.count_q[8]$_SDFF_PP0_/D   992.40  865.45  126.95 (MET)
    g_free_list[0].u_free_list.count_q[7]$_SDFF_PP1_/D  1001.48  873.27  128.21 (MET)

The worst search path starts at a register-number field of the input queue
(``u_input.field_q[10]``), decodes the row and runs 19 cells through the row select and the
circular newest-first search to a slot-0 selection bit. The worst path into the allocation
registers is the restore of a free-list count from the registered recovery epoch, not the
rename decision itself. Both meet the review finding DR11: the loop closes with margin after
placement, and the paths through the allocation term keep more than the 40 ps that revision B
needs.

What this does not show: clock skew and insertion delay (ideal clocks), hold, routing
detours and extracted parasitics. The earlier RTL at ``PHYS_REGS`` = 192 placed at -101.8 ps on
the R-stage tag mux before the RTL settled; that run was not kept.
