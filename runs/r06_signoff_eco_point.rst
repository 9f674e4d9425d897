r06: revision A signed off with the ECO point kept
==================================================

The routed database of r05 had lost both ECO buffers of the allocation term
(``u_epoch_ctrl.g_opens[i].u_eco_buffer``) to repair, so revision B would have had no local net
to attach to. The floorplan stage now marks the two buffers dont-touch and stops if it does not
find exactly two. Everything was rebuilt (commit 91587e3, RTL of fe13a0d) and
``make signoff SIGNOFF_FLAGS=--record`` gave::

    SIGNOFF PASS rat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan shift PASS: 9 chains, 7614 flops, lengths [948, 948, 948, 949, 948, 948, 948, 949, 28], build/rat/final.v
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/rat/final.v
    vt share PASS: SLVT 3.0 % of 56945 cells, limit 32 % (build/rat/final.def)
    CLOCK WINDOW PASS
    LAYOUT CHECK PASS
    SRAM FEED PASS

The figures are recorded in ``runs/signoff.csv``.

.. image:: r06_routed.png

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack, SS (func)
     - +51.6 ps
     - +42.9 ps
   * - hold slack, FF (func)
     - +6.4 ps
     - +9.2 ps
   * - clock latency / skew / port skew
     - 370 / 34 / 18 ps
     - 377 / 35 / 18 ps
   * - placed cells (no fill or taps)
     - 56,638
     - 56,945
   * - utilization
     - 54.9%
     - 55.4%
   * - wire length
     - 549 mm
     - 571 mm
   * - router and deck DRC
     - 0 / 0
     - 0 / 0
   * - IR drop, worst rail
     - 0.62%
     - 0.50% (3.5 mV)
   * - power (workload, TT)
     - 123.5 mW
     - 124.1 mW, of which 102.2 mW in the SRAMs

The setup slack of +42.9 ps is the design's worst path, so every path through the allocation
term keeps more than the 40 ps that revision B needs (review finding DR11).

Global routing by layer (``make pictures``, ``congestion.txt``)::

    M2    21.48%    M3    24.33%    M4    36.36%    M5    15.66%    M6    40.51%    M7    15.40%
    Total 24.98%, no overflow

.. image:: r06_congestion.png

Not checked, as in r05: the DRC deck ran on 47 of 231 windows and did not judge 22,500 markers
of rules that stock blocks break; IR drop was fed at the block's M6 pins as ideal sources; the
SRAM figures rest on a typical-only view and are estimates.
