--- a/tb/rat_model.sv
+++ b/tb/rat_model.sv
@@ -89,6 +89,7 @@
     bit             core_up;
     bit             throttle;
     bit             serialize;
+    bit             jump_epochs_off;
     int             limit;
     bit             control_req_meta;
     bit             control_req_sync;
@@ -119,16 +120,20 @@
     int             jumps_opened [2];     // jumps that opened with exactly two free epochs, and with more
     int             jumps_closed [2];     // jumps that did not open with exactly one free epoch, and with none
     int             jumps_serialized;     // jumps renamed while serialize was set
+    int             jumps_switched_off [3];   // jumps kept closed by jump_epochs_off with two epochs free, more, fewer
+    int             jumps_off_serialized;     // jumps renamed with jump_epochs_off and serialize both set
+    int             branches_switched_off [2]; // branches renamed under jump_epochs_off alone with one epoch live, more
+    int             branches_off_serialized;  // branches renamed with jump_epochs_off and serialize both set
 
     // APB DOMAIN
     int             apb_edges;
     bit             preset_meta;
     bit             preset_sync;
-    bit [1:0]       ctrl;
+    bit [2:0]       ctrl;
     bit [3:0]       limit_reg;
     bit             pending;
     bit             tx_req;
-    bit [5:0]       tx_data;
+    bit [6:0]       tx_data;
     bit             ack_meta;
     bit             ack_sync;
     bit             up_meta;
@@ -150,6 +155,10 @@
       jumps_opened = '{0, 0};
       jumps_closed = '{0, 0};
       jumps_serialized = 0;
+      jumps_switched_off = '{0, 0, 0};
+      jumps_off_serialized = 0;
+      branches_switched_off = '{0, 0};
+      branches_off_serialized = 0;
       apb_edges = 0;
       reset_meta = 0;
       reset_sync = 0;
@@ -217,7 +226,8 @@
     endfunction
 
     // A conditional branch always opens an epoch. A jump or return opens one when, after the
-    // openings of older slots of its group, at least two epochs stay free under the limit.
+    // openings of older slots of its group, at least two epochs stay free under the limit, and
+    // neither serialize nor jump_epochs_off is set.
     function bit [1:0] group_openers(decode_group_t group);
       bit [1:0] opens = 0;
       int opened = 0;
