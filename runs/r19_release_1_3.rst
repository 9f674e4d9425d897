r19: release 1.3, both grades, from empty build folders at commit 209cc2b
=========================================================================

Each grade was built and signed off by one command in a fresh clone of commit 209cc2b whose
``build`` folder was empty::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4
    make signoff GRADE=1067 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4

Each command built revision A, then revision B on A's routed database, then revision C in metal on
B's, and signed off each with the project's checks and the hand-off views. The two ran side by
side, with one DRC draw at a time beside them for their first hour. They took 129 minutes (937.5
MHz) and 135 minutes (1066.7 MHz) and ended with exit codes 0 and 0; ``signoff/pending`` is empty.

Two earlier pairs of release runs did not count:

- At commit fc6d58d, before any record run, sign-off's record check failed the new power and
  wire length against release 1.2's ``runs/signoff.csv``. The first 937.5 MHz run there lost its
  sign-off process when the machine ran out of memory with validation runs beside it. The runs
  were stopped once the record check's failures were seen, and one sign-off process of a stopped
  run outlived it and wrote errors into the next run's log before it ended. The record runs then
  renewed the figures (``signoff run --record --only power,routing,slack,size`` and ``--only
  placement``, commit ed7e542).
- At commit ed7e542, ``rat`` and ``rat_1067`` gave SIGNOFF PASS, and ``rat_eco`` failed only the
  record check: its changed-cell count (91) had not been renewed (79 recorded). The runs were
  stopped, the ECO levels' goal figures recorded (``--record --only frozen,goals``, commit
  209cc2b: 91 and 56 for revision B, 0 for revision C) and both runs started again.

.. image:: r19_routed.png

.. image:: r19_gates.png

The first picture is revision A's routed layout at 937.5 MHz (``scripts/picture.tcl`` on the
release run's ``build/rat/final.def``); the second marks its 32 SRAM clock gates in green beside
the SRAMs' pin edges, with the spare cells in blue (``scripts/spare_picture.py --mark``).

Verdicts
--------

::

    SIGNOFF PASS rat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_1067: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_1067_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rat_1067_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

Sign-off's figures, with release 1.2's (r16; power under the locked settings, r17) in brackets.
Every figure equals ``runs/signoff.csv``, which the record check compared.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power
     - IR drop
     - SLVT
     - placed cells
   * - ``rat``
     - +59.5 ps (+38.3)
     - +7.4 ps (+8.6)
     - 98.68 mW (126.97)
     - 0.61% (0.74%)
     - 6.6% (4.8%)
     - 58,749
   * - ``rat_eco``
     - +59.1 ps (+38.3)
     - +7.4 ps (+8.6)
     - 98.68 mW (126.97)
     - 0.61% (0.74%)
     - 6.7% (4.9%)
     - 58,799
   * - ``rat_c``
     - +59.3 ps (+38.1)
     - +7.4 ps (+8.6)
     - 98.68 mW (126.98)
     - 0.61% (0.74%)
     - 6.7% (4.9%)
     - 58,799
   * - ``rat_1067``
     - +11.8 ps (+18.5)
     - +7.6 ps (+8.1)
     - 110.79 mW (144.25)
     - 0.66% (0.57%)
     - 7.5% (7.8%)
     - 59,579
   * - ``rat_1067_eco``
     - +11.8 ps (+26.5)
     - +7.6 ps (+8.1)
     - 110.80 mW (144.25)
     - 0.68% (0.57%)
     - 7.6% (8.0%)
     - 59,616
   * - ``rat_1067_c``
     - +9.7 ps (+25.6)
     - +7.6 ps (+8.2)
     - 110.81 mW (144.26)
     - 0.68% (0.57%)
     - 7.6% (8.0%)
     - 59,616

The worst setup path at 1066.7 MHz is the same on all three revisions: from ``wb_tag[6]`` through
its input buffer and 15 more cells into ``u_output.queue_q[1159]``, +11.8 ps (+9.7 ps on revision
C; the difference was not traced). The input budget of 469 ps counts from the
clock's arrival at a register at the mean (469.5 ps at SS), and the capturing register is clocked
at 414.6 ps, 55 ps earlier, where the tree of release 1.2 kept its registers within 29.9 ps of
each other at SS (r18).

Power by part
-------------

