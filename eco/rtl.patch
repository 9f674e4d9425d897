--- a/rtl/rat_pkg.sv
+++ b/rtl/rat_pkg.sv
@@ -10,6 +10,8 @@
   localparam int PAYLOAD_BITS = 119;
   localparam int FIELD_BITS = 31;                // register numbers, classes, valid bits and kind
   localparam int KIND_BRANCH = 1;
+  localparam int KIND_JUMP = 2;
+  localparam int KIND_RETURN = 3;
 
   // DECODE OPERATION
   typedef struct packed {
--- a/rtl/rat_epoch_ctrl.sv
+++ b/rtl/rat_epoch_ctrl.sv
@@ -63,6 +63,7 @@
   // GROUP DECODE
   logic [1:0] has_destination;
   logic [1:0] branch;
+  logic [1:0] jump;                                  // indirect jump or return
   logic [1:0] need_integer;
   logic [1:0] need_float;
 
@@ -72,6 +73,7 @@
     for (int slot = 0; slot < SLOTS; slot++) begin
       has_destination[slot] = head_slot_valid[slot] & head_op[slot].destination.valid;
       branch[slot] = head_slot_valid[slot] & (head_op[slot].kind == 3'(KIND_BRANCH));
+      jump[slot] = head_slot_valid[slot] & ((head_op[slot].kind == 3'(KIND_JUMP)) | (head_op[slot].kind == 3'(KIND_RETURN)));
       take[0][slot] = has_destination[slot] & ~head_op[slot].destination.register_class;
       take[1][slot] = has_destination[slot] & head_op[slot].destination.register_class;
       need_integer = need_integer + {1'b0, take[0][slot]};
@@ -84,6 +86,10 @@
   // stays a local change.
   logic [1:0] opens;
   logic [1:0] opened_count;
+  logic [1:0] branch_count;
+  logic spare_two;                                   // limit - live >= 2
+  logic spare_three;                                 // limit - live >= 3
+  logic jump_allowed;
   logic room_integer;
   logic room_float;
   logic room_epochs;
@@ -91,7 +97,15 @@
   logic serialize_ok;
 
   always_comb begin
-    opens = branch;
+    branch_count = {1'b0, branch[0]} + {1'b0, branch[1]};
+
+    // A jump or return opens an epoch only when two stay free for it, and never holds its group
+    // back. The compare reads registers alone and settles in parallel with the kind decode.
+    spare_two = ({1'b0, live_q} + 5'd2) <= {1'b0, core_limit};
+    spare_three = ({1'b0, live_q} + 5'd3) <= {1'b0, core_limit};
+    jump_allowed = ~core_chicken[1];
+    opens[0] = branch[0] | (jump[0] & jump_allowed & spare_two);
+    opens[1] = branch[1] | (jump[1] & jump_allowed & (opens[0] ? spare_three : spare_two));
     opened_count = {1'b0, opens[0]} + {1'b0, opens[1]};
 
     room_integer = (need_integer == 2'd0)
@@ -100,10 +114,10 @@
     room_float = (need_float == 2'd0)
                | ((need_float == 2'd1) & (free_float != 9'd0))
                | ((need_float == 2'd2) & (free_float[8:1] != 8'd0));
-    // A group that opens nothing proceeds even when a lowered limit is below live.
-    room_epochs = (opened_count == 2'd0) | (({1'b0, live_q} + {3'b0, opened_count}) <= {1'b0, core_limit});
+    // A group without a conditional branch proceeds even when a lowered limit is below live.
+    room_epochs = (branch_count == 2'd0) | (({1'b0, live_q} + {3'b0, branch_count}) <= {1'b0, core_limit});
     throttle_ok = ~core_chicken[0] | ~renamed_q;
-    serialize_ok = ~core_chicken[1] | (opened_count == 2'd0) | (live_q == 4'd1);
+    serialize_ok = ~core_chicken[1] | (branch_count == 2'd0) | (live_q == 4'd1);
 
     rename = head_valid
            & core_up
