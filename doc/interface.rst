Emerita-RAT interface
=====================

Emerita-RAT renames two decoded operations per cycle for the application core,
over 32 integer and 32 floating-point architectural registers, and recovers from
a mispredicted branch in one step. This note gives what is seen at the ports and
in the software-visible registers, fully enough to build a reference model that
matches the ports cycle by cycle. The design behind it is in the plan
(Emerita-RAT plan).

Notation
--------

Cycle *t* of a clock runs from its rising edge *t* to its rising edge *t+1*. A
value "in cycle *t*" is the value sampled at edge *t+1*. A transfer on a
valid/ready pair happens in cycle *t* when both are high in that cycle.
``PHYS_REGS`` is the number of physical registers per class (176, set by the
first synthesis as the plan describes) and ``N`` = ``PHYS_REGS`` - 32 is the
depth of each free list.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``dec_valid``
     - in
     - 2
     - slot *i* of the decode group is valid
   * - ``dec_op``
     - in
     - 300
     - slot 0 in bits 149:0, slot 1 in bits 299:150
   * - ``dec_ready``
     - out
     - 1
     - the unit takes a decode group in this cycle
   * - ``dsp_valid``
     - out
     - 2
     - slot *i* of the renamed group is valid
   * - ``dsp_op``
     - out
     - 380
     - slot 0 in bits 189:0, slot 1 in bits 379:190
   * - ``dsp_ready``
     - in
     - 1
     - dispatch takes the renamed group in this cycle
   * - ``cmt_valid``
     - in
     - 2
     - commit slot *i* retires an operation
   * - ``cmt_dst_valid``
     - in
     - 2
     - the retiring operation has a destination
   * - ``cmt_class``
     - in
     - 2
     - destination class, 0 integer, 1 floating point
   * - ``cmt_reg``
     - in
     - 10
     - destination register, slot *i* in bits 5i+4:5i
   * - ``cmt_new_tag``
     - in
     - 16
     - the destination's new tag, slot *i* in bits 8i+7:8i
   * - ``cmt_old_tag``
     - in
     - 16
     - the destination's old tag, slot *i* in bits 8i+7:8i
   * - ``cmt_epoch_open``
     - in
     - 2
     - the retiring operation opened an epoch (its renamed ``epoch_open`` bit)
   * - ``wb_valid``
     - in
     - 4
     - writeback port *j* carries a result
   * - ``wb_class``
     - in
     - 4
     - class of the written tag
   * - ``wb_tag``
     - in
     - 32
     - written tag, port *j* in bits 8j+7:8j
   * - ``rcv_valid``
     - in
     - 1
     - recovery to the epoch in ``rcv_epoch``
   * - ``rcv_epoch``
     - in
     - 3
     - the epoch that the mispredicted branch opened
   * - ``rcv_flush``
     - in
     - 1
     - return to the committed state
   * - ``apb_psel``
     - in
     - 1
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - APB3 write
   * - ``apb_paddr``
     - in
     - 12
     - APB3 byte address
   * - ``apb_pwdata``
     - in
     - 32
     - APB3 write data
   * - ``apb_prdata``
     - out
     - 32
     - APB3 read data
   * - ``apb_pready``
     - out
     - 1
     - APB3 ready
   * - ``apb_pslverr``
     - out
     - 1
     - APB3 error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - scan chain outputs

Every port but the clocks, resets and scan belongs to ``clk`` except the
``apb_`` ports, which belong to ``pclk``. The commit, writeback and recovery
inputs have no ready signal and are taken in every cycle in which the core
domain is out of reset. A field whose valid bit is 0 carries no defined value and is
not used: ``dec_op`` of an invalid slot, the ``cmt_`` fields of an invalid
slot, ``wb_class`` and ``wb_tag`` of an invalid port, and ``rcv_epoch``
without ``rcv_valid``.

Operation formats
-----------------

Slot 0 is older than slot 1 in every group. The class bit is 0 for integer and
1 for floating point. The register number and class select one of 64
architectural registers, index = 32 x class + register.

