Emerita-RAT verification
========================

The unit is verified by one self-checking testbench, ``rat_tb``, that drives the
design and a reference model with the same inputs and compares every output that
the interface specification defines, in every cycle. The model is written from
the Emerita-RAT interface note alone, never from the RTL. The bench runs in
Verilator and in the four-state simulator with the same results, cycle for
cycle.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``tb/rat_model.sv``
     - package ``rat_model_pkg``: the port bundles and the reference model
       class ``rat_model``
   * - ``tb/rat_traffic.sv``
     - package ``rat_traffic_pkg``: a seeded random source and the traffic
       class ``rat_traffic``, which acts as decode, dispatch, commit, writeback
       and the recovery source
   * - ``tb/rat_tb.sv``
     - the top: clocks, the design as ``dut``, the APB master, the comparison,
       the runs and the final check

``PHYS_REGS`` is a single localparam at the top of ``rat_tb`` (176, as in the RTL). The model
and the traffic take it as a class parameter, and the design keeps its own
default.

The core clock period comes from ``+period_ns`` and ``pclk`` runs at 10 ns.
Half periods are rounded to whole picoseconds. At 1.066667 ns the core half
period is 533 ps, so ``clk`` rises on odd picoseconds and ``pclk`` on even ones,
and no rising edges of the two clocks meet. Every synchronizer in the model is
then sampled unambiguously.

Each clock has one process that advances the model at the rising edge, takes
the next inputs from the traffic or the APB master, and drives them with
nonblocking assignments. The design's outputs are compared at the falling edge
of their clock. The generators read the model state for the coming cycle, so
they know exactly which group transfers and whether a recovery will be applied.
The core side, the APB side and the test sequences each draw from their own
random source. Stimulus therefore does not depend on the simulator's process
order.

The bench is built from the RTL, ``models/fakeregfile_64x64.v``, the kit's
sequential cell models (for the clock gate) and then ``tb/rat_model.sv``,
``tb/rat_traffic.sv`` and ``tb/rat_tb.sv``, in that order, with ``rat_tb`` as
the top. ``+test=NAME`` selects a run, ``+seed=N`` its traffic seed (default 1),
and ``+trace=CYCLE`` prints the model state in every cycle from ``CYCLE`` on.
The twelve runs below take about 4 s together in Verilator.

Reference model
---------------

The model keeps the state that the interface note describes and applies, at
each ``clk`` edge, what the note assigns to that edge:

- the input queue of two groups and ``dec_ready``, the rename conditions, and
  the output queue with groups offered from cycle *s* + 3
- lookups searched newest-first from ``head`` to ``tail`` per epoch, the
  committed map fallback, and the slot-1 override of slot 0's destination
- one FIFO free list per class of depth ``N`` = ``PHYS_REGS`` - 32, with the
  heads saved at each opened epoch, so tags come out in FIFO order
- commit effects at edge *c* + 2, recovery range check in cycle *r* + 1 with its
  effects and discards at edge *r* + 2, flush after the commits of its cycle,
  and the saturating ignored-recovery count
- the ready table (writeback sets at *w* + 2, allocation clear wins), and source
  ready bits that also collect every writeback from *s* + 1 until the transfer
- the reset synchronizers, with every input ignored in a cycle that ends at a
  resetting edge, and ``dec_ready`` and ``dsp_valid`` low in those cycles
- the APB side register by register: ``CTRL``, ``LIMIT`` with its clamp, the
  pending flag, the four-phase control handshake, ``core_up``, and the debug
  read request and acknowledge, each crossing through two flip-flops in the
  receiving clock and reset by the receiving domain's reset
- the core's debug holding register, which a core reset leaves alone, and the
  read error, which follows the synchronized ``core_up`` over the access phase

A debug read therefore has one expected outcome even when a core reset lands
after the core took the value and before the APB side copied it. The read
returns the value taken before the reset when the synchronized ``core_up`` is
1 throughout its access phase, the ``apb_pready`` cycle included, and the error
with ``apb_prdata`` = 0 otherwise.

Comparison
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - compared
   * - ``dec_ready``, ``dsp_valid``
     - every ``clk`` cycle from the third edge after time zero
   * - ``dsp_op``
     - each slot whose ``dsp_valid`` bit is 1, all 190 bits
   * - ``apb_pready``
     - every ``pclk`` cycle from the third edge after time zero, and 0 outside
       access cycles and in cycles that end at a resetting ``pclk`` edge
   * - ``apb_pslverr``
     - every ``pclk`` cycle from the third edge, and 0 in every cycle where
       ``apb_pready`` is 0
   * - ``apb_prdata``
     - when ``apb_pready`` is high in the access cycle of a read

Comparisons use four-state inequality, so an unknown bit on a compared output
fails. A mismatch prints the cycle, the port, both values and, for ``dsp_op``,
every field of both operations, then ``BENCH FAIL``, and ends the run with
``$error``.

Traffic rules
-------------

The traffic keeps its own view of dispatched operations in order, like a
reorder buffer, and only ever presents legal inputs:

- writeback only of tags of dispatched, not discarded operations, from the
  cycle after the transfer, each once
- commit in order, slot 0 first (a single commit sometimes in slot 1), after the
  writeback, with ``cmt_dst_valid``, tags and ``cmt_epoch_open`` taken from the
  renamed operation and random values in fields that the slot does not use
- recovery only to the epoch opened by a dispatched branch whose commit has not
  been presented in an earlier cycle, after which every younger operation
  leaves the view, including those transferring in the same cycle
- flush at any time, after which every operation not committed by that cycle
  leaves the view
