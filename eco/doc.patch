--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -8,6 +8,11 @@
 matches the ports cycle by cycle. The design behind it is in the plan
 (Emerita-RAT plan).
 
+This is revision B. Unlike revision A, in which only conditional branches open
+speculation epochs, an indirect jump or a return also opens one while enough
+epochs are free (see Renaming). Ports, formats and registers are those of
+revision A.
+
 Notation
 --------
 
@@ -116,7 +121,7 @@
    * - ``rcv_epoch``
      - in
      - 3
-     - the epoch that the mispredicted branch opened
+     - the epoch that the mispredicted operation opened
    * - ``rcv_flush``
      - in
      - 1
@@ -278,8 +283,8 @@
    * - 70:63
      - ``branch_mask``
      - bit *e* is 1 when epoch *e* lies after ``tail`` and not after
-       ``epoch``, at the cycle of renaming: the open epochs whose branches
-       this operation depends on
+       ``epoch``, at the cycle of renaming: the open epochs whose opening
+       operations this operation depends on
    * - 189:71
      - ``payload``
      - decode bits 149:31, unchanged
@@ -330,14 +335,30 @@
 2. Takes a new tag for a valid destination from the front of its class's free
    list. Slot 0 takes first.
 3. Writes the mapping of its destination into the current epoch.
-4. If it is a valid conditional branch (``kind`` = 1), opens an epoch: the
-   current epoch advances by one, the new epoch starts with no mappings, and
-   the free-list heads at that point, after the branch's own allocation, are
-   saved for the new epoch.
+4. If it opens an epoch (see below), the current epoch advances by one, the
+   new epoch starts with no mappings, and the free-list heads at that point,
+   after the operation's own allocation, are saved for the new epoch. The
+   renamed ``epoch_open`` bit is 1 for exactly these operations.
+
+A valid conditional branch (``kind`` = 1) always opens an epoch. A valid
+indirect jump (``kind`` = 2) or return (``kind`` = 3) opens one when
+``serialize`` is 0 and limit - ``live`` - *m* >= 2, where *m* is the number of
+epochs opened by older operations of its own group (0 for slot 0, 0 or 1 for
+slot 1) and ``live`` and the limit are taken at the start of cycle *s*.
+Otherwise it opens none and is renamed like any other operation. A jump or
+return never delays its group, and it is not counted in *k*. A lowered limit
+can make the left side negative, and then no jump or return opens an epoch.
+
+For example, with a limit of 8 and ``live`` = 6, a group of two returns opens
+one epoch, in slot 0. With ``live`` = 5 it opens two. A group of a return and
+a conditional branch with ``live`` = 7 renames, and only the branch opens an
+epoch.
 
 The current epoch for slot 0 is ``head`` and for slot 1 it is ``head`` plus
 one if slot 0 opened an epoch. At the end of cycle *s*, ``head`` has advanced
-by *k*.
+by the number of epochs the group opened. Because a jump or return leaves at
+least one epoch free, a conditional branch behind it waits only for older
+operations to commit.
 
 Source ready bits are given under Writeback. The ``branch_mask`` uses the
 ``tail`` of cycle *s*.
@@ -372,29 +393,33 @@
 ------------------
 
 A recovery presented in cycle *r* names the epoch *e* that the mispredicted
-branch opened. The core presents it only after that branch has transferred on
-dispatch, in an earlier cycle. It is applied in cycle *r* + 1 when *e* is open
-and is not ``tail`` in that cycle, that is when 1 <= (*e* - ``tail``) mod 8 <=
-``live`` - 1. It then takes effect at edge *r* + 2: ``head`` becomes *e*, the
-mappings of epoch *e* are cleared, and the free-list heads return to the values
-saved when *e* was opened. Epochs after *e* are closed, so their mappings are
-never seen again, and an epoch starts with no mappings whenever it is opened. A
-recovery naming any other epoch is ignored, and the ignored-recovery count in
-``STATUS`` goes up by one at edge *r* + 2, saturating at 255.
+branch, jump or return opened. The core presents it only after that branch,
+jump or return has transferred on dispatch, in an earlier cycle. It is applied
+in cycle *r* + 1 when *e* is open and is not ``tail`` in that cycle, that is
+when 1 <= (*e* - ``tail``) mod 8 <= ``live`` - 1. It then takes effect at edge
+*r* + 2: ``head`` becomes *e*, the mappings of epoch *e* are cleared, and the
+free-list heads return to the values saved when *e* was opened. Epochs after
+*e* are closed, so their mappings are never seen again, and an epoch starts
+with no mappings whenever it is opened. A recovery naming any other epoch is
+ignored, and the ignored-recovery count in ``STATUS`` goes up by one at edge
+*r* + 2, saturating at 255.
 
 A flush (``rcv_flush``) presented in cycle *f* returns the unit to the committed
 state and is never ignored. Commits presented in the same cycle apply first. At
 edge *f* + 2 ``head`` becomes ``tail``, every epoch's mappings are cleared, and
 each free-list head is set to its tail minus ``N``, so exactly the tags of
 uncommitted writers return to the free list. A flush presented with a recovery
-in the same cycle wins, and the recovery is neither applied nor counted.
+in the same cycle wins, and the recovery is neither applied nor counted. A
+mispredicted jump or return whose renamed ``epoch_open`` bit is 0 is recovered
+by a flush.
 
 A flush keeps exactly the committed operations, so the core presents it in the
 cycle of the last kept operation's commit or later:
 
 - for an exception or interrupt, the faulting or interrupted operation is
   never committed, and the flush follows the commit of the operation before it
-- for a mispredicted operation that opened no epoch (a jump, call or return),
+- for a mispredicted operation that opened no epoch (a jump, call or return
+  whose ``epoch_open`` bit is 0),
   the operation itself is kept, and its commit is presented before the flush or
   in the same cycle
 
@@ -463,7 +488,7 @@
      - 0
      - bit 0 ``throttle``: rename at most one group every two cycles; bit 1
        ``serialize``: a group holding a conditional branch waits until only
-       one epoch is open
+       one epoch is open, and jumps and returns open no epoch
    * - 0x004
      - ``LIMIT``
      - RW