``make power-breakdown`` on each release run's power folder; the full tables are in
``runs/r19/NAME.csv`` (written by that target). Release 1.2's are r17's. Each release table
equals its record run's (commit ed7e542) to the last digit. The tables round the breakdown's
0.001 mW figures, so a total can differ by 0.01 mW from the figures above.

.. list-table:: 937.5 MHz, release 1.2 and 1.3 (mW)
   :header-rows: 1

   * - part
     - A 1.2
     - A 1.3
     - B 1.2
     - B 1.3
     - C 1.2
     - C 1.3
   * - SRAMs, Liberty internal (clock pins)
     - 80.93
     - 52.33
     - 80.93
     - 52.33
     - 80.93
     - 52.33
   * - SRAMs, switching and leakage
     - 2.15
     - 2.15
     - 2.15
     - 2.15
     - 2.15
     - 2.15
   * - SRAMs, fixed figure per SRAM
     - 19.20
     - 19.20
     - 19.20
     - 19.20
     - 19.20
     - 19.20
   * - clock tree, buffers
     - 5.49
     - 5.50
     - 5.49
     - 5.50
     - 5.49
     - 5.51
   * - clock tree, clock gates
     - 0.03
     - 0.31
     - 0.03
     - 0.31
     - 0.03
     - 0.31
   * - registers, u_output
     - 3.44
     - 3.46
     - 3.44
     - 3.46
     - 3.44
     - 3.46
   * - registers, g_free_list
     - 2.68
     - 2.68
     - 2.68
     - 2.68
     - 2.68
     - 2.68
   * - registers, u_dirty_array
     - 1.16
     - 1.16
     - 1.16
     - 1.16
     - 1.16
     - 1.16
   * - registers, u_input
     - 0.91
     - 0.94
     - 0.91
     - 0.94
     - 0.91
     - 0.94
   * - registers, u_commit_map
     - 0.55
     - 0.55
     - 0.55
     - 0.55
     - 0.55
     - 0.55
   * - registers, u_ready_table
     - 0.51
     - 0.51
     - 0.51
     - 0.51
     - 0.51
     - 0.51
   * - registers, other units
     - 0.75
     - 0.79
     - 0.75
     - 0.79
     - 0.75
     - 0.79
   * - logic, u_output
     - 2.48
     - 2.71
     - 2.48
     - 2.71
     - 2.48
     - 2.71
   * - logic, u_epoch_tables
     - 1.93
     - 1.80
     - 1.93
     - 1.80
     - 1.93
     - 1.80
   * - logic, g_free_list
     - 1.33
     - 1.24
     - 1.33
     - 1.24
     - 1.33
     - 1.24
   * - logic, u_input
     - 1.05
     - 1.13
     - 1.05
     - 1.13
     - 1.05
     - 1.13
   * - logic, u_ready_table
     - 0.61
     - 0.60
     - 0.61
     - 0.60
     - 0.61
     - 0.60
   * - logic, other units and ports
     - 1.71
     - 1.57
     - 1.71
     - 1.57
     - 1.71
     - 1.57
   * - spare cells
     - 0.06
     - 0.06
     - 0.06
     - 0.06
     - 0.06
     - 0.07
   * - total (power_mw)
     - 126.97
     - 98.68
     - 126.97
     - 98.68
     - 126.97
     - 98.69