- inputs of cycles that end at a resetting edge carry random valid bits

Defined illegal inputs are injected as well: recoveries to an epoch outside the
live range (always ignored and counted), a recovery in the same cycle as a
flush, and a second recovery in the next cycle. Idle ports carry random data.

Runs
----

Every run uses a fixed seed and ends with a drain and a final check. Decode
stops, dispatch, writeback and commit finish every operation, and the bench
then reads ``STATUS`` (one live epoch), ``FREE`` (``N`` in both classes) and
eight ``MAP`` entries against the architectural map that the traffic kept from
its commits. A run also fails when no group is dispatched for 600 cycles while
work is outstanding, or after 30,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - plusargs
     - stimulus
     - review finding
   * - ``+test=workload``
     - dispatch always ready, two operations per group, a conditional branch
       every eighth operation, writeback two and commit eight cycles after
       dispatch, no recovery. Prints ``FIGURE ops_per_cycle`` over a 2,000-cycle
       window after 200 cycles of warm-up
     -
   * - ``+test=random +seed=1``, ``+seed=2``
     - everything at once: dispatch back-pressure, gaps and withdrawn decode
       groups, single-slot groups, recoveries, flushes, out-of-range and
       double recoveries, and random ``CTRL``, ``LIMIT`` and debug reads beside
       the traffic
     -
   * - ``+test=recovery``
     - a random phase heavy in recoveries and flushes while dispatch holds back,
       300 cycles of out-of-range recoveries that saturate the ignored count,
       then a sweep of 0 to 9 held cycles with a recovery, a flush, a recovery
       then a flush, two recoveries and a recovery then an out-of-range one, so
       discarded groups stand in every stage and in the output queue
     - DR4, DR6
   * - ``+test=exhaust``
     - long commit latency so both free lists and all epochs run out, then one
       class alone, then recoveries and flushes while the lists are empty
     -
   * - ``+test=limit``
     - ``LIMIT`` writes of every value 0 to 15 in mid-traffic, in order and
       shuffled, each read back against the clamp, lowering below the live count
       where it stands higher, and ``CTRL`` values 0 to 3
     - DR5
   * - ``+test=core_reset``
     - control values programmed, core reset alone in mid-traffic, writes during
       the reset, an out-of-range recovery and a decode group in the first cycle
       after it, 28 debug reads with the reset starting 0 to 54 cycles after the
       read, and 8 reads started during a reset. Eight of the 28 reads have the
       reset between the core's take and the APB copy, four ending with the
       error and four with the value
     - DR7, DR8
   * - ``+test=apb_reset``
     - APB reset alone in mid-traffic at 12 offsets into a run of accesses, with
       the next access set up in the first cycle after the reset, and ``CTRL`` and
       ``LIMIT`` read back at their defaults
     -
   * - ``+test=apb``
     - every register, all 64 ``MAP`` entries, unlisted and unaligned
       addresses, writes to read-only registers, unused write bits,
       back-to-back debug reads, and writes during a handshake
     - DR8
   * - ``+test=bypass``
     - groups every cycle on one, two and four registers, so each group reads
       what the previous one wrote, in every slot and lookup port combination
     - DR3
   * - ``+test=nodest``
     - branches, stores, jumps and returns without destinations committing in
       both slots and in slot 1 alone
     - DR1
   * - ``+test=wakeup``
     - three registers, writeback one to eight cycles after dispatch, decode gaps
       and dispatch held back, so producers write back in every cycle from the
       consumer's S stage to its transfer
     - DR2

The end of each run prints a tally of writebacks that met a waiting source, by
cycles after the consumer was renamed (0 is its S stage, 7 stands for seven or
more), and the number of debug reads with a core reset between the core's take
and the APB copy, by outcome.

Interpretations
---------------

Where the interface note leaves a case open, the model takes these readings:

- A group without a conditional branch is not held by the checkpoint limit,
  because lowering the limit below ``live`` only stops new openings.
- A debug read that is still in flight when a later read reaches its first
  access cycle makes the later read start at the first edge of its access at
  which ``dbg_req`` and the synchronized acknowledge are both 0. Its error
  window starts at its first access cycle.
- The ignored-recovery count changes at edge *r* + 2, like an applied recovery.

Not checked
-----------

- Scan shift and ``scan_out``, which the scan simulation covers.
- Timing, and the netlists, which sign-off runs with this bench.
- ``dsp_op`` of invalid slots, and ``apb_prdata`` of writes and of cycles with
  ``apb_pready`` low, which the specification leaves free.
- The workload figure is printed and not judged by the bench.
- Clock edges that meet, and reset pulses shorter than three ``pclk`` periods.

Coverage and mutants
--------------------

Sign-off measures coverage and draws mutants from the RTL over all twelve runs; ``make ci``
runs both on every landing.

- Coverage: 100% of lines and 100% of branches (sign-off coverage check, run at commit
  13fcf0c). No exclusion is needed.
- Mutants: the bars of 26 of 30 over all modules and 14 of 20 in control logic are met. One
  mutant survives every run: mutant 19 inverts the reset value of the slot-1 dirty bit of one
  register in epoch column 2 (``rtl/rat_dirty_array.sv``, the reset branch). Epoch 2 becomes
  open only through an opening, a recovery or a flush, and each of these clears its column
  first, so no input sequence can observe the reset value of that column. The prover did not
  decide it within its time, so it stays listed as a survivor rather than as proved equivalent.
  Only the reset value of column 0, the epoch that is open after reset, can be observed, and
  mutants there are caught.
