Revision B
==========

Revision B lets an indirect jump (``kind`` = 2) or a return (``kind`` = 3) open a speculation
epoch while at least two epochs stay free, so conditional branches never run out of them. A
jump or return that opens an epoch behaves exactly like a conditional branch that opens one.
It sets ``epoch_open``, writes its own destination in the old epoch, saves the free-list heads,
is the target of a recovery to the epoch it opened and advances ``tail`` at commit. Ports,
formats and registers are unchanged.

The revision-A sources stay as they are, so that make rebuilds the frozen database. The change
is carried by three patches, which make applies to copies under ``build/eco/``:

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - change
   * - ``rtl.patch``
     - ``rtl/rat_pkg.sv``, ``rtl/rat_epoch_ctrl.sv``
     - the allocation term
   * - ``bench.patch``
     - ``tb/rat_model.sv``, ``tb/rat_traffic.sv``, ``tb/rat_tb.sv``
     - the rule in the reference model, counts of the cases it meets, and the jump and return
       sequence at the end of the run ``limit``
   * - ``doc.patch``
     - ``doc/interface.rst``
     - the interface of revision B

Rule
----

A valid jump or return opens an epoch when ``serialize`` is 0 and limit - ``live`` - *m* >= 2,
where *m* counts the epochs opened by older operations of its own group. It never holds its
group back. The rename condition still counts only conditional branches, so a jump or return
that cannot open an epoch is renamed like any other operation. The interface text gives the
rule with examples.

In ``rat_epoch_ctrl`` the rule adds the decode of kinds 2 and 3, two compares of ``live_q``
with the limit (two and three epochs free) and one AND-OR level in front of the two ECO
buffers that drive ``opens``. No register is added. Revision A already counts only
conditional branches in the room check and ``serialize_ok``, so the loads of ``opens`` and
everything else stay as they are.

Bench runs
----------

Revision B keeps the twelve runs of revision A with the same plusargs, both random seeds
included. Sign-off allows a bench twelve runs at most, and revision A already has twelve, so
the jump and return cases cannot take a run of their own. They follow the limit sequence in the
run ``limit`` instead, because the rule depends on the limit and the live count. That part
walks every limit from 3 to 8 with jumps and returns at 45% of the operations, then sets
``serialize``, and fails the run when it meets no jump that opened with exactly two epochs free,
none that opened with more, none that stayed closed with one or with none free, none under
``serialize``, or no recovery to and no commit of an epoch that a jump or return opened. Where
the other runs send random traffic, 4 to 10% of its operations are jumps and returns (the
workload has none), and the reference model checks each of them against the rule.

Running it
----------

The targets are in ``mk/eco.mk``:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-patch``
     - copies ``rtl/``, ``tb/``, ``doc/`` and ``design.json`` to ``build/eco/`` and applies the
       patches. The copied ``design.json`` names the patched files.
   * - ``eco-bench``
     - all twelve runs of the revision-B bench on the revision-B RTL in Verilator
   * - ``eco-bench-4state``
     - the same runs in the four-state simulator
   * - ``eco-bench-fail``
     - the revision-A bench on the revision-B RTL and the revision-B bench on the revision-A
       RTL, each of which must fail
   * - ``eco-synth``
     - the flow's synthesis on the patched copy, into ``build/eco/synth.v``
   * - ``eco``
     - the base (``finish``), ``eco-synth``, then the layout ECO on ``build/rat/final.odb`` and
       the GDS merge, into ``build/eco/final.{odb,def,v,spef,gds}``
   * - ``eco-equivalence``
     - the ECO netlist against the patched RTL, with the revision-B synthesis as hints

``signoff/rat_eco.toml`` points at ``build/eco/design.json``, so ``make eco-patch`` must run
before sign-off. A copy of the routed base elsewhere can stand in for ``build/rat`` with
``ECO_BASE=DIR ECO_BASE_STAGE=``.

Layout
------

The patch is not computed by any tool. ``scripts/eco_patch.py`` walks the revision-B netlist back
from the input pins of the two ECO buffers to register outputs and writes the gates it meets as
a table. Register names are the same in both netlists, and both use flops with QN only, so each
copied gate is tied to the matching register's QN net. The cone holds 37 gates fed from 17
registers (``live_q``, ``core_limit``, ``core_chicken[1]``, the kind fields of both slots and the
slot valid bits). No flop is added.

``flow/eco.tcl`` then works on the routed revision A:

- The gates are created, connected, and each buffer's ``A`` pin is moved to the cone's output.
  The old nets keep their other loads.
- Each gate gets a target at the mean of the pins it connects. Timing repair then sizes and
  rebuilds the new gates only, since every base cell and net is dont_touch while it runs.
- Each new cell takes the nearest run of abutting fillers that is wide enough, and only the
  fillers under it are removed. Every base cell stays where it is.
- Copied as synthesized, the cone left the allocation paths at -118 ps after routing, and
  repair of the new gates alone brought them to -61 ps. Base cells on the failing paths
  therefore change threshold voltage, which keeps footprint and place. Flops and cells on clock
  nets are excluded, so the tree stays as built.
- Routing is incremental: the wires of nets whose pins changed are removed, and the router
  routes them again. The leftover gaps are filled under the prefix ``ECO_FILLER_``.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS at SS (flow extraction)
     - +39.8 ps
     - +21.5 ps
   * - allocation paths, setup at SS
     - +130.2 ps
     - +27.6 ps
   * - hold WNS at FF
     - +10.1 ps
     - +10.1 ps
   * - cells added, resized, moved (sign-off)
     - 
     - 41, 59, 0
   * - nets rerouted (sign-off)
     - 
     - 134
   * - router DRC markers, antennas
     - 0, 0
     - 0, 0