Decode operation (150 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 4:0
     - ``src1_reg``
     - first source register
   * - 5
     - ``src1_class``
     -
   * - 6
     - ``src1_valid``
     - the operation reads this source
   * - 13:7
     - ``src2_*``
     - second source, same layout
   * - 20:14
     - ``src3_*``
     - third source, same layout
   * - 25:21
     - ``dst_reg``
     - destination register
   * - 26
     - ``dst_class``
     -
   * - 27
     - ``dst_valid``
     - the operation writes a destination
   * - 30:28
     - ``kind``
     - 0 other, 1 conditional branch, 2 indirect jump, 3 return, 4 to 7 other
   * - 149:31
     - ``payload``
     - passed through unchanged

Renamed operation (190 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - ``src1_tag``
     - physical tag of the first source, 0 when the source is invalid
   * - 8
     - ``src1_ready``
     - the tag's value is written back (see Writeback), 0 when invalid
   * - 9
     - ``src1_class``
     - copied from decode
   * - 10
     - ``src1_valid``
     - copied from decode
   * - 21:11
     - ``src2_*``
     - second source, same layout
   * - 32:22
     - ``src3_*``
     - third source, same layout
   * - 37:33
     - ``dst_reg``
     - copied from decode
   * - 38
     - ``dst_class``
     - copied from decode
   * - 39
     - ``dst_valid``
     - copied from decode
   * - 47:40
     - ``dst_new_tag``
     - the tag allocated to the destination, 0 when invalid
   * - 55:48
     - ``dst_old_tag``
     - the destination's previous mapping, 0 when invalid
   * - 58:56
     - ``kind``
     - copied from decode
   * - 59
     - ``epoch_open``
     - the operation opened an epoch
   * - 62:60
     - ``epoch``
     - the epoch that holds this operation's mapping (the head when it was
       renamed); an operation with ``epoch_open`` opened ``epoch`` + 1 mod 8
   * - 70:63
     - ``branch_mask``
     - bit *e* is 1 when epoch *e* lies after ``tail`` and not after
       ``epoch``, at the cycle of renaming: the open epochs whose branches
       this operation depends on
   * - 189:71
     - ``payload``
     - decode bits 149:31, unchanged

A slot whose ``dsp_valid`` bit is 0 carries no defined value, nor does
``dsp_op`` while ``dsp_valid`` is 0.

Renaming
--------

The unit holds up to two decode groups in its input queue. ``dec_ready`` is
high in cycle *t* when, at the start of that cycle, the queue holds at most one
group, the core domain is out of reset and ``core_up`` is 1 (see Clock-domain
crossings). A group with ``dec_valid`` = 0 is not a
transfer.

The oldest group in the input queue is renamed in cycle *t* when every
condition below holds at the start of cycle *t*:

- no recovery or flush was presented in cycle *t* - 1, whether it is applied or
  ignored
- fewer than four groups are outstanding, counting every group renamed
  earlier that has neither transferred on dispatch by the end of cycle *t* - 1
  nor been discarded
- for each class, the valid destinations of that class in the group do not
  outnumber the free tags of the class
- *k* = 0, or ``live`` + *k* does not exceed the checkpoint limit, where *k*
  is the number of valid conditional branches in the group and ``live`` is the
  number of open epochs
- chicken bit ``throttle`` is 0, or no group was renamed in cycle *t* - 1
- chicken bit ``serialize`` is 0, or *k* = 0, or ``live`` = 1

Otherwise the group waits and is tried again in the next cycle. A group is
renamed whole. A group renamed in cycle *s* is offered on dispatch from cycle
*s* + 3, behind any older group that has not transferred, so a group that meets
no stall leaves the south edge four cycles after it was taken at the north
edge. Groups leave in the order they were taken. A group transferred on decode
in cycle *t* can be renamed at the earliest in cycle *t* + 1.

Each valid operation of a group renamed in cycle *s*, slot 0 first:

1. Looks up each valid source and, if ``dst_valid``, its destination register.
   The lookup of register *r* returns the newest mapping of *r* in the open
   epochs, searching from ``head`` back to ``tail``; within one epoch the
   later write wins. With no mapping in an open epoch it returns the committed
   map entry of *r*. A slot-1 lookup of the register that slot 0 writes returns
   slot 0's new tag.
2. Takes a new tag for a valid destination from the front of its class's free
   list. Slot 0 takes first.
3. Writes the mapping of its destination into the current epoch.
4. If it is a valid conditional branch (``kind`` = 1), opens an epoch: the
   current epoch advances by one, the new epoch starts with no mappings, and
   the free-list heads at that point, after the branch's own allocation, are
   saved for the new epoch.

The current epoch for slot 0 is ``head`` and for slot 1 it is ``head`` plus
one if slot 0 opened an epoch. At the end of cycle *s*, ``head`` has advanced
by *k*.

Source ready bits are given under Writeback. The ``branch_mask`` uses the
``tail`` of cycle *s*.

Epochs and checkpoint limit
---------------------------

``head`` and ``tail`` are epoch numbers 0 to 7 with a wrap bit; the open epochs
are ``tail`` to ``head``, and ``live`` = ``head`` - ``tail`` + 1 counts them
(1 to 8). After reset ``head`` = ``tail`` = 0 with no mappings, so every lookup
returns the committed map. The checkpoint limit takes values 3 to 8 (default 8).
Lowering it below ``live`` only stops new openings until commits bring
``live`` down.

Commit
------

Commit inputs presented in cycle *c* take effect at edge *c* + 2, for slot 0 and
then slot 1:

- with ``cmt_dst_valid``, the committed map entry of the register is set to
  ``cmt_new_tag`` and ``cmt_old_tag`` is pushed at the back of the class's
  free list, where it can be allocated from cycle *c* + 2
- with ``cmt_epoch_open``, ``tail`` advances by one, with or without a
  destination

A free tag is counted for the rename conditions from the cycle in which it can
be allocated. The core retires operations in order and never advances
``tail`` past ``head``.

Recovery and flush
------------------

A recovery presented in cycle *r* names the epoch *e* that the mispredicted
branch opened. The core presents it only after that branch has transferred on
dispatch, in an earlier cycle. It is applied in cycle *r* + 1 when *e* is open
and is not ``tail`` in that cycle, that is when 1 <= (*e* - ``tail``) mod 8 <=
``live`` - 1. It then takes effect at edge *r* + 2: ``head`` becomes *e*, the
mappings of epoch *e* are cleared, and the free-list heads return to the values
saved when *e* was opened. Epochs after *e* are closed, so their mappings are
never seen again, and an epoch starts with no mappings whenever it is opened. A
recovery naming any other epoch is ignored, and the ignored-recovery count in
``STATUS`` goes up by one at edge *r* + 2, saturating at 255.

A flush (``rcv_flush``) presented in cycle *f* returns the unit to the committed
state and is never ignored. Commits presented in the same cycle apply first. At
edge *f* + 2 ``head`` becomes ``tail``, every epoch's mappings are cleared, and
each free-list head is set to its tail minus ``N``, so exactly the tags of
uncommitted writers return to the free list. A flush presented with a recovery
in the same cycle wins, and the recovery is neither applied nor counted.

A flush keeps exactly the committed operations, so the core presents it in the
cycle of the last kept operation's commit or later:

- for an exception or interrupt, the faulting or interrupted operation is
  never committed, and the flush follows the commit of the operation before it
- for a mispredicted operation that opened no epoch (a jump, call or return),
  the operation itself is kept, and its commit is presented before the flush or
  in the same cycle

A flush presented ahead of a kept operation's commit breaks the protocol. It
returns that operation's new tag to the free list, so the tag can be allocated
again while the later commit maps the register to it, and the free list can
count one entry too many.

An applied recovery or a flush presented in cycle *r* discards every group
taken on decode in cycle *r* or earlier that has not transferred on dispatch by
the end of cycle *r*:

- ``dsp_valid`` is 0 in cycle *r* + 1, and no discarded group is offered later
- the first decode transfer renamed on the restored state is the first one in
  cycle *r* + 1 or later; ``dec_ready`` in cycle *r* + 1 is as the queue stood
  before the discard, and from cycle *r* + 2 it is high
- no group is renamed in cycle *r* + 1

An ignored recovery discards nothing, but no group is renamed in cycle *r* + 1.

Writeback
---------

Each writeback port carries one result per cycle. The ready table holds one bit
per tag and class, all 1 after reset. A tag's bit is cleared at the end of the
cycle that allocates it, and a writeback presented in cycle *w* sets its bit at
edge *w* + 2. When both meet on one edge, the clear wins.

A renamed group is looked up in the ready table in cycle *s* + 2, two cycles
after renaming. A valid source's ``ready`` bit is 1 when its tag's bit is set
after edge *s* + 2, or a writeback of the tag (with its class) was presented in
any cycle from *s* + 1 up to the cycle before the operation transfers on dispatch.
Dispatch must therefore apply every writeback presented in the transfer cycle
and later itself.

A writeback names the tag of a dispatched operation that is not discarded. An
operation discarded by a recovery or flush presented in cycle *r* may still
write back in cycle *r* or *r* + 1, and must not write back from cycle *r* + 2
on, so the core kills it in execution by its ``branch_mask`` (every
uncommitted operation on a flush) by then. The first group renamed on the
restored state is renamed in cycle *r* + 2 or later, so its allocation clears
the bit at edge *r* + 3 or later, on or after the late writeback sets it, and no
lookup of that group or a later one sees the late writeback. A writeback from
cycle *r* + 2 on can set the bit of a tag that is allocated again and mark its
consumers ready too early.

Registers
---------

The registers are 32 bits wide on the APB, at byte addresses in ``apb_paddr``.
Bits not listed read 0 and ignore writes. An address not listed reads 0,
ignores writes, and completes without error.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 14 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``throttle``: rename at most one group every two cycles; bit 1
       ``serialize``: a group holding a conditional branch waits until only
       one epoch is open
   * - 0x004
     - ``LIMIT``
     - RW
     - 8
     - bits 3:0: checkpoint limit; a write of ``apb_pwdata`` bits 3:0 below 3
       sets 3 and above 8 sets 8
   * - 0x008
     - ``STATUS``
     - RO, core
     - 0x10000
     - bits 7:0 ignored recoveries, bits 11:8 ``head`` (bit 11 wrap), bits
       15:12 ``tail`` (bit 15 wrap), bits 19:16 ``live``
   * - 0x00C
     - ``FREE``
     - RO, core
     - ``N`` in both
     - bits 8:0 free integer tags, bits 24:16 free floating-point tags
   * - 0x100 + 4 *i*
     - ``MAP[i]``
     - RO, core
     - *i* mod 32
     - bits 7:0 committed tag of architectural register *i* (0 to 31 integer,
       32 to 63 floating point)

``CTRL`` and ``LIMIT`` live on the APB side. Every access completes in its
first access cycle (no wait state), except a read of a register marked "core",
which is a debug read of core state and waits for the core as given below.

Clock-domain crossings
----------------------

Every synchronizer is two flip-flops in the receiving clock. All crossing state
is reset by the receiving domain's reset. The descriptions below fix the port
timing when both clocks run.

Control values
~~~~~~~~~~~~~~

The APB side holds ``CTRL`` and ``LIMIT`` and a pending flag, which is set by a
write to either register and at every ``pclk`` edge at which the synchronized
``core_up`` is 0, and is set by the APB reset. A four-phase handshake carries
the values with held data:

1. At a ``pclk`` edge where ``tx_req`` is 0, the synchronized acknowledge is 0
   and the pending flag is set, ``tx_data`` takes ``CTRL`` and ``LIMIT`` as they
   stood before the edge, ``tx_req`` rises and the flag clears (a write at the
   same edge sets it again).
2. The core synchronizes ``tx_req``. At the first ``clk`` edge at which the
   synchronized request is high, the third after the request rises, the core
   takes ``tx_data``, raises ``tx_ack`` and sets ``core_up``. The values steer
   renaming from the next cycle.
3. When the synchronized ``tx_ack`` is seen high, ``tx_req`` falls at that
   ``pclk`` edge; ``tx_ack`` falls at the first ``clk`` edge at which the
   synchronized request is low.

``core_up`` is 0 in core reset and rises with the first control value taken
after it. Until then the core renames nothing and ``dec_ready`` is 0. So a
core reset keeps the programmed values, and a write made during a core reset
is delivered when it ends. The core therefore needs ``pclk`` running and the
APB side out of reset to start.

Renaming after a core reset can start with the values of a handshake that was
in flight when the reset began. A value written before or during the reset then
arrives with the next handshake. With both clocks running and neither domain in
reset, a value written to ``CTRL`` or ``LIMIT`` steers renaming at most six
``pclk`` cycles and four ``clk`` cycles after the write completes.

Debug reads
~~~~~~~~~~~

A debug read is an APB read of ``STATUS``, ``FREE`` or ``MAP[i]``. It waits in
its access phase, with ``apb_pready`` low, until no earlier read is in flight
(``dbg_req`` 0 and its synchronized acknowledge 0); at a normal rate it shows
four wait states.

1. At the first ``pclk`` edge of its access phase with no read in flight, if
   the synchronized ``core_up`` is 1, ``dbg_req`` rises with the register index
   (``apb_paddr`` bits 7:2 and whether it is a ``MAP`` entry) held beside it.
   If the synchronized ``core_up`` is 0, no request is raised and the read
   completes in the next cycle with the error.
2. The core synchronizes ``dbg_req``. At the first ``clk`` edge at which the
   synchronized request is high, the third after the request rises, the core
   takes the register's value into a holding register and raises ``dbg_ack``.
   It lowers ``dbg_ack`` at the first edge at which the synchronized request
   is low. The holding register keeps its value through a core reset, so a
   value taken before a reset is never replaced by 0 without an error.
3. At the ``pclk`` edge where the synchronized ``dbg_ack`` is seen high, the
   APB side copies the held value and lowers ``dbg_req``. ``apb_pready`` is
   high in the next cycle, for exactly one cycle.

The read completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0 when the
synchronized ``core_up`` is 0 at any ``pclk`` edge of its access phase, or in
the cycle in which ``apb_pready`` is high. Otherwise ``apb_prdata`` carries the
value taken by the core. All twelve address bits are decoded, so an address
with bits 1:0 not 0 is not listed. ``apb_pready`` is high only in an access
phase, and ``apb_pslverr`` only with it.

After an APB reset the synchronizers start at 0, so a debug read in the first
two cycles finds ``core_up`` 0 and completes with the error, and the control
values are sent twice in a row.

Resets
------

``rst_n`` and ``presetn`` each pass through a two-flip-flop synchronizer in their
own clock. A clock edge at which the synchronizer output was low in the cycle
before resets that domain. The first such edge comes two edges after the
first edge that samples the reset low, and the last one comes one edge after
the first edge that samples it high. Whatever the ports of that domain present
in a cycle that ends at a resetting edge is ignored, and no transfer completes
at such an edge, so ``dec_ready`` and ``dsp_valid`` are 0 in every such
cycle. An APB access whose setup phase falls in the last such cycle completes
normally in its access phase.

A domain is reset only at edges of its own clock, and its state is undefined
until its first resetting edge. Each reset must therefore stay low while its
own clock gives at least three edges. ``rst_n`` must also stay low while
``pclk`` gives three edges, so that the APB side sees every core reset, and at
power-up it must not rise before the APB side has been reset. A debug read
needs ``clk``: one made while ``clk`` is stopped, or before the core domain's
first reset, can wait in its access phase until ``clk`` runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - core alone
     - The pipeline, input and output queues empty. The committed map is the
       identity (register *i* of a class maps to tag *i*), each free list holds
       tags 32 to ``PHYS_REGS`` - 1 in order, every ready bit is 1, ``head`` =
       ``tail`` = 0 and the ignored-recovery count is 0. ``dsp_valid`` and
       ``dec_ready`` are 0 while in reset, and ``dec_ready`` stays 0 until the
       control values arrive again. ``CTRL`` and ``LIMIT`` keep their values, and
       debug reads complete with ``apb_pslverr``.
   * - APB alone
     - ``CTRL`` and ``LIMIT`` return to 0 and 8 and are sent to the core like
       any write. ``apb_pready`` is 0 while in reset. An access in progress is
       dropped. Renaming goes on.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - mapping written by group *n* and read by group *n* + 1 in the next cycle
     - group *n* + 1 sees it; epoch tables written on the edge of the read are
       bypassed inside the unit
   * - two slots of one group write one register
     - slot 1's mapping is the newer one; slot 1's lookup of it returns slot
       0's new tag
   * - commit and recovery in one cycle
     - the commit applies; the recovery's range check uses ``tail`` before the
       commit
   * - commit and flush in one cycle
     - the commit applies first, then the flush
   * - two recoveries in consecutive cycles
     - the second is checked against the state the first left; one naming an
       epoch after the restored ``head`` is ignored
   * - recovery and flush in one cycle
     - the flush applies and the recovery is dropped uncounted
   * - allocation clear and writeback set of one tag on one edge
     - the clear wins
   * - writeback of a discarded operation in cycle *r* + 1 and reallocation
       of its tag by the first group renamed after the recovery
     - the allocation's clear wins, and the new owner's consumers are not ready
   * - flush and the commit of the mispredicted operation in one cycle
     - the commit applies first, so its new tag stays mapped and its old tag
       is freed
   * - writeback during the ready lookup or in the output queue
     - reflected, as given under Writeback
   * - commit push and allocation of one free list in one cycle
     - the allocation sees only tags pushed at earlier edges
   * - APB write to ``CTRL`` or ``LIMIT`` while a handshake is in flight
     - the register updates at once; the core gets the value in the next
       handshake
   * - APB write during a core reset
     - completes normally and is delivered when the core reset ends
   * - debug read across a core reset
     - completes with ``apb_pslverr`` as given under Debug reads

Scan
----

``scan_en`` high shifts every chain by one bit per edge of its clock. Chains 0
to 7 hold the ``clk`` flip-flops and chain 8 the ``pclk`` ones. In functional
mode ``scan_en`` is 0 and ``scan_out`` carries no defined value; the RTL ties
it to 0 and the chains are stitched after placement.
