--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -8,10 +8,13 @@
 matches the ports cycle by cycle. The design behind it is in the plan
 (Emerita-RAT plan).
 
-This is revision B. Unlike revision A, in which only conditional branches open
+This is revision C. Unlike revision A, in which only conditional branches open
 speculation epochs, an indirect jump or a return also opens one while enough
-epochs are free (see Renaming). Ports, formats and registers are those of
-revision A.
+epochs are free (see Renaming), as in revision B. Revision C adds ``CTRL`` bit
+2, ``jump_epochs_off``, which stops jumps and returns from opening epochs
+without serializing conditional branches (see Registers). With bit 2 at 0,
+revision C behaves as revision B, cycle for cycle at every port. Ports and
+formats are those of revision A.
 
 Notation
 --------
@@ -342,7 +345,7 @@
 
 A valid conditional branch (``kind`` = 1) always opens an epoch. A valid
 indirect jump (``kind`` = 2) or return (``kind`` = 3) opens one when
-``serialize`` is 0 and limit - ``live`` - *m* >= 2, where *m* is the number of
+``serialize`` is 0, ``jump_epochs_off`` is 0 and limit - ``live`` - *m* >= 2, where *m* is the number of
 epochs opened by older operations of its own group (0 for slot 0, 0 or 1 for
 slot 1) and ``live`` and the limit are taken at the start of cycle *s*.
 Otherwise it opens none and is renamed like any other operation. A jump or
@@ -488,7 +491,9 @@
      - 0
      - bit 0 ``throttle``: rename at most one group every two cycles; bit 1
        ``serialize``: a group holding a conditional branch waits until only
-       one epoch is open, and jumps and returns open no epoch
+       one epoch is open, and jumps and returns open no epoch; bit 2
+       ``jump_epochs_off``: jumps and returns open no epoch, and conditional
+       branches are not serialized by it (see below)
    * - 0x004
      - ``LIMIT``
      - RW
@@ -517,6 +522,21 @@
 first access cycle (no wait state), except a read of a register marked "core",
 which is a debug read of core state and waits for the core as given below.
 
+``CTRL`` bit 2, ``jump_epochs_off``, is new in revision C. It resets to 0 with
+the APB reset and reads back as written. While the value in the core is 1, a
+jump or a return opens no epoch and is renamed like any other operation, as in
+revision A, and a conditional branch is renamed as in revision B, with
+``serialize`` at its own value. The bit travels to the core in the control
+handshake with the other bits of ``CTRL`` and with ``LIMIT``, so a write steers
+renaming within the bound given under Control values, and every group renamed
+from that cycle on sees it. A write of the bit while a handshake is in flight
+reaches the core with the next handshake, like any other write. A core reset
+keeps the bit on the APB side, and it is sent again when the core reset ends,
+so renaming after the core reset starts with the value last written. An APB
+reset clears it and sends the 0 to the core like any write. Revisions A and B
+store only bits 1:0 of ``CTRL``: they ignore a write of bit 2 and return it as
+0.
+
 Clock-domain crossings
 ----------------------
 
