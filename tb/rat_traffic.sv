package rat_traffic_pkg;
  import rat_model_pkg::*;

  class rat_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    bit [189:0] op;
    int         transfer;
    int         writeback_delay;
    int         commit_delay;
    bit         written_back;
    int         writeback_cycle;
  } rob_entry_t;

  class rat_traffic #(int PHYS_REGS = 176);
    localparam int N = PHYS_REGS - 32;

    rat_model #(PHYS_REGS) model;
    rat_random random;

    // DECODE KNOBS
    bit enabled;
    int decode_percent;
    int withdraw_percent;
    int single_percent;
    int slot1_only_percent;
    int branch_percent;
    int branch_every;
    int jump_percent;
    int dest_percent;
    int branch_dest_percent;
    int source_percent;
    int fp_percent;
    int register_pool;

    // DISPATCH, WRITEBACK AND COMMIT KNOBS
    int ready_percent;
    int hold_percent;
    int hold_max;
    bit hold_dispatch;
    int writeback_min;
    int writeback_max;
    int commit_min;
    int commit_max;
    int commit_percent;
    int slot1_commit_percent;

    // RECOVERY KNOBS
    int recovery_percent;
    int flush_percent;
    int bad_recovery_percent;
    int double_percent;
    int flush_with_recovery_percent;
    bit request_recovery;
    bit request_flush;
    bit request_bad_recovery;

    // STATE
    rob_entry_t    rob[$];
    rob_entry_t    discarded[$];      // may still write back in the cycle of their discard and the next
    int            discard_cycle;
    bit [7:0]      architectural [64];
    decode_group_t offer;
    bit            offering;
    int            op_count;
    int            hold_left;
    bit            recovery_last;
    int            dispatched_ops;
    int            last_progress;
    int            recoveries;
    int            flushes;
    int            bad_recoveries;
    string         error;

    function new(rat_model #(PHYS_REGS) model_handle, int seed);
      model = model_handle;
      random = new(seed);
      enabled = 0;
      decode_percent = 100;
      withdraw_percent = 0;
      single_percent = 10;
      slot1_only_percent = 30;
      branch_percent = 12;
      branch_every = 0;
      jump_percent = 4;
      dest_percent = 70;
      branch_dest_percent = 5;
      source_percent = 70;
      fp_percent = 40;
      register_pool = 32;
      ready_percent = 100;
      hold_percent = 0;
      hold_max = 8;
      hold_dispatch = 0;
      writeback_min = 1;
      writeback_max = 6;
      commit_min = 2;
      commit_max = 12;
      commit_percent = 100;
      slot1_commit_percent = 0;
      recovery_percent = 0;
      flush_percent = 0;
      bad_recovery_percent = 0;
      double_percent = 0;
      flush_with_recovery_percent = 0;
      request_recovery = 0;
      request_flush = 0;
      request_bad_recovery = 0;
      offering = 0;
      discard_cycle = 0;
      op_count = 0;
      hold_left = 0;
      recovery_last = 0;
      dispatched_ops = 0;
      last_progress = 0;
      recoveries = 0;
      flushes = 0;
      bad_recoveries = 0;
      error = "";
      reset_view();
    endfunction

    function void reset_view();
      rob.delete();
      discarded.delete();
      foreach (architectural[i])
        architectural[i] = 8'(i % 32);
    endfunction

    function bit quiet();
      return !offering && rob.size() == 0 && model.input_queue.size() == 0 && model.output_queue.size() == 0;
    endfunction

    // OPERATION GENERATION
    function bit [4:0] pick_register();
      return 5'(random.below(register_pool));
    endfunction

    function bit [149:0] make_op();
      bit [149:0] op;
      bit [2:0] kind;
      for (int i = 0; i < 5; i++)
        op[32*i +: 30] = random.next();
      if (branch_every > 0) begin
        kind = (op_count % branch_every == branch_every - 1) ? 3'd1 : 3'(random.chance(50) ? 0 : random.between(4, 7));
      end else if (random.chance(branch_percent)) begin
        kind = 3'd1;
      end else if (random.chance(jump_percent)) begin
        kind = 3'(random.between(2, 3));
      end else begin
        kind = random.chance(50) ? 3'd0 : 3'(random.between(4, 7));
      end
      op[30:28] = kind;
      for (int k = 0; k < 3; k++) begin
        op[7*k+6] = random.chance(source_percent);
        if (op[7*k+6]) begin
          op[7*k +: 5] = pick_register();
          op[7*k+5] = random.chance(fp_percent);
        end
      end
      op[27] = random.chance(kind == 3'd1 ? branch_dest_percent : dest_percent);
      if (op[27]) begin
        op[25:21] = pick_register();
        op[26] = random.chance(fp_percent);
      end
      op_count++;
      return op;
    endfunction

    function decode_group_t make_group();
      decode_group_t group;
      group.valid = 2'b11;
      if (random.chance(single_percent))
        group.valid = random.chance(slot1_only_percent) ? 2'b10 : 2'b01;
      for (int slot = 0; slot < 2; slot++) begin
        if (group.valid[slot])
          group.op[150*slot +: 150] = make_op();
        else
          for (int i = 0; i < 5; i++)
            group.op[150*slot + 30*i +: 30] = random.next();
      end
      return group;
    endfunction

    // IDLE PORT CONTENTS
    function core_inputs_t junk();
      core_inputs_t value;
      value = '0;
      for (int i = 0; i < 10; i++)
        value.dec_op[30*i +: 30] = random.next();
      value.cmt_dst_valid = 2'(random.next());
      value.cmt_class = 2'(random.next());
      value.cmt_reg = 10'(random.next());
      value.cmt_new_tag = 16'(random.next());
      value.cmt_old_tag = 16'(random.next());
      value.cmt_epoch_open = 2'(random.next());
      value.wb_class = 4'(random.next());
      value.wb_tag = random.next();
      value.rcv_epoch = 3'(random.next());
      return value;
    endfunction

    // Inputs of a cycle that ends at a resetting edge are ignored, so they carry random valids.
    function core_inputs_t reset_junk();
      core_inputs_t value = junk();
      value.dec_valid = 2'(random.next());
      value.dsp_ready = random.next() % 2;
      value.cmt_valid = 2'(random.next());
      value.wb_valid = 4'(random.next());
      value.rcv_valid = random.chance(30);
      value.rcv_flush = random.chance(10);
      return value;
    endfunction

    function bit dispatch_ready();
      if (hold_dispatch)
        return 0;
      if (ready_percent >= 100)
        return 1;
      if (hold_left > 0) begin
        hold_left--;
        return 0;
      end
      if (random.chance(hold_percent)) begin
        hold_left = random.below(hold_max);
        return 0;
      end
      return random.chance(ready_percent);
    endfunction

    function bit commit_eligible(rob_entry_t entry, int now);
      if (entry.transfer >= now || now - entry.transfer < entry.commit_delay)
        return 0;
      if (entry.op[39] && !(entry.written_back && entry.writeback_cycle < now))
        return 0;
      return 1;
    endfunction

    function int youngest_branch();
      for (int i = rob.size() - 1; i >= 0; i--)
        if (rob[i].op[59])
          return i;
      return -1;
    endfunction

    function int random_branch();
      int candidates[$];
      foreach (rob[i])
        if (rob[i].op[59])
          candidates.push_back(i);
      if (candidates.size() == 0)
        return -1;
      return candidates[random.below(candidates.size())];
    endfunction

    // Discarded operations keep their tags until the restoring edge, so a late writeback stays legal.
    function void discard_after(int index, int now);
      discarded.delete();
      discard_cycle = now;
      while (rob.size() > index + 1) begin
        rob_entry_t entry = rob.pop_back();
        if (entry.op[39] && !entry.written_back && entry.transfer < now)
          discarded.push_back(entry);
      end
    endfunction

    // A recovery to the epoch that this branch opened; younger operations leave the view.
    function bit recover_to(int index, ref core_inputs_t value);
      bit [2:0] epoch;
      if (index < 0)
        return 0;
      epoch = rob[index].op[62:60] + 3'd1;
      if (!model.core_reset_coming() && !model.recovery_will_apply(epoch)) begin
        error = $sformatf("legal recovery to epoch %0d would be ignored (head %0d tail %0d)", epoch, model.head, model.tail);
        return 0;
      end
      value.rcv_valid = 1;
      value.rcv_epoch = epoch;
      discard_after(index, model.cycle);
      recoveries++;
      return 1;
    endfunction

    function bit bad_recovery(ref core_inputs_t value);
      bit [2:0] choices[$];
      if (model.core_reset_coming())
        return 0;
      for (int e = 0; e < 8; e++)
        if (!model.recovery_will_apply(3'(e)))
          choices.push_back(3'(e));
      value.rcv_valid = 1;
      value.rcv_epoch = choices[random.below(choices.size())];
      bad_recoveries++;
      return 1;
    endfunction

    // ONE CYCLE OF INPUTS
    function core_inputs_t step(bit rst_n);
      core_inputs_t value;
      int now = model.cycle;
      bit [1:0] dispatch_valid;
      bit flush = 0;
      bit recovery = 0;
      int first_slot;
      int committed_count;
      int port_order[4];
      int port;

      if (model.core_in_reset()) begin
        value = reset_junk();
        value.rst_n = rst_n;
        reset_view();
        offering = 0;
        recovery_last = 0;
        request_recovery = 0;
        request_flush = 0;
        last_progress = now;
        return value;
      end

      value = junk();
      value.rst_n = rst_n;
      if (!model.core_up)
        last_progress = now;

      // dispatch
      value.dsp_ready = dispatch_ready();
      dispatch_valid = model.dsp_valid_out();
      if (dispatch_valid != 0 && value.dsp_ready) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (dispatch_valid[slot]) begin
            rob_entry_t entry;
            entry.op = model.dsp_op_out(slot);
            entry.transfer = now;
            entry.writeback_delay = random.between(writeback_min, writeback_max);
            entry.commit_delay = random.between(commit_min, commit_max);
            entry.written_back = 0;
            entry.writeback_cycle = 0;
            rob.push_back(entry);
            dispatched_ops++;
          end
        end
        last_progress = now;
      end

      // recovery or flush
      if (request_flush || random.chance(flush_percent)) begin
        flush = 1;
        request_flush = 0;
        value.rcv_flush = 1;
        if (random.chance(flush_with_recovery_percent)) begin
          value.rcv_valid = 1;
          value.rcv_epoch = 3'(random.next());
        end
        flushes++;
      end else if (request_recovery) begin
        request_recovery = 0;
        recovery = recover_to(youngest_branch(), value);
      end else if (request_bad_recovery) begin
        request_bad_recovery = 0;
        recovery = bad_recovery(value);
      end else if (recovery_last && random.chance(double_percent)) begin
        if (random.chance(50))
          recovery = recover_to(random_branch(), value);
        else
          recovery = bad_recovery(value);
      end else if (random.chance(recovery_percent)) begin
        recovery = recover_to(random_branch(), value);
      end else if (random.chance(bad_recovery_percent)) begin
        recovery = bad_recovery(value);
      end
      recovery_last = value.rcv_valid || value.rcv_flush;

      // commit in order
      first_slot = random.chance(slot1_commit_percent) ? 1 : 0;
      committed_count = 0;
      if (random.chance(commit_percent)) begin
        for (int slot = first_slot; slot < 2; slot++) begin
          rob_entry_t entry;
          if (rob.size() == 0 || !commit_eligible(rob[0], now))
            break;
          entry = rob.pop_front();
          value.cmt_valid[slot] = 1;
          value.cmt_dst_valid[slot] = entry.op[39];
          value.cmt_epoch_open[slot] = entry.op[59];
          if (entry.op[39]) begin
            value.cmt_class[slot] = entry.op[38];
            value.cmt_reg[5*slot +: 5] = entry.op[37:33];
            value.cmt_new_tag[8*slot +: 8] = entry.op[47:40];
            value.cmt_old_tag[8*slot +: 8] = entry.op[55:48];
            architectural[32*entry.op[38] + entry.op[37:33]] = entry.op[47:40];
          end
          committed_count++;
        end
      end
      if (flush)
        discard_after(-1, now);

      // writeback
      for (int i = 0; i < 4; i++)
        port_order[i] = i;
      for (int i = 3; i > 0; i--) begin
        int j = random.below(i + 1);
        int swap = port_order[i];
        port_order[i] = port_order[j];
        port_order[j] = swap;
      end
      port = 0;
      if (now > discard_cycle + 1)
        discarded.delete();
      foreach (discarded[i]) begin
        if (port < 4 && random.chance(40)) begin
          int p = port_order[port];
          value.wb_valid[p] = 1;
          value.wb_class[p] = discarded[i].op[38];
          value.wb_tag[8*p +: 8] = discarded[i].op[47:40];
          discarded.delete(i);
          port++;
          break;
        end
      end
      foreach (rob[i]) begin
        if (port == 4)
          break;
        if (rob[i].op[39] && !rob[i].written_back && rob[i].transfer < now && now - rob[i].transfer >= rob[i].writeback_delay) begin
          int p = port_order[port];
          value.wb_valid[p] = 1;
          value.wb_class[p] = rob[i].op[38];
          value.wb_tag[8*p +: 8] = rob[i].op[47:40];
          rob[i].written_back = 1;
          rob[i].writeback_cycle = now;
          port++;
        end
      end

      // decode
      if (!offering && enabled && random.chance(decode_percent)) begin
        offer = make_group();
        offering = 1;
      end
      if (offering && !enabled) begin
        offering = 0;
      end else if (offering && !random.chance(withdraw_percent)) begin
        value.dec_valid = offer.valid;
        value.dec_op = offer.op;
      end
      if (model.dec_ready_out() && value.dec_valid != 0)
        offering = 0;
      return value;
    endfunction

  endclass

endpackage
