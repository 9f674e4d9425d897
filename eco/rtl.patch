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
@@ -85,6 +87,9 @@
   logic [1:0] opens_term;
   logic [1:0] opens;
   logic [1:0] branch_count;
+  logic spare_two;                                   // limit - live >= 2
+  logic spare_three;                                 // limit - live >= 3
+  logic jump_allowed;
   logic room_integer;
   logic room_float;
   logic room_epochs;
@@ -92,7 +97,13 @@
   logic serialize_ok;
 
   always_comb begin
-    opens_term = branch;
+    // A jump or return opens an epoch only when two stay free for it, and never holds its group
+    // back. The compare reads registers alone and settles beside the kind decode.
+    spare_two = ({1'b0, live_q} + 5'd2) <= {1'b0, core_limit};
+    spare_three = ({1'b0, live_q} + 5'd3) <= {1'b0, core_limit};
+    jump_allowed = ~core_chicken[1];
+    opens_term[0] = branch[0] | (jump[0] & jump_allowed & spare_two);
+    opens_term[1] = branch[1] | (jump[1] & jump_allowed & (opens_term[0] ? spare_three : spare_two));
     branch_count = {1'b0, branch[0]} + {1'b0, branch[1]};
 
     room_integer = (need_integer == 2'd0)
