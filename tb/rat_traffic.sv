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
    int         discarded_at;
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
    int commit_budget;                // operations that may still commit, -1 for no bound
    int first_commit_slot;            // -1 for a random first slot

    // RECOVERY KNOBS
    int recovery_percent;
    int flush_percent;
    int bad_recovery_percent;
    int double_percent;
    int flush_with_recovery_percent;
    bit request_recovery;
    bit request_flush;
    bit request_bad_recovery;
    int request_epoch;                // a recovery to this epoch, -1 for none
    int flush_keep;                   // a flush keeps this many uncommitted operations in view
    int late_writeback_offset;        // cycles after its discard that a late writeback comes, -1 for random

    // DIRECTED DECODE
    decode_group_t script[$];
    bit            script_waits;      // the script starts in the cycle after the next recovery or flush
    int            script_from;

    // STATE
    rob_entry_t    rob[$];
    rob_entry_t    discarded[$];      // may still write back in the cycle of their discard and the next
    int            request_cycle;     // cycle of the last recovery or flush that a test asked for
    int            late_writebacks [3];
    int            late_tag;
    int            late_cycle;
    int            last_commit_cycle;
    int            taken_cycle;
    bit [7:0]      architectural [64];
    decode_group_t offer;
    bit            offering;
    bit            scripted;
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
      default_knobs();
      request_recovery = 0;
      request_flush = 0;
      request_bad_recovery = 0;
      request_epoch = -1;
      script_waits = 0;
      script_from = 0;
      request_cycle = -1;
      last_commit_cycle = -1;
      taken_cycle = -1;
      late_writebacks = '{0, 0, 0};
      late_tag = -1;
      late_cycle = -1;
      offering = 0;
      scripted = 0;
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

    function void default_knobs();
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
      commit_budget = -1;
      first_commit_slot = -1;
      recovery_percent = 0;
      flush_percent = 0;
      bad_recovery_percent = 0;
      double_percent = 0;
      flush_with_recovery_percent = 0;
      flush_keep = 0;
      late_writeback_offset = -1;
    endfunction

    function void reset_view();
      rob.delete();
      discarded.delete();
      foreach (architectural[i])
        architectural[i] = 8'(i % 32);
    endfunction

    // A group taken in this cycle reaches the model's input queue at the next edge.
    function bit quiet();
      return script_done() && rob.size() == 0;
    endfunction

    // Every directed group has been offered and dispatched.
    function bit script_done();
      return !offering && script.size() == 0 && !script_waits && model.cycle > taken_cycle
             && model.input_queue.size() == 0 && model.output_queue.size() == 0;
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

    // DIRECTED OPERATIONS
    // Registers are given as 32 x class + number, and -1 leaves the field invalid. Unused fields and
    // the payload are random, so each operation can be found again by its payload.
    function bit [149:0] directed_op(bit [2:0] kind, int destination, int source1 = -1, int source2 = -1, int source3 = -1);
      bit [149:0] op;
      int sources [3] = '{source1, source2, source3};
      for (int i = 0; i < 5; i++)
        op[32*i +: 30] = random.next();
      op[30:28] = kind;
      foreach (sources[k]) begin
        op[7*k+6] = sources[k] >= 0;
        if (sources[k] >= 0) begin
          op[7*k +: 5] = 5'(sources[k] % 32);
          op[7*k+5] = sources[k] >= 32;
        end
      end
      op[27] = destination >= 0;
      if (destination >= 0) begin
        op[25:21] = 5'(destination % 32);
        op[26] = destination >= 32;
      end
      return op;
    endfunction

    function decode_group_t directed_group(bit [149:0] slot0, bit [149:0] slot1, bit [1:0] valid = 2'b11);
      decode_group_t group;
      group.valid = valid;
      group.op = {slot1, slot0};
      return group;
    endfunction

    function int find_dispatched(bit [149:0] decoded);
      foreach (rob[i])
        if (rob[i].op[189:71] == decoded[149:31])
          return i;
      return -1;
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
      while (rob.size() > index + 1) begin
        rob_entry_t entry = rob.pop_back();
        entry.discarded_at = now;
        if (entry.op[39] && !entry.written_back)
          discarded.push_back(entry);
      end
    endfunction

    function int find_opener(int epoch);
      foreach (rob[i])
        if (rob[i].op[59] && rob[i].op[62:60] + 3'd1 == 3'(epoch))
          return i;
      return -1;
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
      bit requested = 0;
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
            entry.discarded_at = -1;
            rob.push_back(entry);
            dispatched_ops++;
          end
        end
        last_progress = now;
      end

      // recovery or flush
      if (request_flush || random.chance(flush_percent)) begin
        flush = 1;
        requested = request_flush;
        request_flush = 0;
        value.rcv_flush = 1;
        if (random.chance(flush_with_recovery_percent)) begin
          value.rcv_valid = 1;
          value.rcv_epoch = 3'(random.next());
        end
        flushes++;
      end else if (request_epoch >= 0) begin
        recovery = recover_to(find_opener(request_epoch), value);
        if (!recovery && error == "")
          error = $sformatf("no dispatched operation opened epoch %0d", request_epoch);
        requested = 1;
        request_epoch = -1;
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
      if (requested) begin
        request_cycle = now;
        if (script_waits) begin
          script_waits = 0;
          script_from = now + 1;
        end
      end

      // commit in order
      first_slot = random.chance(slot1_commit_percent) ? 1 : 0;
      if (first_commit_slot >= 0)
        first_slot = first_commit_slot;
      committed_count = 0;
      if (random.chance(commit_percent)) begin
        for (int slot = first_slot; slot < 2; slot++) begin
          rob_entry_t entry;
          if (rob.size() == 0 || !commit_eligible(rob[0], now) || commit_budget == 0)
            break;
          if (commit_budget > 0)
            commit_budget--;
          entry = rob.pop_front();
          last_commit_cycle = now;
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
        discard_after(flush_keep - 1, now);

      // writeback
      for (int i = 0; i < 4; i++)
        port_order[i] = i;
      for (int i = 3; i > 0; i--) begin
        int j = random.below(i + 1);
        int swap = port_order[i];
        port_order[i] = port_order[j];
        port_order[j] = swap;
      end
      // A discarded operation may write back in the cycle of the recovery or flush and the next,
      // and a test can move that on by one cycle to break the protocol.
      port = 0;
      for (int i = discarded.size() - 1; i >= 0; i--) begin
        int offset = now - discarded[i].discarded_at;
        bit send;
        if (late_writeback_offset >= 0)
          send = offset == late_writeback_offset;
        else
          send = offset <= 1 && random.chance(offset == 0 ? 35 : 50);
        if (send && discarded[i].transfer >= now)
          send = 0;
        if (send && port < 4) begin
          int p = port_order[port];
          value.wb_valid[p] = 1;
          value.wb_class[p] = discarded[i].op[38];
          value.wb_tag[8*p +: 8] = discarded[i].op[47:40];
          late_writebacks[offset > 2 ? 2 : offset]++;
          late_tag = discarded[i].op[47:40];
          late_cycle = now;
          port++;
        end
        if (send || offset >= (late_writeback_offset > 1 ? late_writeback_offset : 1))
          discarded.delete(i);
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
      if (!offering && script.size() > 0 && !script_waits && now >= script_from) begin
        offer = script.pop_front();
        offering = 1;
        scripted = 1;
      end else if (!offering && enabled && random.chance(decode_percent)) begin
        offer = make_group();
        offering = 1;
        scripted = 0;
      end
      if (offering && !enabled && !scripted) begin
        offering = 0;
      end else if (offering && (scripted || !random.chance(withdraw_percent))) begin
        value.dec_valid = offer.valid;
        value.dec_op = offer.op;
      end
      if (model.dec_ready_out() && value.dec_valid != 0) begin
        offering = 0;
        taken_cycle = now;
      end
      return value;
    endfunction

  endclass

  // SCOREBOARD
  typedef struct {
    bit [189:0] op;
    bit [149:0] decoded;
    int         transfer;
    bit         committed;
    int         commit_cycle;
    bit         discarded;
  } checked_op_t;

  typedef struct {
    bit [1:0]   valid;
    bit [299:0] op;
    real        taken_ns;
  } taken_group_t;

  typedef struct {
    bit [1:0]   ctrl;
    bit [3:0]   limit;
    real        from_ns;
    real        to_ns;
  } control_span_t;

  typedef struct {
    real        from_ns;
    real        to_ns;
  } reset_span_t;

  function automatic string register_name(int index);
    return $sformatf("%s%0d", index >= 32 ? "f" : "x", index % 32);
  endfunction

  // The bench's own view of the design at its ports, kept without the model, so that a misreading
  // shared by the model and the design still fails.
  class rat_scoreboard #(int PHYS_REGS = 176);
    // A written control value steers renaming at most one handshake after the write, which is six
    // APB cycles and four core cycles (about 64 ns). The bound leaves room above that.
    localparam real DELIVERY_NS = 100.0;
    localparam real FOREVER_NS = 1.0e30;

    int            cycle;
    bit            reset_meta;
    bit            reset_sync;
    bit            reset_driven;
    reset_span_t   core_resets[$];
    bit            apb_reset_driven;
    real           apb_reset_from_ns;

    // ARCHITECTURAL VIEW
    checked_op_t   ops[$];              // dispatched operations still in the view, oldest first
    int            first_id;            // id of ops[0]
    int            writers [64][$];     // ids of the live writers of each register, oldest first
    bit [7:0]      committed [64];
    int            mapped_to [2][256];  // register that holds the tag in the committed map, or -1
    int            owner [2][256];      // id of the live uncommitted operation that allocated the tag, or -1
    bit            written [2][256];    // the tag's current owner has written back or committed
    bit            late_written [2][256];
    int            dropped_writer [64]; // newest writer of each register that a recovery or flush dropped
    int            committed_writer [64];
    taken_group_t  taken[$];
    checked_op_t   recent[$];

    // CONTROLS AS PROGRAMMED
    control_span_t spans[$];
    bit [1:0]      programmed_ctrl;
    bit [3:0]      programmed_limit;

    // TALLIES
    int            lookups;
    int            stale_lookups;
    int            new_tags;
    int            ready_sources;
    int            openers;
    int            exact_openers;
    int            serialized_openers;
    int            reallocated_after_late;

    function new();
      cycle = 0;
      reset_meta = 0;
      reset_sync = 0;
      reset_driven = 0;
      apb_reset_driven = 0;
      apb_reset_from_ns = 0.0;
      programmed_ctrl = 0;
      programmed_limit = 8;
      spans.push_back('{2'd0, 4'd8, 0.0, FOREVER_NS});
      first_id = 0;
      lookups = 0;
      stale_lookups = 0;
      new_tags = 0;
      ready_sources = 0;
      openers = 0;
      exact_openers = 0;
      serialized_openers = 0;
      reallocated_after_late = 0;
      clear();
    endfunction

    // A core reset restores the identity map and empties the unit.
    function void clear();
      first_id += ops.size();
      ops.delete();
      taken.delete();
      foreach (writers[i])
        writers[i].delete();
      foreach (mapped_to[c, t]) begin
        mapped_to[c][t] = -1;
        owner[c][t] = -1;
        written[c][t] = 1;
        late_written[c][t] = 0;
      end
      foreach (committed[i]) begin
        committed[i] = 8'(i % 32);
        mapped_to[i / 32][i % 32] = i;
        dropped_writer[i] = -1;
        committed_writer[i] = -1;
      end
    endfunction

    // PROGRAMMED CONTROLS
    function void change_controls(real from_ns, real until_ns);
      spans[spans.size() - 1].to_ns = until_ns;
      spans.push_back('{programmed_ctrl, programmed_limit, from_ns, FOREVER_NS});
      while (spans.size() > 1 && spans[0].to_ns < from_ns - 20.0 * DELIVERY_NS)
        void'(spans.pop_front());
    endfunction

    function void control_write(bit [11:0] addr, bit [31:0] data, real now_ns);
      if (addr == ADDR_CTRL)
        programmed_ctrl = data[1:0];
      else if (addr == ADDR_LIMIT)
        programmed_limit = clamp_limit(data[3:0]);
      else
        return;
      change_controls(now_ns, now_ns);
    endfunction

    // The registers return to their defaults within a few APB cycles of the reset, and the old
    // values may stand until then.
    function void apb_reset_input(bit presetn, real now_ns);
      if (!presetn && !apb_reset_driven) begin
        apb_reset_driven = 1;
        apb_reset_from_ns = now_ns;
      end else if (presetn && apb_reset_driven) begin
        apb_reset_driven = 0;
        programmed_ctrl = 0;
        programmed_limit = 8;
        change_controls(apb_reset_from_ns, now_ns + 40.0);
      end
    endfunction

    // Values taken before a core reset can steer the first groups after it, until the next
    // handshake brings the newer ones.
    function real earliest_take_ns(real taken_ns);
      real earliest = taken_ns - DELIVERY_NS;
      foreach (core_resets[i])
        if (core_resets[i].to_ns >= taken_ns - DELIVERY_NS - 5.0 && core_resets[i].from_ns - DELIVERY_NS < earliest)
          earliest = core_resets[i].from_ns - DELIVERY_NS;
      return earliest;
    endfunction

    // The most permissive controls that may have been in effect between two times.
    function void controls_between(real from_ns, real to_ns, output int limit, output bit serialize, output bit exact);
      bit first = 1;
      bit [5:0] value;
      limit = 0;
      serialize = 1;
      exact = 1;
      foreach (spans[i]) begin
        if (spans[i].from_ns <= to_ns && spans[i].to_ns >= from_ns) begin
          if (!first && {spans[i].ctrl, spans[i].limit} != value)
            exact = 0;
          value = {spans[i].ctrl, spans[i].limit};
          first = 0;
          if (spans[i].limit > limit)
            limit = spans[i].limit;
          serialize &= spans[i].ctrl[1];
        end
      end
    endfunction

    // ARCHITECTURAL VIEW
    function bit [7:0] view(int index, output int writer);
      writer = -1;
      if (writers[index].size() == 0)
        return committed[index];
      writer = writers[index][$];
      return ops[writer - first_id].op[47:40];
    endfunction

    function string describe_owner(int id);
      bit [189:0] op;
      if (id < 0)
        return "the committed map";
      op = ops[id - first_id].op;
      return $sformatf("the operation dispatched in cycle %0d writing %s", ops[id - first_id].transfer, register_name(32*op[38] + op[37:33]));
    endfunction

    function bit same_group(taken_group_t group, bit [1:0] valid, bit [379:0] group_op);
      if (group.valid != valid)
        return 0;
      for (int slot = 0; slot < 2; slot++)
        if (valid[slot] && group.op[150*slot+31 +: 119] != group_op[190*slot+71 +: 119])
          return 0;
      return 1;
    endfunction

    // CHECKS AT DISPATCH
    function string check_op(int slot, bit [189:0] op, bit [149:0] decoded, bit [189:0] partner,
                             bit partner_valid, real taken_ns, real renamed_by_ns);
      string where = $sformatf("dispatch slot %0d", slot);
      int writer;
      int index;
      bit [7:0] expected;
      bit class_bit;
      bit [7:0] tag;

      // source tags and the old destination
      for (int k = 0; k < 4; k++) begin
        bit [7:0] got;
        string field;
        if (k < 3 && !decoded[7*k+6] || k == 3 && !decoded[27])
          continue;
        index = k < 3 ? 32*decoded[7*k+5] + decoded[7*k +: 5] : 32*decoded[26] + decoded[25:21];
        got = k < 3 ? op[11*k +: 8] : op[55:48];
        field = k < 3 ? $sformatf("src%0d", k + 1) : "dst_old_tag";
        expected = view(index, writer);
        lookups++;
        if (dropped_writer[index] > (writer >= 0 ? writer : committed_writer[index]))
          stale_lookups++;
        if (got != expected)
          return $sformatf("source tag: %s, %s of %s is tag %h, expected %h from %s", where, field, register_name(index), got, expected, describe_owner(writer));
      end

      // tag ownership
      if (op[39]) begin
        class_bit = op[38];
        tag = op[47:40];
        index = 32*op[38] + op[37:33];
        new_tags++;
        if (tag >= PHYS_REGS)
          return $sformatf("tag ownership: %s, new tag %h of %s is not a physical register", where, tag, register_name(index));
        if (mapped_to[class_bit][tag] >= 0)
          return $sformatf("tag ownership: %s, new tag %h of %s is the committed tag of %s", where, tag, register_name(index), register_name(mapped_to[class_bit][tag]));
        if (owner[class_bit][tag] >= 0)
          return $sformatf("tag ownership: %s, new tag %h of %s still belongs to %s", where, tag, register_name(index), describe_owner(owner[class_bit][tag]));
      end

      // ready truth
      for (int k = 0; k < 3; k++) begin
        if (!op[11*k+10] || !op[11*k+8])
          continue;
        class_bit = op[11*k+9];
        tag = op[11*k +: 8];
        ready_sources++;
        if (!written[class_bit][tag])
          return $sformatf("ready truth: %s, src%0d tag %h of class %0d is ready, but %s has not written it back", where, k + 1, tag, class_bit,
                           owner[class_bit][tag] >= 0 ? describe_owner(owner[class_bit][tag]) : "no owner");
      end

      // controls
      if (op[59]) begin
        int limit;
        bit serialize;
        bit exact;
        int depth = $countones(op[70:63]);
        bit [7:0] own_group = partner_valid && partner[59] ? 8'd1 << (partner[62:60] + 3'd1) : 8'd0;
        controls_between(earliest_take_ns(taken_ns), renamed_by_ns, limit, serialize, exact);
        openers++;
        if (exact)
          exact_openers++;
        if (exact && serialize)
          serialized_openers++;
        if (depth + 2 > limit)
          return $sformatf("controls: %s opens epoch %0d with %0d epochs in its branch mask %b, over LIMIT %0d", where, op[62:60] + 3'd1, depth, op[70:63], limit);
        if (serialize && (op[70:63] & ~own_group) != 0)
          return $sformatf("controls: %s opens epoch %0d under serialize with epochs %b of older groups in its branch mask", where, op[62:60] + 3'd1, op[70:63] & ~own_group);
      end
      return "";
    endfunction

    function void add_op(bit [189:0] op, bit [149:0] decoded);
      int id = first_id + ops.size();
      checked_op_t entry = '{op, decoded, cycle, 0, 0, 0};
      ops.push_back(entry);
      recent.push_back(entry);
      if (recent.size() > 64)
        void'(recent.pop_front());
      if (op[39]) begin
        writers[32*op[38] + op[37:33]].push_back(id);
        if (late_written[op[38]][op[47:40]])
          reallocated_after_late++;
        late_written[op[38]][op[47:40]] = 0;
        owner[op[38]][op[47:40]] = id;
        written[op[38]][op[47:40]] = 0;
      end
    endfunction

    // Groups leave in the order they were taken, so a group taken earlier and never offered was
    // discarded.
    function string dispatch(bit [1:0] valid, bit [379:0] group_op, real renamed_by_ns);
      taken_group_t group;
      string message;
      while (taken.size() > 0 && !same_group(taken[0], valid, group_op))
        void'(taken.pop_front());
      if (taken.size() == 0)
        return $sformatf("dispatched group: group %b with payload %h was not taken on decode since the last recovery or flush",
                         valid, group_op[190*(valid[0] ? 0 : 1)+71 +: 119]);
      group = taken.pop_front();
      for (int slot = 0; slot < 2; slot++) begin
        if (!valid[slot])
          continue;
        message = check_op(slot, group_op[190*slot +: 190], group.op[150*slot +: 150], group_op[189:0],
                           slot == 1 && valid[0], group.taken_ns, renamed_by_ns);
        if (message != "")
          return message;
        add_op(group_op[190*slot +: 190], group.op[150*slot +: 150]);
      end
      return "";
    endfunction

    // COMMIT
    function string commit(core_inputs_t in);
      for (int slot = 0; slot < 2; slot++) begin
        int id = -1;
        int index;
        bit class_bit;
        bit [7:0] tag;
        string where;
        if (!in.cmt_valid[slot])
          continue;
        foreach (ops[i]) begin
          if (!ops[i].committed && !ops[i].discarded) begin
            id = first_id + i;
            break;
          end
        end
        if (id >= 0) begin
          bit [189:0] op = ops[id - first_id].op;
          ops[id - first_id].committed = 1;
          ops[id - first_id].commit_cycle = cycle;
          if (op[39]) begin
            index = 32*op[38] + op[37:33];
            committed_writer[index] = id;
            for (int i = 0; i < writers[index].size(); i++) begin
              if (writers[index][i] == id) begin
                writers[index].delete(i);
                break;
              end
            end
          end
        end
        if (!in.cmt_dst_valid[slot])
          continue;
        class_bit = in.cmt_class[slot];
        index = 32*class_bit + in.cmt_reg[5*slot +: 5];
        tag = in.cmt_new_tag[8*slot +: 8];
        where = $sformatf("commit slot %0d", slot);
        if (mapped_to[class_bit][tag] >= 0 && mapped_to[class_bit][tag] != index)
          return $sformatf("tag ownership: %s maps %s to tag %h, the committed tag of %s", where, register_name(index), tag, register_name(mapped_to[class_bit][tag]));
        if (owner[class_bit][tag] >= 0 && owner[class_bit][tag] != id)
          return $sformatf("tag ownership: %s maps %s to tag %h, which belongs to %s", where, register_name(index), tag, describe_owner(owner[class_bit][tag]));
        if (in.cmt_old_tag[8*slot +: 8] != committed[index])
          return $sformatf("tag ownership: %s frees tag %h of %s, whose committed tag is %h", where, in.cmt_old_tag[8*slot +: 8], register_name(index), committed[index]);
        mapped_to[class_bit][committed[index]] = -1;
        committed[index] = tag;
        mapped_to[class_bit][tag] = index;
        owner[class_bit][tag] = -1;
        written[class_bit][tag] = 1;
      end
      return "";
    endfunction

    // RECOVERY AND FLUSH
    function void drop(int position);
      bit [189:0] op = ops[position].op;
      int id = first_id + position;
      ops[position].discarded = 1;
      if (op[39]) begin
        if (owner[op[38]][op[47:40]] == id) begin
          owner[op[38]][op[47:40]] = -1;
          written[op[38]][op[47:40]] = 0;
        end
        if (id > dropped_writer[32*op[38] + op[37:33]])
          dropped_writer[32*op[38] + op[37:33]] = id;
      end
    endfunction

    // Commits of the same cycle come first. A recovery is applied when a live operation opened its
    // epoch, a branch that commits in the same cycle included, and drops the younger ones. Every
    // group taken up to now and not dispatched is dropped as well.
    function void recover(core_inputs_t in);
      int opener = -1;
      if (in.rcv_flush) begin
        foreach (ops[i])
          if (!ops[i].committed && !ops[i].discarded)
            drop(i);
        taken.delete();
      end else if (in.rcv_valid) begin
        for (int i = ops.size() - 1; i >= 0 && opener < 0; i--)
          if (!ops[i].discarded && (!ops[i].committed || ops[i].commit_cycle == cycle)
              && ops[i].op[59] && ops[i].op[62:60] + 3'd1 == in.rcv_epoch)
            opener = i;
        if (opener >= 0) begin
          for (int i = opener + 1; i < ops.size(); i++)
            if (!ops[i].committed && !ops[i].discarded)
              drop(i);
          taken.delete();
        end
      end
      foreach (writers[r])
        while (writers[r].size() > 0 && ops[writers[r][$] - first_id].discarded)
          void'(writers[r].pop_back());
    endfunction

    // A writeback of a tag without a live owner comes from a dropped operation.
    function void writeback(core_inputs_t in);
      for (int port = 0; port < 4; port++) begin
        bit class_bit = in.wb_class[port];
        bit [7:0] tag = in.wb_tag[8*port +: 8];
        if (!in.wb_valid[port])
          continue;
        if (owner[class_bit][tag] >= 0 || mapped_to[class_bit][tag] >= 0)
          written[class_bit][tag] = 1;
        else
          late_written[class_bit][tag] = 1;
      end
    endfunction

    // ONE CORE CYCLE
    // The inputs of the cycle that ends now and the outputs that the design showed in it.
    function string core_edge(core_inputs_t in, bit dec_ready, bit [1:0] dsp_valid, bit [379:0] dsp_op,
                              real now_ns, real period_ns);
      string message = "";
      bit resetting = !reset_sync;

      if (!in.rst_n && !reset_driven)
        core_resets.push_back('{now_ns - period_ns, FOREVER_NS});
      if (in.rst_n && reset_driven)
        core_resets[core_resets.size() - 1].to_ns = now_ns;
      reset_driven = !in.rst_n;
      while (core_resets.size() > 4)
        void'(core_resets.pop_front());
      reset_sync = reset_meta;
      reset_meta = in.rst_n;
      if (resetting) begin
        clear();
        cycle++;
        return "";
      end

      while (ops.size() > 0 && (ops[0].discarded || ops[0].committed && ops[0].commit_cycle < cycle)) begin
        void'(ops.pop_front());
        first_id++;
      end
      if (dec_ready && in.dec_valid != 0)
        taken.push_back('{in.dec_valid, in.dec_op, now_ns});
      if (dsp_valid != 0 && in.dsp_ready)
        message = dispatch(dsp_valid, dsp_op, now_ns - 3.0 * period_ns);
      if (message == "")
        message = commit(in);
      if (message == "") begin
        recover(in);
        writeback(in);
      end
      cycle++;
      return message;
    endfunction

    function int find_recent(bit [149:0] decoded);
      for (int i = recent.size() - 1; i >= 0; i--)
        if (recent[i].decoded[149:31] == decoded[149:31])
          return i;
      return -1;
    endfunction

    function string tally();
      return $sformatf("%0d lookups (%0d past a dropped writer), %0d new tags, %0d ready sources, %0d epoch openers (%0d under one control value, %0d of them serialized), %0d tags allocated again after a late writeback",
                       lookups, stale_lookups, new_tags, ready_sources, openers, exact_openers, serialized_openers, reallocated_after_late);
    endfunction

  endclass

endpackage
