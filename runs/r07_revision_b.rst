r07: revision B, the layout ECO on the routed revision-A database
=================================================================

Revision B lets indirect jumps and returns open an epoch when at least two epochs are free
(``eco/``). ``make eco`` (commit 63c4579) applies the patches to a copy, synthesizes the patched
RTL, takes the new cone that drives the two ECO buffers of the allocation term from that
synthesis, and builds it into the routed database of r06 (``flow/eco.tcl``). The base's
outline, pins, SRAMs, grid and clock tree are untouched.

::

    cone: 37 gates, 17 register outputs, 2 loads moved
    placement: 41 cells placed, 143 fillers removed, at most 6.96 um from their targets
    setup WNS   21.5 ps (SS, ECO, extracted)
    hold  WNS   10.1 ps (FF, ECO, extracted)

The copied cone alone left the allocation paths at -118 ps after routing. Repairing the new gates brought that to -61 ps,
and threshold swaps of 59 existing cells in place, same footprint and same location, closed the
rest. No flip-flop was added and no existing cell moved.

.. image:: r07_revision_b.png

``signoff run signoff/rat_eco.toml --record`` gave::

    SIGNOFF PASS rat_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier whole run on the same database had passed every check but ``record``, which needs
one run with ``--record``. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (r06)
     - revision B (r07)
   * - setup slack at SS
     - +42.9 ps
     - +29.5 ps
   * - hold slack at FF
     - +9.2 ps
     - +9.1 ps
   * - synthesized cells (resynthesis of the whole RTL)
     - 47,603
     - 48,628
   * - placed cells
     - 56,945
     - 56,986
   * - cells added / resized / moved / removed
     - -
     - 41 / 59 / 0 / 0 (100, against the 2% bar of 1,139)
   * - nets rerouted
     - -
     - 134
   * - router and deck DRC
     - 0 / 0
     - 0 / 0
   * - IR drop, power
     - 0.50%, 124.1 mW
     - 0.50%, 124.1 mW
   * - bench workload
     - 2.00 operations per cycle
     - 2.00 operations per cycle

The frozen check compares the ECO database with the base DEF of r06 for ports, pins, pin order,
outline, clock tree and placement, and passed. The ECO netlist is proved equal to the patched
RTL (``make eco-equivalence``), and the revision-A netlist is not, which shows the check sees
the change.

The worst setup path after the ECO is an unchanged base path (``live_q[0]`` to a free-list
count) that the new gates load. The allocation paths keep about 28 ps. The change took more
than the 40 ps that the plan set aside for it, and the threshold swaps made up the difference.
Timing inside the ECO session used the flow's own
extraction of the base, not sign-off's.