.. list-table:: 1066.7 MHz, release 1.2 and 1.3 (mW)
   :header-rows: 1

   * - part
     - A 1.2
     - A 1.3
     - B 1.2
     - B 1.3
     - C 1.2
     - C 1.3
   * - SRAMs, Liberty internal (clock pins)
     - 91.97
     - 59.15
     - 91.97
     - 59.15
     - 91.97
     - 59.15
   * - SRAMs, switching and leakage
     - 2.16
     - 2.16
     - 2.16
     - 2.16
     - 2.16
     - 2.16
   * - SRAMs, fixed figure per SRAM
     - 21.92
     - 21.92
     - 21.92
     - 21.92
     - 21.92
     - 21.92
   * - clock tree, buffers
     - 6.32
     - 5.56
     - 6.32
     - 5.56
     - 6.32
     - 5.57
   * - clock tree, clock gates
     - 0.03
     - 0.35
     - 0.03
     - 0.35
     - 0.03
     - 0.35
   * - registers, u_output
     - 3.88
     - 3.69
     - 3.88
     - 3.69
     - 3.88
     - 3.69
   * - registers, g_free_list
     - 3.04
     - 3.04
     - 3.04
     - 3.04
     - 3.04
     - 3.04
   * - registers, u_dirty_array
     - 1.31
     - 1.31
     - 1.31
     - 1.31
     - 1.31
     - 1.31
   * - registers, u_input
     - 1.04
     - 1.05
     - 1.04
     - 1.05
     - 1.04
     - 1.05
   * - registers, u_commit_map
     - 0.62
     - 0.62
     - 0.62
     - 0.62
     - 0.62
     - 0.62
   * - registers, u_ready_table
     - 0.58
     - 0.57
     - 0.58
     - 0.57
     - 0.58
     - 0.57
   * - registers, other units
     - 0.89
     - 0.87
     - 0.89
     - 0.87
     - 0.89
     - 0.87
   * - logic, u_output
     - 2.88
     - 2.98
     - 2.88
     - 2.98
     - 2.88
     - 2.98
   * - logic, u_epoch_tables
     - 2.18
     - 2.20
     - 2.18
     - 2.20
     - 2.18
     - 2.20
   * - logic, g_free_list
     - 1.47
     - 1.48
     - 1.47
     - 1.48
     - 1.47
     - 1.48
   * - logic, u_input
     - 1.24
     - 1.30
     - 1.24
     - 1.30
     - 1.24
     - 1.30
   * - logic, u_ready_table
     - 0.76
     - 0.73
     - 0.76
     - 0.73
     - 0.76
     - 0.73
   * - logic, other units and ports
     - 1.87
     - 1.75
     - 1.88
     - 1.76
     - 1.88
     - 1.76
   * - spare cells
     - 0.07
     - 0.07
     - 0.07
     - 0.07
     - 0.07
     - 0.07
   * - total (power_mw)
     - 144.25
     - 110.79
     - 144.25
     - 110.80
     - 144.26
     - 110.81

Loop paths
----------

``make loop-paths`` on each layout, with the flow's extraction and with sign-off's slow-corner
extraction of the same layout (``LOOP_SPEF=.../parasitics/SS.spef``). Worst slack of each group,
search loop / allocation term / SRAM reads / SRAM gate enables. r18 explains the losses at
1066.7 MHz from the paths.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off's extraction
     - flow's extraction
     - release 1.2, sign-off's / flow's
   * - ``rat``
     - +85.3 / +83.8 / +164.2 / +461.1 ps
     - +78.1 / +72.0 / +156.9 / +449.8 ps
     - +74.9 / +75.2 / +107.5; +65.9 / +70.0 / +106.5
   * - ``rat_eco``
     - +85.0 / +66.6 / +164.4 / +444.7 ps
     - +77.8 / +48.7 / +157.1 / +433.6 ps
     - +74.8 / +40.0 / +107.5; +65.9 / +32.0 / +106.5
   * - ``rat_c``
     - +84.8 / +66.4 / +164.4 / +444.7 ps
     - +77.8 / +48.5 / +157.1 / +433.6 ps
     - +74.8 / +40.1 / +107.5; +65.9 / +33.0 / +106.5
   * - ``rat_1067``
     - +46.6 / +63.5 / +63.1 / +228.3 ps
     - +37.5 / +55.6 / +65.2 / +224.1 ps
     - +64.2 / +34.1 / +87.7; +56.9 / +25.5 / +82.3
   * - ``rat_1067_eco``
     - +46.5 / +29.8 / +63.1 / +225.0 ps
     - +37.3 / +20.5 / +65.2 / +212.1 ps
     - +64.1 / +44.6 / +87.8; +56.8 / +36.2 / +82.4
   * - ``rat_1067_c``
     - +46.5 / +25.4 / +63.1 / +225.0 ps
     - +37.3 / +18.5 / +65.2 / +212.1 ps
     - +64.1 / +19.2 / +87.8; +56.8 / +11.9 / +82.4

The sign-off extraction here is the record runs' (commit ed7e542, ``build/signoff/rec_NAME``) of
layouts byte-identical to the release runs'. At 937.5 MHz every group gained, and revision B's
allocation term now keeps the plan's 40 ps reserve at both extractions. At 1066.7 MHz the
search loop lost 17.6 ps and the SRAM reads 24.6 ps at sign-off's extraction, and revision B's
allocation term 14.8 ps, which leaves it below the reserve (r18 reads the paths: clock skew
between the launching and capturing registers, and a longer R-stage mux).

