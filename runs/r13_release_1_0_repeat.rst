r13: release 1.0 rebuilt and signed off again with release 1.1's scripts
=========================================================================

The speed grade changed the inputs of every layout stage of release 1.0: the constraints now
take their period and budgets from ``RAT_GRADE``, the stamps count the grade's settings, and the
GDS merge writes fixed header times. So every stage of both revisions ran again, at commits
49d6a67 (revision A) and b50b067 (revision B, with the ECO's base lock off at this grade), and
then::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4

ran at commit 53c0efe on that build. Sign-off on four jobs shared the machine with the faster
grade's runs (r12). The run took 156 minutes, with the layout stages already built, and ended with exit code 0.

Rebuilt layouts
---------------

- The synthesized netlist ``build/rat/synth.v`` is byte-identical to release 1.0's (SHA-256
  9bac5f13...).
- Revision A's routed DEF is byte-identical to release 1.0's (f5aab692...).
- Both revisions' SPEF equal the ``final.spef`` of release 1.0's views (509cb8b2... and
  8775fa82...). A scratch ECO with the base lock on would have changed revision B.

Report lines
------------

::

    SIGNOFF PASS rat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.042907 hold_slack_ns=0.00924 ...
    scan shift PASS: 9 chains, 7614 flops, lengths [948, 948, 948, 949, 948, 948, 948, 949, 28], build/rat/final.v (7 s)
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/rat/final.v (8 s)
    vt share PASS: SLVT 3.0 % of 56945 cells, limit 32 % (build/rat/final.def)
    CLOCK WINDOW PASS
    LAYOUT CHECK PASS
    SRAM FEED PASS
    VIEW TIMING PASS: build/rat/views slow: 854 ports, worst difference 1.74 ps at rcv_epoch[0]
    VIEW TIMING PASS: build/rat/views fast: 854 ports, worst difference 0.73 ps at dsp_op[246]
    SIGNOFF PASS rat_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.029487 hold_slack_ns=0.009053 ... eco_changed_cells=100
    Verdict: EQUIVALENT (exit 0) ... (the ECO netlist against the patched RTL)
    SUPPLY WIRING PASS: 15,384 wires and shapes, 38,465 vias equal
    scan shift PASS: 9 chains, 7614 flops, lengths [948, 948, 948, 949, 948, 948, 948, 949, 28], build/eco/final.v (3 s)
    reset xcheck PASS: no control output unknown after 4 resets, on RTL and build/eco/final.v (3 s)
    vt share PASS: SLVT 3.1 % of 56986 cells, limit 32 % (build/eco/final.def)
    VIEW TIMING PASS: build/eco/views slow: 854 ports, worst difference 1.75 ps at rcv_epoch[0]
    VIEW TIMING PASS: build/eco/views fast: 854 ports, worst difference 0.73 ps at dsp_op[3]
    views-sdc-check: 4 passed, 0 failed
    the view SDC check failed on the renamed port and on the source line, as it must
    VIEW TIMING FAIL: build/rat/views slow: 854 ports, worst difference 50.06 ps at rcv_valid
    the view timing check failed on the shifted setup table of rcv_valid, as it must
    GDS TIMES PASS: 270 records of build/rat/final.gds at the fixed time
    GDS TIMES PASS: 272 records of build/eco/final.gds at the fixed time
    the GDS time check failed on the clock's time and on the truncated stream, as it must
    GDS REPEAT PASS: two merges of build/rat/final.def are equal, 110487692 bytes

The record check passed on both, so every figure is r10's within the record. Setup and hold
are r10's to the last digit: +42.9 / +9.2 ps on revision A and +29.5 / +9.1 ps on revision B,
whose ECO changed 100 cells as in r10.

Views
-----

The views of both revisions were written again. Against release 1.0's list:

- ``final.odb``, ``final.spef``, ``rat.lef``, ``rat.v`` and the two SDC logs have release 1.0's
  checksums on both revisions.
- ``final.gds`` differs in its header times: revision A's GDS of release 1.0 with those times set
  to zero is byte-identical to the new one.
- ``rat_slow.lib`` and ``rat_fast.lib`` are written with joint inputs off, so that they meet flat
  timing within 1.75 ps (release 1.0's missed by up to 16.1 ps, all pessimistic).
- ``rat_func.sdc``, ``rat_shift.sdc`` and ``timing_model.sdc`` carry the speed-grade comment. With
  comments and blank lines left out, revision A's functional SDC equals what release 1.0's script
  writes on the same DEF, and the SDC check reads the same slacks as in r10 (+42.3 and +622.9 ps on
  revision A, +21.9 and +622.7 ps on revision B).
- The view logs differ in their times.

Not checked
-----------

- The DRC draws of seeds 2 and 3 were not repeated on release 1.0. Its DEF is r09's, and its GDS
  differs from r09's only in header times.
- The old GDS with zeroed header times was compared with the new one on revision A only.