The stage takes under a minute. The equivalence checker proves the ECO netlist equal to the
patched RTL, and fails on the revision-A routed netlist against the same RTL.

At the 1066.7 MHz grade (``make eco GRADE=1067``) the same script runs on that grade's routed
revision A, whose repairs kept room for the cone (``flow/reserve.tcl``). The repair of the new
gates there legalized around them and moved 51 base cells by a site or two, so at that grade the
base cells are locked in place while the new gates are sized (``ECO_LOCK_BASE``). The cone has 31
gates from the same 17 registers, and the ECO added 33 cells and resized 64 of at most 1,152,
with revision B at +36.6 ps setup and +9.0 ps hold at sign-off (run r12).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - revision-B bench, revision-B RTL, Verilator
     - 12 of 12 runs pass, about 34 s of simulation in all with the unoptimized build of CI
   * - revision-B bench, revision-B RTL, four-state simulator
     - 12 of 12 runs pass
   * - revision-A bench, revision-B RTL
     - 11 of 12 runs fail at the first jump that opens an epoch (the workload run has no jumps)
   * - revision-B bench, revision-A RTL
     - the run ``limit`` fails at cycle 78, where a return should have opened an epoch
   * - sign-off, design and bench
     - pass (``--only design,bench``)

In the jump and return part of the run ``limit`` the bench met 198 jumps that opened with
exactly two epochs free and 255 with more, 921 that stayed closed with one free and 748 with none,
and 241 under ``serialize``. It recovered to 121 epochs that a jump or return opened and
committed 188 such openers. The run fails when any of these counts is 0. When the same sequence
was a run of its own (run r07), two wrong versions of the RTL were tried on it and both failed:
one that ignores the opening by slot 0 when slot 1 holds a jump, and one that lets jumps open
epochs under ``serialize``. They were not tried again after the sequence moved into ``limit``.

Synthesis with the flow's settings:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flip-flops
     - cell area (um2)
   * - revision A
     - 47,427
     - 7,684
     - 6,451.8
   * - revision B
     - 48,192
     - 7,684
     - 6,536.8

Synthesis maps the whole block afresh, so most of the difference of 765 cells lies in logic
that the change does not touch. ``rat_epoch_ctrl`` alone grows from 423
to 435 cells when mapped for area, and from 453 to 523 cells against a 1,067 ps clock. The
layout ECO must therefore copy only the changed cones and never take the resynthesized
netlist whole.

Revision C
----------

Revision C adds ``CTRL`` bit 2, ``jump_epochs_off``: while it is 1 in the core, jumps and
returns open no epoch, as in revision A, and conditional branches keep revision B's rule with
``serialize`` at its own value. With bit 2 at 0 revision C is revision B at every port. Its
patches in ``eco/c/`` (RTL, bench and interface text) apply after revision B's, to copies under
``build/revc/``. The layout is a metal-only ECO on revision B's routed DEF: it takes spare cells
that revision A placed (the plan, Spare cells) and adds, removes, moves and resizes none.

The targets are in ``mk/revc.mk`` and ``mk/revc_bench.mk``:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``revc-patch``
     - the patched copy in ``build/revc/``, with revision B's patches and then revision C's
   * - ``revc-bench``, ``revc-bench-fail``, ``revc-traces``, ``revc-traces-fail``, ``revc-mutants``
     - revision C's bench and its checks (the verification notes, Revision C)
   * - ``revc-synth``
     - the flow's synthesis of the patched copy, the reference for equivalence and sign-off
   * - ``revc``
     - revision B (``eco``), then the patch, the routing session, the splice, the finish
       session and the GDS, into ``build/revc/final.{def,odb,v,spef,gds}``
   * - ``revc-equivalence``
     - the metal-only netlist against revision C's RTL, the taken spare flip-flops named after
       their registers in the compared copy
   * - ``revc-signoff``
     - sign-off of ``rat_c`` (``rat_1067_c`` at the faster grade), the equivalence, the supply
       wiring against revision A's, scan shift, reset values, SLVT share and the views

The patch (``scripts/revc_patch.py``) has three flip-flops, each an AO22 of its load term and
its hold term under its domain's reset, the read-back term in front of ``apb_prdata[2]``'s
port buffer, and the AND that revision B's cone now reads in place of the inverted
``serialize``. It finds every existing signal it reads by simulating revision B's netlist, so
the same script serves both grades; the proof then decides. ``flow/metal_eco.tcl`` rewires the
spares in a routing session of its own, holds every other net as special wiring and routes the
touched nets on M2 to M6; ``scripts/splice_def.py`` puts those nets back into revision B's DEF
and changes nothing else; ``flow/metal_finish.tcl`` checks the result and writes the database,
netlist and extraction. Revision C changes M1 to M6 and V1 to V5; sign-off's frozen check holds
the base layers, M7 to M9 and V6 to V8 against revision B's routed DEF, and a goal bars any
added, removed, moved or resized cell.

At 937.5 MHz the patch takes 17 spares and routes 35 nets; at 1066.7 MHz 19 spares and 39 nets,
with the AND by revision B's cone in an SLVT module. Run r14 gives the flow's figures and the
attempts at the faster grade, and r15 sign-off's.