Clock tree
----------

From ``make clock-window`` in the release runs (revision A; the tree is frozen for B and C)::

    937  clk  slow registers  7675  insertion 420.0 to 452.6 ps  mean 431.5 ps  skew 32.6 ps
    937  clk  slow port registers 2241  worst +19.0 ps (u_commit.new_tag_q[12]$_SDFF_PP0_)  window 53.3 ps
    937  clk  fast registers  7675  insertion 236.9 to 277.5 ps  mean 244.9 ps  skew 40.5 ps
    937  clk  fast port registers 2241  worst +28.2 ps (u_output.g_stage[0].output_copy[152]$_SDFF_PP0_)  window 53.3 ps
    937  pclk slow registers    70  insertion 132.5 to 135.4 ps  mean 134.4 ps  skew 2.9 ps
    937  pclk slow port registers 52  worst -1.9 ps (u_apb.read_data[27]$_SDFFE_PP0P_)  window 500.0 ps
    937  pclk fast registers    70  insertion 69.5 to 72.8 ps  mean 71.7 ps  skew 3.3 ps
    937  pclk fast port registers 52  worst -2.2 ps (u_apb.read_data[27]$_SDFFE_PP0P_)  window 500.0 ps
    937  clk  slow SRAM clock pins 32  insertion 496.8 to 513.9 ps  mean 504.1 ps, +72.6 ps from the register mean
    937  clk  fast SRAM clock pins 32  insertion 266.9 to 276.1 ps  mean 272.7 ps, +27.7 ps from the register mean
    937  clk  slow SRAM clock gates 32  setup slack 449.8 ps at u_epoch_tables.g_set[0].g_port[2].u_sram.u_read_gate.u_icg/ENA
    937  clk  fast SRAM clock gates 32  hold slack 88.6 ps at u_epoch_tables.g_set[0].g_port[3].u_sram.u_write_gate.u_icg/ENA
    937  CLOCK WINDOW PASS
    1067  clk  slow registers  7675  insertion 408.4 to 457.2 ps  mean 427.7 ps  skew 48.8 ps
    1067  clk  slow port registers 2246  worst +27.9 ps (u_input.field_q[57]$_SDFFE_PP0P_)  window 46.9 ps
    1067  clk  fast registers  7675  insertion 224.8 to 259.3 ps  mean 239.7 ps  skew 34.6 ps
    1067  clk  fast port registers 2246  worst +18.7 ps (u_output.g_stage[0].read_copy[147]$_SDFF_PP0_)  window 46.9 ps
    1067  pclk slow registers    70  insertion 155.8 to 162.1 ps  mean 157.7 ps  skew 6.3 ps
    1067  pclk slow port registers 53  worst +4.4 ps (u_apb.dbg_index[1]$_SDFFE_PP0P_)  window 500.0 ps
    1067  pclk fast registers    70  insertion 86.0 to 91.8 ps  mean 87.7 ps  skew 5.8 ps
    1067  pclk fast port registers 53  worst +4.1 ps (u_apb.dbg_index[1]$_SDFFE_PP0P_)  window 500.0 ps
    1067  clk  slow SRAM clock pins 32  insertion 473.0 to 515.0 ps  mean 501.7 ps, +74.0 ps from the register mean
    1067  clk  fast SRAM clock pins 32  insertion 250.9 to 274.5 ps  mean 267.4 ps, +27.7 ps from the register mean
    1067  clk  slow SRAM clock gates 32  setup slack 224.1 ps at u_epoch_tables.g_set[1].g_port[4].u_sram.u_write_gate.u_icg/ENA
    1067  clk  fast SRAM clock gates 32  hold slack 82.2 ps at u_epoch_tables.g_set[1].g_port[2].u_sram.u_write_gate.u_icg/ENA
    1067  CLOCK WINDOW PASS

Views and project checks
------------------------

Revisions B and C were proved equivalent to their patched RTL (``eco_equivalence`` and
``revc_equivalence``, both EQUIVALENT). At 937.5 MHz the views' lift raised the setup tables of
``rcv_epoch[0]`` and ``rcv_epoch[1]`` by 1.6 and 1.9 ps at SS and 0.7 ps at FF on each revision;
at 1066.7 MHz it raised none.

