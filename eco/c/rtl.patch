--- a/rtl/rat.sv
+++ b/rtl/rat.sv
@@ -69,7 +69,7 @@
 
   // NETS
   logic [3:0] core_limit;
-  logic [1:0] core_chicken;
+  logic [2:0] core_chicken;
   logic core_up;
   logic [5:0] dbg_map_index;
   logic [7:0] dbg_map_tag;
--- a/rtl/rat_apb.sv
+++ b/rtl/rat_apb.sv
@@ -15,7 +15,7 @@
   output logic        apb_pready,
   output logic        apb_pslverr,
   output logic [3:0]  core_limit,
-  output logic [1:0]  core_chicken,
+  output logic [2:0]  core_chicken,
   output logic        core_up,
   output logic [5:0]  dbg_map_index,
   input  logic [7:0]  dbg_map_tag,
@@ -31,11 +31,11 @@
   localparam logic [3:0]  LIMIT_MAX = 4'd8;
 
   // PCLK REGISTERS
-  logic [1:0]  ctrl;
+  logic [2:0]  ctrl;
   logic [3:0]  limit;
   logic        pending;               // control values not yet sent
   logic        tx_req;
-  logic [1:0]  tx_chicken;
+  logic [2:0]  tx_chicken;
   logic [3:0]  tx_limit;
   logic        tx_ack_sync;
   logic        dbg_req;
@@ -87,11 +87,11 @@
 
   always_ff @(posedge pclk) begin
     if (prst) begin
-      ctrl <= 2'b00;
+      ctrl <= 3'b000;
       limit <= LIMIT_MAX;
     end else if (access & apb_pwrite) begin
       if (ctrl_hit) begin
-        ctrl <= apb_pwdata[1:0];
+        ctrl <= apb_pwdata[2:0];
       end
       if (limit_hit) begin
         limit <= limit_clamped;
@@ -124,7 +124,7 @@
     if (prst) begin
       pending <= 1'b1;
       tx_req <= 1'b0;
-      tx_chicken <= 2'b00;
+      tx_chicken <= 3'b000;
       tx_limit <= LIMIT_MAX;
     end else begin
       pending <= control_write | ~core_up_sync | (pending & ~launch);
@@ -154,7 +154,7 @@
     if (rst) begin
       tx_ack <= 1'b0;
       core_up <= 1'b0;
-      core_chicken <= 2'b00;
+      core_chicken <= 3'b000;
       core_limit <= LIMIT_MAX;
     end else if (tx_take) begin
       tx_ack <= 1'b1;
@@ -261,7 +261,7 @@
   always_comb begin
     apb_prdata = 32'd0;
     if (ctrl_hit) begin
-      apb_prdata[1:0] = ctrl;
+      apb_prdata[2:0] = ctrl;
     end
     if (limit_hit) begin
       apb_prdata[3:0] = limit;
--- a/rtl/rat_epoch_ctrl.sv
+++ b/rtl/rat_epoch_ctrl.sv
@@ -6,7 +6,7 @@
   input  logic rst,
   input  logic core_up,
   input  logic [3:0] core_limit,
-  input  logic [1:0] core_chicken,
+  input  logic [2:0] core_chicken,
   input  logic head_valid,
   input  logic [1:0] head_slot_valid,
   input  decoded_t [1:0] head_op,
@@ -101,7 +101,8 @@
     // back. The compare reads registers alone and settles beside the kind decode.
     spare_two = ({1'b0, live_q} + 5'd2) <= {1'b0, core_limit};
     spare_three = ({1'b0, live_q} + 5'd3) <= {1'b0, core_limit};
-    jump_allowed = ~core_chicken[1];
+    // CTRL bit 2 (jump_epochs_off) keeps jumps and returns from opening epochs, as in revision A.
+    jump_allowed = ~core_chicken[1] & ~core_chicken[2];
     opens_term[0] = branch[0] | (jump[0] & jump_allowed & spare_two);
     opens_term[1] = branch[1] | (jump[1] & jump_allowed & (opens_term[0] ? spare_three : spare_two));
     branch_count = {1'b0, branch[0]} + {1'b0, branch[1]};
