--- a/tb/rat_model.sv
+++ b/tb/rat_model.sv
@@ -116,6 +116,9 @@
     bit [7:0]       allocated_tag [$];
     bit             allocated_class [$];
     int             wakeup_offsets [8];   // writebacks that meet a waiting source, by cycles after renaming
+    int             jumps_opened [2];     // jumps that opened with exactly two free epochs, and with more
+    int             jumps_closed [2];     // jumps that did not open with exactly one free epoch, and with none
+    int             jumps_serialized;     // jumps renamed while serialize was set
 
     // APB DOMAIN
     int             apb_edges;
@@ -144,6 +147,9 @@
       core_edges = 0;
       foreach (wakeup_offsets[i])
         wakeup_offsets[i] = 0;
+      jumps_opened = '{0, 0};
+      jumps_closed = '{0, 0};
+      jumps_serialized = 0;
       apb_edges = 0;
       reset_meta = 0;
       reset_sync = 0;
@@ -210,6 +216,25 @@
       return count;
     endfunction
 
+    // A conditional branch always opens an epoch. A jump or return opens one when, after the
+    // openings of older slots of its group, at least two epochs stay free under the limit.
+    function bit [1:0] group_openers(decode_group_t group);
+      bit [1:0] opens = 0;
+      int opened = 0;
+      for (int slot = 0; slot < 2; slot++) begin
+        bit [2:0] kind = group.op[150*slot+28 +: 3];
+        if (!group.valid[slot])
+          continue;
+        if (kind == 3'd1)
+          opens[slot] = 1;
+        else if ((kind == 3'd2 || kind == 3'd3) && !serialize && limit - live() - opened >= 2)
+          opens[slot] = 1;
+        if (opens[slot])
+          opened++;
+      end
+      return opens;
+    endfunction
+
     function int group_destinations(decode_group_t group, int class_index);
       int count = 0;
       for (int slot = 0; slot < 2; slot++)
@@ -283,7 +308,7 @@
       if (recovery_applied())
         return tail + 4'(epoch_distance(held.rcv_epoch, tail[2:0]));
       if (rename_allowed())
-        return head + 4'(group_branches(input_queue[0]));
+        return head + 4'($countones(group_openers(input_queue[0])));
       return head;
     endfunction
 
@@ -472,6 +497,8 @@
       int destination [2];
       bit writes [2];
       bit [2:0] write_epoch [2];
+      bit [1:0] opens = group_openers(group);
+      int spare = limit - live();
 
       result.valid = group.valid;
       result.renamed = cycle;
@@ -514,7 +541,7 @@
 
         // epoch fields
         renamed[58:56] = kind;
-        renamed[59] = kind == 3'd1;
+        renamed[59] = opens[slot];
         renamed[62:60] = current[2:0];
         span = epoch_distance(current[2:0], tail[2:0]);
         for (int e = 0; e < 8; e++) begin
@@ -524,8 +551,19 @@
         renamed[189:71] = decoded[149:31];
         result.op[slot] = renamed;
 
+        // jumps and returns at the free-epoch boundary
+        if ((kind == 3'd2 || kind == 3'd3) && serialize) begin
+          jumps_serialized++;
+        end else if (kind == 3'd2 || kind == 3'd3) begin
+          int left = spare - (slot == 1 ? int'(opens[0]) : 0);
+          if (opens[slot])
+            jumps_opened[left == 2 ? 0 : 1]++;
+          else
+            jumps_closed[left == 1 ? 0 : 1]++;
+        end
+
         // open an epoch
-        if (kind == 3'd1) begin
+        if (opens[slot]) begin
           current++;
           for (int r = 0; r < 64; r++)
             map_valid[current[2:0]][r] = 0;
--- a/tb/rat_traffic.sv
+++ b/tb/rat_traffic.sv
@@ -115,6 +115,8 @@
     int            recoveries;
     int            flushes;
     int            bad_recoveries;
+    int            jump_recoveries;    // recoveries to epochs that a jump or return opened
+    int            jump_commits;       // commits of jumps and returns that opened an epoch
     string         error;
 
     function new(rat_model #(PHYS_REGS) model_handle, int seed);
@@ -143,6 +145,8 @@
       recoveries = 0;
       flushes = 0;
       bad_recoveries = 0;
+      jump_recoveries = 0;
+      jump_commits = 0;
       error = "";
       reset_view();
     endfunction
@@ -391,6 +395,8 @@
       value.rcv_epoch = epoch;
       discard_after(index, model.cycle);
       recoveries++;
+      if (rob[index].op[58:57] == 2'b01)
+        jump_recoveries++;
       return 1;
     endfunction
 
@@ -517,6 +523,8 @@
           value.cmt_valid[slot] = 1;
           value.cmt_dst_valid[slot] = entry.op[39];
           value.cmt_epoch_open[slot] = entry.op[59];
+          if (entry.op[59] && entry.op[58:57] == 2'b01)
+            jump_commits++;
           if (entry.op[39]) begin
             value.cmt_class[slot] = entry.op[38];
             value.cmt_reg[5*slot +: 5] = entry.op[37:33];
--- a/tb/rat_tb.sv
+++ b/tb/rat_tb.sv
@@ -1091,6 +1091,46 @@
     run_cycles(7000);
   endtask
 
+  task automatic test_jumps();
+    traffic.branch_percent = 12;
+    traffic.jump_percent = 45;
+    traffic.register_pool = 10;
+    traffic.ready_percent = 85;
+    traffic.hold_percent = 3;
+    traffic.commit_min = 8;
+    traffic.commit_max = 45;
+    traffic.commit_percent = 85;
+    traffic.slot1_commit_percent = 20;
+    traffic.recovery_percent = 4;
+    traffic.flush_percent = 1;
+    traffic.bad_recovery_percent = 1;
+    traffic.double_percent = 30;
+    traffic.enabled = 1;
+    wait_core_up();
+
+    // every limit, with live often one or two short of it
+    for (int value = 3; value <= 8; value++) begin
+      apb_write(ADDR_LIMIT, value);
+      run_cycles(900);
+    end
+
+    // jumps and returns open nothing while serialize is set
+    apb_write(ADDR_CTRL, 2);
+    run_cycles(700);
+    apb_write(ADDR_LIMIT, 4);
+    run_cycles(400);
+    apb_write(ADDR_CTRL, 0);
+    run_cycles(600);
+    apb_write(ADDR_LIMIT, 8);
+
+    $display("jumps and returns: %0d opened with two epochs free, %0d with more, %0d stayed closed with one free, %0d with none, %0d under serialize",
+             model.jumps_opened[0], model.jumps_opened[1], model.jumps_closed[0], model.jumps_closed[1], model.jumps_serialized);
+    $display("epochs opened by jumps and returns: %0d recovered to, %0d committed", traffic.jump_recoveries, traffic.jump_commits);
+    if (model.jumps_opened[0] == 0 || model.jumps_opened[1] == 0 || model.jumps_closed[0] == 0 || model.jumps_closed[1] == 0
+        || model.jumps_serialized == 0 || traffic.jump_recoveries == 0 || traffic.jump_commits == 0)
+      fail("the run missed a case of the jump and return rule");
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "random";
@@ -1110,7 +1150,12 @@
       "random":     test_random();
       "recovery":   test_recovery();
       "exhaust":    test_exhaust();
-      "limit":      test_limit();
+      "limit": begin
+        // The bench is held to twelve runs, so the jump and return cases of revision B follow
+        // the limit sequence in the same run.
+        test_limit();
+        test_jumps();
+      end
       "core_reset": test_core_reset();
       "apb_reset":  test_apb_reset();
       "apb":        test_apb();