Every project check of ``make signoff`` passed on each layout: scan shift through every chain,
the four-state reset check, the SLVT share, the clock window, the routed-layout check, the SRAM
feed check, revision B's equivalence and supply wiring (15,434 wires and shapes and 38,636 vias
equal to revision A's, against 15,384 and 38,465 in release 1.2, since the grid's narrower halo
keeps more straps), revision C's equivalence and frozen-mask checks, the views' SDC read back,
the views' timing against flat timing, and the GDS time and repeat checks. Each check on a bad
input failed as it must. From the 937.5 MHz log::

    VIEW LIFT: 2 check tables to lift, 3 inputs and 0 outputs reached by 62 output-to-output arcs
    VIEW TIMING PASS: build/rat/views slow: 854 ports, worst difference 1.27 ps at dsp_op[100]
    VIEW TIMING PASS: build/rat/views fast: 854 ports, worst difference 0.70 ps at dsp_valid[0]
    SUPPLY WIRING PASS: 15,434 wires and shapes, 38,636 vias equal
    vt share PASS: SLVT 6.6 % of 58749 cells, limit 32 % (build/rat/final.def)

and from the 1066.7 MHz log::

    VIEW TIMING PASS: build/rat_1067/views slow: 854 ports, worst difference 1.20 ps at apb_pready
    VIEW TIMING PASS: build/rat_1067/views fast: 854 ports, worst difference 0.70 ps at dsp_op[44]

The static drop's worst point at 937.5 MHz is no longer in port 7's pin channel: revision A reads
0.61%, at a clock buffer of a clock gate's tree (``clkbuf_2_1__f__008712_``, at 134.46, 32.4 um)
in port 3's channel, which keeps one strap of each net (plan, Power grid). At 1066.7 MHz it is
0.66% at such a buffer in the middle gap.

DRC draws
---------

The plan's further draws (``doc/plan.rst``, DRC coverage), seeds 2 to 13 on revisions A and C of
both grades and seeds 2 and 3 on revision B, ran on the working layouts of commit fc6d58d, which are
byte-identical to the release runs' (SHA-256 of each ``final.def`` and ``final.gds``), with ``make
drc-draws DRC_LEVEL=NAME DRC_SEEDS=N DRC_JOBS=2`` (seeds 2 to 11 on A and 2 to 10 on C, one or two
at a time beside the working and release runs) and ``DRC_JOBS=3`` (the rest, four at a time on an
otherwise idle machine). Each draw is a ``signoff run --only drc --seed N`` of its own; each judged
47 windows, and every one passed. The draw folders were copied beside the release runs' own, and
``make drc-coverage DRC_LEVEL=NAME`` counted the windows. ``runs/r19/drc_NAME.txt`` holds each
draw's verdict line and the count.

.. list-table::
   :header-rows: 1

   * - level
     - draws, all PASS
     - windows judged, of 231
   * - ``rat``
     - release, seeds 2 to 13
     - 189
   * - ``rat_1067``
     - release, seeds 2 to 13
     - 188
   * - ``rat_c``
     - release, seeds 2 to 13
     - 189
   * - ``rat_1067_c``
     - release, seeds 2 to 13
     - 188
   * - ``rat_eco``
     - release, seeds 2 and 3
     - 104
   * - ``rat_1067_eco``
     - release, seeds 2 and 3
     - 106

The README lists the 42 or 43 windows of each level that no draw judged. Revision B, whose base
is revision A's, gets its release draw and seeds 2 and 3, as the plan gives it (``DRC_JOBS=3``,
four draws at a time on an otherwise idle machine); the files of ``runs/r19/`` list the windows
that its draws did not judge. A first attempt at seeds 12 and 13 on A and 11 to 13 on C stopped when the
machine's disk filled with draw folders; those cut-off draws were deleted and run again from the
start.

Not checked
-----------

- Current density and electromigration, which the kit does not limit.
- Glitch power, which sign-off leaves out, and SRAM power beyond the macro Liberty and the
  limits' per-SRAM figure.
- Revision C's jump term by the new SLVT spares of the handshake module at 1066.7 MHz.
