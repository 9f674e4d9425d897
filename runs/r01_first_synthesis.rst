r01: first synthesis and the choice of PHYS_REGS
================================================

The full-size RTL was synthesized at the slow corner with the flow's settings (``make synth``,
SS Liberty of RVT, LVT and SLVT, registers kept, same polarity) at four sizes of
``PHYS_REGS``. The synthesis script was run once per size with the parameter set on the top; the
other settings were those of commit 1b91d06.

.. list-table::
   :header-rows: 1

   * - ``PHYS_REGS``
     - standard cells
     - flip-flops
     - cell area (um2)
     - SLVT share
   * - 160
     - 44,214
     - 7,376
     - 6,075.4
     - 1.1%
   * - 176
     - 47,427
     - 7,684
     - 6,451.8
     - 3.3%
   * - 192
     - 49,998
     - 7,972
     - 6,788.0
     - 3.2%
   * - 208
     - 51,956
     - 8,260
     - 7,038.5
     - 2.4%

Each step of 16 registers adds about 290 flip-flops (two free-list rings of 16 entries of
8 bits, and 32 ready bits) and about 2,000 to 3,200 cells with their read muxes. The
specification plans about 48,000 cells, so we set ``PHYS_REGS`` = 176 (47,427 cells, 573 under).
The bench passes at 176 and the workload run still measures 2.00 operations per cycle, so the
throughput is unchanged.

Not run: placement at the other sizes. The counts are from synthesis and grow with repair and
the clock tree.
