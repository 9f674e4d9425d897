r08: both revisions signed off again with the second review's tests
====================================================================

A second review of the plan raised four cases (DR13 to DR16 in the review table): stale dirty
bits after a recovery, a flush ahead of a mispredicted jump's own commit, late writebacks of
discarded operations, and control values across a core reset. The interface now states the
flush rule and the last cycle in which a discarded operation may write back. The bench gained
directed sequences for each case and a scoreboard that checks source tags, tag ownership, ready
bits, control values and dispatched groups at the ports without the reference model. The
design passed every case as it stood, so the RTL (frozen at fe13a0d) and the layout scripts are
unchanged, and each stage of the flow kept its database.

``make bench-fail`` shows each scoreboard check failing on its bad input::

    early_flush: cycle 350: tag ownership: ... new tag 3d of x5 is the committed tag of x1
    late_writeback: cycle 85: ready truth: ... src1 tag 20 ... is ready, but the operation
        dispatched in cycle 85 writing x4 has not written it back
    search_without_open_mask: cycle 88: source tag: ... src1 of x5 is tag 20, expected 05
        from the committed map
    core_up_in_reset: cycle 370: controls: ... opens epoch 2 under serialize ...
    dispatch_after_discard: cycle 768: dispatched group: ...

``make signoff SIGNOFF_FLAGS=--record`` (commit 0894067, 64 minutes on 8
threads, the layout stages kept) gave::

    SIGNOFF PASS rat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan shift PASS: 9 chains, 7614 flops, lengths [948, 948, 948, 949, 948, 948, 948, 949, 28], build/rat/final.v
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/rat/final.v
    vt share PASS: SLVT 3.0 % of 56945 cells, limit 32 % (build/rat/final.def)
    CLOCK WINDOW PASS
    LAYOUT CHECK PASS
    SRAM FEED PASS
    SIGNOFF PASS rat_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    Verdict: EQUIVALENT (the ECO netlist against the patched RTL)
    scan shift PASS: 9 chains, 7614 flops, lengths [948, 948, 948, 949, 948, 948, 948, 949, 28], build/eco/final.v
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/eco/final.v
    vt share PASS: SLVT 3.1 % of 56986 cells, limit 32 % (build/eco/final.def)

The recorded figures in ``runs/signoff.csv`` came out identical to those of r06 and r07, bench
figures included. The same run wrote the hand-off views of both revisions (``build/rat/views``
and ``build/eco/views``), each timing view in a session with its own corner alone. The slow
view gives ``dsp_valid[0]`` 607 ps from the clock and the fast one 308 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 / r07
     - r08
   * - bench items (runs in both simulators, figures)
     - 16 of 16
     - 16 of 16, with the scoreboard and directed sequences
   * - line and branch coverage
     - 100% / 100%
     - 100% / 100%
   * - mutants caught
     - 29 of 30, survivor 19
     - 29 of 30, survivor 19
   * - setup / hold, revision A
     - +42.9 / +9.2 ps
     - +42.9 / +9.2 ps
   * - setup / hold, revision B
     - +29.5 / +9.1 ps
     - +29.5 / +9.1 ps

The DRC deck runs on 47 of the die's 231 windows in each run. Two more draws on revision A
(``signoff run signoff/rat.toml --only drc --seed 2`` and ``--seed 3``) passed as well::

    PASS  drc          3 of 3 items passed, 839 s
        note: 23859 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 831 s
        note: 23583 markers lie in 11 rules that stock blocks break too, and are not judged

The same two draws on revision B (``signoff/rat_eco.toml``) passed::

    PASS  drc          3 of 3 items passed, 909 s
        note: 23866 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 907 s
        note: 23600 markers lie in 11 rules that stock blocks break too, and are not judged

The draws may share windows, and we did not count how many distinct windows the three covered.
Not checked, as in r06: IR drop is fed at the block's M6 pins as ideal sources, and the SRAM
figures rest on a typical-only view and are estimates.