@@ -227,7 +237,7 @@
           continue;
         if (kind == 3'd1)
           opens[slot] = 1;
-        else if ((kind == 3'd2 || kind == 3'd3) && !serialize && limit - live() - opened >= 2)
+        else if ((kind == 3'd2 || kind == 3'd3) && !serialize && !jump_epochs_off && limit - live() - opened >= 2)
           opens[slot] = 1;
         if (opens[slot])
           opened++;
@@ -340,6 +350,7 @@
       core_up = 0;
       throttle = 0;
       serialize = 0;
+      jump_epochs_off = 0;
       limit = 8;
       control_req_meta = 0;
       control_req_sync = 0;
@@ -439,6 +450,7 @@
       if (control_req_sync && !control_ack) begin
         throttle = tx_data[4];
         serialize = tx_data[5];
+        jump_epochs_off = tx_data[6];
         limit = tx_data[3:0];
         control_ack = 1;
         core_up = 1;
@@ -499,6 +511,7 @@
       bit [2:0] write_epoch [2];
       bit [1:0] opens = group_openers(group);
       int spare = limit - live();
+      int live_before = live();
 
       result.valid = group.valid;
       result.renamed = cycle;
@@ -554,14 +567,26 @@
         // jumps and returns at the free-epoch boundary
         if ((kind == 3'd2 || kind == 3'd3) && serialize) begin
           jumps_serialized++;
+          if (jump_epochs_off)
+            jumps_off_serialized++;
         end else if (kind == 3'd2 || kind == 3'd3) begin
           int left = spare - (slot == 1 ? int'(opens[0]) : 0);
-          if (opens[slot])
+          if (jump_epochs_off)
+            jumps_switched_off[left == 2 ? 0 : left > 2 ? 1 : 2]++;
+          else if (opens[slot])
             jumps_opened[left == 2 ? 0 : 1]++;
           else
             jumps_closed[left == 1 ? 0 : 1]++;
         end
 
+        // branches under jump_epochs_off
+        if (kind == 3'd1 && jump_epochs_off) begin
+          if (serialize)
+            branches_off_serialized++;
+          else
+            branches_switched_off[live_before == 1 ? 0 : 1]++;
+        end
+
         // open an epoch
         if (opens[slot]) begin
           current++;
@@ -624,7 +649,7 @@
       bit ack_seen = ack_sync;
       bit up_seen = up_sync;
       bit dack_seen = dack_sync;
-      bit [5:0] control_before = {ctrl, limit_reg};
+      bit [6:0] control_before = {ctrl, limit_reg};
       bit written = 0;
       bit start;
 
@@ -639,7 +664,7 @@
         if (!in.pwrite && is_core_register(in.paddr)) begin
           debug_read_step(in.paddr, up_seen, dack_seen);
         end else if (in.pwrite && in.paddr == ADDR_CTRL) begin
-          ctrl = in.pwdata[1:0];
+          ctrl = in.pwdata[2:0];
           written = 1;
         end else if (in.pwrite && in.paddr == ADDR_LIMIT) begin
           limit_reg = clamp_limit(in.pwdata[3:0]);
@@ -716,7 +741,7 @@
         result.ready = 1;
         result.judge_data = !in.pwrite;
         if (in.paddr == ADDR_CTRL)
-          result.data = {30'd0, ctrl};
+          result.data = {29'd0, ctrl};
         else if (in.paddr == ADDR_LIMIT)
           result.data = {28'd0, limit_reg};
       end
--- a/tb/rat_traffic.sv
+++ b/tb/rat_traffic.sv
@@ -628,7 +628,7 @@
   } taken_group_t;
 
   typedef struct {
-    bit [1:0]   ctrl;
+    bit [2:0]   ctrl;
     bit [3:0]   limit;
     real        from_ns;
     real        to_ns;
@@ -675,7 +675,7 @@
 
     // CONTROLS AS PROGRAMMED
     control_span_t spans[$];
-    bit [1:0]      programmed_ctrl;
+    bit [2:0]      programmed_ctrl;
     bit [3:0]      programmed_limit;
 
     // TALLIES
@@ -686,6 +686,7 @@
     int            openers;
     int            exact_openers;
     int            serialized_openers;
+    int            switched_off_jumps;  // jumps and returns checked under jump_epochs_off alone
     int            reallocated_after_late;
 
     function new();
@@ -697,7 +698,7 @@
       apb_reset_from_ns = 0.0;
       programmed_ctrl = 0;
       programmed_limit = 8;
-      spans.push_back('{2'd0, 4'd8, 0.0, FOREVER_NS});
+      spans.push_back('{3'd0, 4'd8, 0.0, FOREVER_NS});
       first_id = 0;
       lookups = 0;
       stale_lookups = 0;
@@ -706,6 +707,7 @@
       openers = 0;
       exact_openers = 0;
       serialized_openers = 0;
+      switched_off_jumps = 0;
       reallocated_after_late = 0;
       clear();
     endfunction
@@ -741,7 +743,7 @@
 
     function void control_write(bit [11:0] addr, bit [31:0] data, real now_ns);
       if (addr == ADDR_CTRL)
-        programmed_ctrl = data[1:0];
+        programmed_ctrl = data[2:0];
       else if (addr == ADDR_LIMIT)
         programmed_limit = clamp_limit(data[3:0]);
       else
@@ -774,11 +776,13 @@
     endfunction
 
     // The most permissive controls that may have been in effect between two times.
-    function void controls_between(real from_ns, real to_ns, output int limit, output bit serialize, output bit exact);
+    function void controls_between(real from_ns, real to_ns, output int limit, output bit serialize, output bit jumps_off,
+                                   output bit exact);
       bit first = 1;
-      bit [5:0] value;
+      bit [6:0] value;
       limit = 0;
       serialize = 1;
+      jumps_off = 1;
       exact = 1;
       foreach (spans[i]) begin
         if (spans[i].from_ns <= to_ns && spans[i].to_ns >= from_ns) begin
@@ -789,6 +793,7 @@
           if (spans[i].limit > limit)
             limit = spans[i].limit;
           serialize &= spans[i].ctrl[1];
+          jumps_off &= spans[i].ctrl[2];
         end
       end
     endfunction
@@ -873,13 +878,20 @@
       end
 
       // controls
-      if (op[59]) begin
+      if (op[59] || op[58:57] == 2'b01) begin
         int limit;
         bit serialize;
+        bit jumps_off;
         bit exact;
         int depth = $countones(op[70:63]);
         bit [7:0] own_group = partner_valid && partner[59] ? 8'd1 << (partner[62:60] + 3'd1) : 8'd0;
-        controls_between(earliest_take_ns(taken_ns), renamed_by_ns, limit, serialize, exact);
+        controls_between(earliest_take_ns(taken_ns), renamed_by_ns, limit, serialize, jumps_off, exact);
+        if (op[58:57] == 2'b01 && jumps_off && !serialize)
+          switched_off_jumps++;
+        if (op[58:57] == 2'b01 && jumps_off && op[59])
+          return $sformatf("controls: %s, kind %0d opens epoch %0d under jump_epochs_off", where, op[58:56], op[62:60] + 3'd1);
+        if (!op[59])
+          return "";
         openers++;
         if (exact)
           exact_openers++;
@@ -1089,8 +1101,9 @@
     endfunction
 
     function string tally();
-      return $sformatf("%0d lookups (%0d past a dropped writer), %0d new tags, %0d ready sources, %0d epoch openers (%0d under one control value, %0d of them serialized), %0d tags allocated again after a late writeback",
-                       lookups, stale_lookups, new_tags, ready_sources, openers, exact_openers, serialized_openers, reallocated_after_late);
+      return $sformatf("%0d lookups (%0d past a dropped writer), %0d new tags, %0d ready sources, %0d epoch openers (%0d under one control value, %0d of them serialized), %0d jumps and returns under jump_epochs_off, %0d tags allocated again after a late writeback",
+                       lookups, stale_lookups, new_tags, ready_sources, openers, exact_openers, serialized_openers, switched_off_jumps,
+                       reallocated_after_late);
     endfunction
 
   endclass
--- a/tb/rat_tb.sv
+++ b/tb/rat_tb.sv
@@ -139,10 +139,10 @@
       fail("run did not finish");
     core_in <= next;
     if (trace_from >= 0 && model.cycle >= trace_from)
-      $display("trace %0d rst %b%b up %b ack %b req %b%b q %0d out %0d head %h tail %h live %0d dec_ready %b dsp_valid %b tx_req %b limit %0d ctl %b%b rename %b k %0d",
+      $display("trace %0d rst %b%b up %b ack %b req %b%b q %0d out %0d head %h tail %h live %0d dec_ready %b dsp_valid %b tx_req %b limit %0d ctl %b%b%b rename %b k %0d",
                model.cycle, model.reset_meta, model.reset_sync, model.core_up, model.control_ack, model.control_req_meta,
                model.control_req_sync, model.input_queue.size(), model.output_queue.size(), model.head, model.tail,
-               model.live(), model.dec_ready_out(), model.dsp_valid_out(), model.tx_req, model.limit, model.serialize, model.throttle,
+               model.live(), model.dec_ready_out(), model.dsp_valid_out(), model.tx_req, model.limit, model.jump_epochs_off, model.serialize, model.throttle,
                model.rename_allowed(), model.input_queue.size() > 0 ? model.group_branches(model.input_queue[0]) : -1);
     judge_core = model.core_judged();
     expect_dec_ready = model.dec_ready_out();
@@ -192,9 +192,15 @@
   logic         seen_pslverr;
   int           straddled_errors = 0;
   int           straddled_values = 0;
+  bit           apb_wait_core_release = 0;  // the next access starts at the first pclk edge after rst_n rises
+  bit           core_reset_at_pclk = 0;
+  int           release_accesses = 0;
 
   always @(posedge pclk) begin
     apb_inputs_t next;
+    bit core_released;
+    core_released = core_in.rst_n && core_reset_at_pclk;
+    core_reset_at_pclk = !core_in.rst_n;
     model.apb_edge(apb_in);
 
     // the access phase that just ended
@@ -223,9 +229,12 @@
     if (!model.apb_in_reset()) begin
       if (apb_phase == PHASE_SETUP) begin
         apb_phase = PHASE_ACCESS;
-      end else if (apb_phase == PHASE_IDLE && apb_requests.size() > 0) begin
+      end else if (apb_phase == PHASE_IDLE && apb_requests.size() > 0 && (!apb_wait_core_release || core_released)) begin
         apb_current = apb_requests.pop_front();
         apb_phase = PHASE_SETUP;
+        if (apb_wait_core_release)
+          release_accesses++;
+        apb_wait_core_release = 0;
       end
       if (apb_phase != PHASE_IDLE) begin
         next.psel = 1;
@@ -285,6 +294,15 @@
     apb_access(0, addr, 0, data, error, dropped);
   endtask
 
+  // The setup phase falls in the first pclk cycle after rst_n rises, so the write meets the core
+  // coming out of reset and the handshake that may still carry the old values.
+  task automatic write_at_core_release(input bit [11:0] addr, input bit [31:0] data);
+    while (core_in.rst_n)
+      @(negedge pclk);
+    apb_wait_core_release = 1;
+    apb_write(addr, data);
+  endtask
+
   task automatic expect_read(input bit [11:0] addr, input bit [31:0] value);
     bit [31:0] data;
     bit error;
@@ -724,7 +742,7 @@
     stale_mapping(5, 7, 1, 1, 1);
 
     // flushes for mispredicted jumps, first under serialize, which keeps jumps and returns from
-    // opening an epoch in revision B as well
+    // opening an epoch in revision B as well, then under jump_epochs_off
     if (protocol_break == "early_flush")
       jump_flush(0, 0, 1);
     apb_write(ADDR_CTRL, 2);
@@ -737,6 +755,13 @@
     jump_flush(0, 1);
     jump_flush(1, 2);
     jump_flush(2, 3);
+    apb_write(ADDR_CTRL, 4);
+    run_cycles(100);
+    jump_flush(0, 1);
+    jump_flush(1, 0);
+    jump_flush(2, 2);
+    apb_write(ADDR_CTRL, 0);
+    run_cycles(100);
     directed_start();
 
     traffic.branch_percent = 25;
@@ -852,10 +877,10 @@
       run_cycles(60 + sequence_random.below(60));
     end
     for (int v = 0; v < 8; v++) begin
-      apb_write(ADDR_CTRL, v % 4);
+      apb_write(ADDR_CTRL, v);
       if (v == 5)
         apb_write(ADDR_LIMIT, 3);
-      expect_read(ADDR_CTRL, v % 4);
+      expect_read(ADDR_CTRL, v);
       run_cycles(200);
     end
     apb_write(ADDR_CTRL, 0);
@@ -866,6 +891,8 @@
     bit [11:0] addr;
     bit [31:0] data;
     bit error;
+    int closed;
+    int opened;
 
     // serialize and a limit of 3 survive a core reset in mid-traffic
     wait_core_up();
@@ -931,6 +958,44 @@
       wait_core_up();
       run_cycles(30);
     end
+
+    // jump_epochs_off is sent again after a core reset
+    traffic.jump_percent = 25;
+    apb_write(ADDR_LIMIT, 8);
+    apb_write(ADDR_CTRL, 4);
+    run_cycles(200);
+    closed = model.jumps_switched_off[0] + model.jumps_switched_off[1];
+    reset_core(40);
+    wait_core_up();
+    run_cycles(200);
+    expect_read(ADDR_CTRL, 4);
+    if (model.jumps_switched_off[0] + model.jumps_switched_off[1] == closed)
+      fail("jump_epochs_off across a core reset: no jump or return with epochs free was kept closed after the reset");
+
+    // a write of 0 during a core reset is delivered when it ends
+    opened = model.jumps_opened[0] + model.jumps_opened[1];
+    reset_core(40);
+    run_cycles(8);
+    apb_write(ADDR_CTRL, 0);
+    wait_core_up();
+    run_cycles(200);
+    expect_read(ADDR_CTRL, 0);
+    if (model.jumps_opened[0] + model.jumps_opened[1] == opened)
+      fail("jump_epochs_off cleared during a core reset: no jump or return opened an epoch after the reset");
+
+    // writes in the first APB cycle after a core reset ends, at several phases of the two clocks
+    for (int round = 0; round < 8; round++) begin
+      bit [31:0] value = round % 2 == 0 ? 4 : round % 4 == 1 ? 0 : 6;
+      reset_core(30 + 3 * round);
+      write_at_core_release(ADDR_CTRL, value);
+      wait_core_up();
+      run_cycles(100);
+      expect_read(ADDR_CTRL, value);
+    end
+    if (release_accesses != 8)
+      fail($sformatf("%0d of 8 writes started in the first APB cycle after a core reset", release_accesses));
+    $display("jump_epochs_off across core resets: %0d jumps and returns kept closed with epochs free, %0d opened, 8 writes in the first APB cycle after a reset",
+             model.jumps_switched_off[0] + model.jumps_switched_off[1], model.jumps_opened[0] + model.jumps_opened[1]);
     apb_write(ADDR_CTRL, 0);
   endtask
 
@@ -940,14 +1005,23 @@
     bit [31:0] data;
     bit error;
     bit dropped;
+    bit jumps_off;
+    int closed = 0;
+    int reopened = 0;
+    int count;
     traffic.branch_percent = 15;
+    traffic.jump_percent = 20;
     traffic.ready_percent = 80;
     traffic.enabled = 1;
     wait_core_up();
     for (int offset = 0; offset < 12; offset++) begin
+      // jump_epochs_off in half of the rounds
+      jumps_off = offset % 4 >= 2;
       apb_write(ADDR_LIMIT, 3 + offset % 4);
-      apb_write(ADDR_CTRL, offset % 2);
+      apb_write(ADDR_CTRL, offset % 2 + (jumps_off ? 4 : 0));
+      count = model.jumps_switched_off[0] + model.jumps_switched_off[1] + model.jumps_switched_off[2];
       run_cycles(50);
+      closed += model.jumps_switched_off[0] + model.jumps_switched_off[1] + model.jumps_switched_off[2] - count;
       apb_reset_requested = 0;
       fork
         begin
@@ -970,13 +1044,26 @@
         end
       join
 
-      // the access waits in the queue and starts in the first cycle after the reset
+      // the access waits in the queue and starts in the first cycle after the reset, and in every
+      // fourth round it writes jump_epochs_off again while the reset values are on their way
       while (!model.apb_in_reset())
         @(negedge pclk);
-      expect_read(ADDR_CTRL, 0);
+      if (offset % 4 == 3) begin
+        apb_write(ADDR_CTRL, 4);
+        expect_read(ADDR_CTRL, 4);
+      end else begin
+        expect_read(ADDR_CTRL, 0);
+      end
       expect_read(ADDR_LIMIT, 8);
+      count = model.jumps_opened[0] + model.jumps_opened[1];
       run_cycles(80);
+      if (offset % 4 == 2)
+        reopened += model.jumps_opened[0] + model.jumps_opened[1] - count;
     end
+    $display("jump_epochs_off across APB resets: %0d jumps and returns kept closed before a reset, %0d opened after a reset cleared it",
+             closed, reopened);
+    if (closed == 0 || reopened == 0)
+      fail("jump_epochs_off across APB resets: the run missed a jump kept closed before a reset or one opened after it");
   endtask
 
   task automatic test_apb();
@@ -1001,9 +1088,13 @@
     apb_write(ADDR_FREE, 32'hFFFF_FFFF);
     apb_write(ADDR_MAP + 12'h010, 32'hFFFF_FFFF);
     apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
-    expect_read(ADDR_CTRL, 2);
+    expect_read(ADDR_CTRL, 6);
     apb_write(ADDR_CTRL, 32'h0000_0005);
-    expect_read(ADDR_CTRL, 1);
+    expect_read(ADDR_CTRL, 5);
+    apb_write(ADDR_CTRL, 32'hFFFF_FFFC);
+    expect_read(ADDR_CTRL, 4);
+    apb_write(ADDR_CTRL, 32'h0000_0008);
+    expect_read(ADDR_CTRL, 0);
     apb_write(ADDR_CTRL, 0);
     apb_write(ADDR_LIMIT, 32'hFFFF_FFF6);
     expect_read(ADDR_LIMIT, 6);
@@ -1019,6 +1110,11 @@
     apb_write(ADDR_LIMIT, 4);
     apb_write(ADDR_CTRL, 0);
     run_cycles(200);
+    apb_write(ADDR_CTRL, 4);
+    apb_write(ADDR_CTRL, 0);
+    apb_write(ADDR_CTRL, 4);
+    run_cycles(200);
+    apb_write(ADDR_CTRL, 0);
     apb_write(ADDR_LIMIT, 8);
     for (int i = 0; i < 30; i++) begin
       run_cycles(sequence_random.below(40));
@@ -1092,6 +1188,8 @@
   endtask
 
   task automatic test_jumps();
+    int opened;
+    int reopened;
     traffic.branch_percent = 12;
     traffic.jump_percent = 45;
     traffic.register_pool = 10;
@@ -1129,6 +1227,39 @@
     if (model.jumps_opened[0] == 0 || model.jumps_opened[1] == 0 || model.jumps_closed[0] == 0 || model.jumps_closed[1] == 0
         || model.jumps_serialized == 0 || traffic.jump_recoveries == 0 || traffic.jump_commits == 0)
       fail("the run missed a case of the jump and return rule");
+
+    // jump_epochs_off at every limit, set and cleared in mid-traffic
+    apb_write(ADDR_CTRL, 4);
+    for (int value = 3; value <= 8; value++) begin
+      apb_write(ADDR_LIMIT, value);
+      run_cycles(300);
+    end
+    apb_write(ADDR_LIMIT, 5);
+    run_cycles(200);
+    opened = model.jumps_opened[0];
+    apb_write(ADDR_CTRL, 0);
+    run_cycles(400);
+    reopened = model.jumps_opened[0] - opened;
+
+    // with serialize, each bit set and cleared while the other stays
+    apb_write(ADDR_LIMIT, 8);
+    apb_write(ADDR_CTRL, 6);
+    run_cycles(500);
+    apb_write(ADDR_CTRL, 4);
+    run_cycles(300);
+    apb_write(ADDR_CTRL, 6);
+    run_cycles(300);
+    apb_write(ADDR_CTRL, 2);
+    run_cycles(300);
+    apb_write(ADDR_CTRL, 0);
+
+    $display("jump_epochs_off: %0d jumps and returns kept closed with two epochs free, %0d with more, %0d with fewer, %0d with serialize as well",
+             model.jumps_switched_off[0], model.jumps_switched_off[1], model.jumps_switched_off[2], model.jumps_off_serialized);
+    $display("jump_epochs_off: %0d branches opened with one epoch live, %0d with more, %0d with serialize as well; %0d jumps and returns opened with two epochs free after the clear",
+             model.branches_switched_off[0], model.branches_switched_off[1], model.branches_off_serialized, reopened);
+    if (model.jumps_switched_off[0] == 0 || model.jumps_switched_off[1] == 0 || model.jumps_switched_off[2] == 0
+        || model.jumps_off_serialized == 0 || model.branches_switched_off[1] == 0 || model.branches_off_serialized == 0 || reopened == 0)
+      fail("the run missed a case of jump_epochs_off");
   endtask
 
   initial begin
@@ -1151,8 +1282,8 @@
       "recovery":   test_recovery();
       "exhaust":    test_exhaust();
       "limit": begin
-        // The bench is held to twelve runs, so the jump and return cases of revision B follow
-        // the limit sequence in the same run.
+        // The bench is held to twelve runs, so the jump and return cases of revisions B and C
+        // follow the limit sequence in the same run.
         test_limit();
         test_jumps();
       end
