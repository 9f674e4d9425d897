package rat_model_pkg;

  // PORT BUNDLES
  typedef struct packed {
    bit         rst_n;
    bit [1:0]   dec_valid;
    bit [299:0] dec_op;
    bit         dsp_ready;
    bit [1:0]   cmt_valid;
    bit [1:0]   cmt_dst_valid;
    bit [1:0]   cmt_class;
    bit [9:0]   cmt_reg;
    bit [15:0]  cmt_new_tag;
    bit [15:0]  cmt_old_tag;
    bit [1:0]   cmt_epoch_open;
    bit [3:0]   wb_valid;
    bit [3:0]   wb_class;
    bit [31:0]  wb_tag;
    bit         rcv_valid;
    bit [2:0]   rcv_epoch;
    bit         rcv_flush;
  } core_inputs_t;

  typedef struct packed {
    bit         presetn;
    bit         psel;
    bit         penable;
    bit         pwrite;
    bit [11:0]  paddr;
    bit [31:0]  pwdata;
  } apb_inputs_t;

  typedef struct {
    bit         judged;            // apb_pready and apb_pslverr are compared
    bit         ready;
    bit         error;
    bit         judge_data;
    bit [31:0]  data;
    bit         straddled;         // a core reset came between the take and the copy
  } apb_expect_t;

  typedef struct {
    bit [1:0]   valid;
    bit [299:0] op;
  } decode_group_t;

  typedef struct {
    bit [1:0]   valid;
    bit [189:0] op [2];
    int         renamed;
  } renamed_group_t;

  // REGISTER MAP
  localparam bit [11:0] ADDR_CTRL   = 12'h000;
  localparam bit [11:0] ADDR_LIMIT  = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_FREE   = 12'h00C;
  localparam bit [11:0] ADDR_MAP    = 12'h100;

  localparam int READ_IDLE      = 0;
  localparam int READ_WAIT      = 1;
  localparam int READ_REQUESTED = 2;
  localparam int READ_DONE      = 3;

  function automatic bit is_core_register(bit [11:0] addr);
    return addr == ADDR_STATUS || addr == ADDR_FREE || (addr[11:8] == 4'h1 && addr[1:0] == 2'b00);
  endfunction

  function automatic bit [3:0] clamp_limit(bit [3:0] value);
    if (value < 3)
      return 4'd3;
    if (value > 8)
      return 4'd8;
    return value;
  endfunction

  function automatic int epoch_distance(bit [2:0] later, bit [2:0] earlier);
    return (int'(later) - int'(earlier) + 8) % 8;
  endfunction

  class rat_model #(int PHYS_REGS = 176);
    localparam int N = PHYS_REGS - 32;

    // CORE DOMAIN
    int             cycle;
    int             core_edges;
    bit             reset_meta;
    bit             reset_sync;
    bit             core_up;
    bit             throttle;
    bit             serialize;
    int             limit;
    bit             control_req_meta;
    bit             control_req_sync;
    bit             control_ack;
    bit             debug_req_meta;
    bit             debug_req_sync;
    bit             debug_ack;
    bit [31:0]      debug_data;
    bit             debug_reset_seen;  // a core reset came after the held value was taken
    decode_group_t  input_queue[$];
    renamed_group_t output_queue[$];
    bit             renamed_last;
    bit [3:0]       head;
    bit [3:0]       tail;
    bit             map_valid [8][64];
    bit [7:0]       map_tag [8][64];
    bit [7:0]       committed [64];
    bit [7:0]       free_tags [2][N];
    int             free_head [2];
    int             free_tail [2];
    int             saved_head [8][2];
    bit             ready [2][256];
    bit [7:0]       ignored;
    core_inputs_t   held;              // commit, writeback and recovery inputs of the last cycle
    bit [7:0]       allocated_tag [$];
    bit             allocated_class [$];
    int             wakeup_offsets [8];   // writebacks that meet a waiting source, by cycles after renaming

    // APB DOMAIN
    int             apb_edges;
    bit             preset_meta;
    bit             preset_sync;
    bit [1:0]       ctrl;
    bit [3:0]       limit_reg;
    bit             pending;
    bit             tx_req;
    bit [5:0]       tx_data;
    bit             ack_meta;
    bit             ack_sync;
    bit             up_meta;
    bit             up_sync;
    bit             dack_meta;
    bit             dack_sync;
    bit             dreq;
    bit [11:0]      dreq_addr;
    int             read_state;
    bit             read_error;
    bit [31:0]      read_data;
    bit             read_straddled;

    function new();
      cycle = 0;
      core_edges = 0;
      foreach (wakeup_offsets[i])
        wakeup_offsets[i] = 0;
      apb_edges = 0;
      reset_meta = 0;
      reset_sync = 0;
      preset_meta = 0;
      preset_sync = 0;
      debug_data = 0;
      core_reset();
      apb_reset();
    endfunction

    // STATE VIEWS
    function int live();
      return ((int'(head) - int'(tail) + 16) % 16) + 1;
    endfunction

    function int free_count(int class_index);
      return free_tail[class_index] - free_head[class_index];
    endfunction

    function bit core_in_reset();
      return !reset_sync;
    endfunction

    function bit core_reset_coming();
      return !reset_meta || !reset_sync;
    endfunction

    function bit core_judged();
      return core_edges >= 3;
    endfunction

    function bit apb_in_reset();
      return !preset_sync;
    endfunction

    function bit in_range(bit [2:0] epoch, bit [3:0] head_value, bit [3:0] tail_value);
      int distance = epoch_distance(epoch, tail_value[2:0]);
      int live_value = ((int'(head_value) - int'(tail_value) + 16) % 16) + 1;
      return distance >= 1 && distance <= live_value - 1;
    endfunction

    function bit [31:0] core_register(bit [11:0] addr);
      if (addr == ADDR_STATUS)
        return {12'd0, 4'(live()), tail, head, ignored};
      if (addr == ADDR_FREE)
        return {7'd0, 9'(free_count(1)), 7'd0, 9'(free_count(0))};
      return {24'd0, committed[addr[7:2]]};
    endfunction

    function bit [7:0] lookup(int index);
      for (int distance = 0; distance < live(); distance++) begin
        int epoch = (int'(head[2:0]) - distance + 8) % 8;
        if (map_valid[epoch][index])
          return map_tag[epoch][index];
      end
      return committed[index];
    endfunction

    function int group_branches(decode_group_t group);
      int count = 0;
      for (int slot = 0; slot < 2; slot++)
        if (group.valid[slot] && group.op[150*slot+28 +: 3] == 3'd1)
          count++;
      return count;
    endfunction

    function int group_destinations(decode_group_t group, int class_index);
      int count = 0;
      for (int slot = 0; slot < 2; slot++)
        if (group.valid[slot] && group.op[150*slot+27] && int'(group.op[150*slot+26]) == class_index)
          count++;
      return count;
    endfunction

    // RENAME CONDITIONS
    // A group without a conditional branch is not held by the limit, because lowering
    // the limit below the live count only stops new openings.
    function bit rename_allowed();
      decode_group_t group;
      int branches;
      if (!reset_sync || !core_up || input_queue.size() == 0)
        return 0;
      if (held.rcv_valid || held.rcv_flush)
        return 0;
      if (output_queue.size() >= 4)
        return 0;
      group = input_queue[0];
      if (group_destinations(group, 0) > free_count(0) || group_destinations(group, 1) > free_count(1))
        return 0;
      branches = group_branches(group);
      if (branches > 0 && live() + branches > limit)
        return 0;
      if (throttle && renamed_last)
        return 0;
      if (serialize && branches > 0 && live() != 1)
        return 0;
      return 1;
    endfunction

    function bit recovery_applied();
      return held.rcv_valid && !held.rcv_flush && in_range(held.rcv_epoch, head, tail);
    endfunction

    function bit discard_now();
      return held.rcv_flush || recovery_applied();
    endfunction

    // CORE OUTPUTS
    function bit dec_ready_out();
      return reset_sync && core_up && input_queue.size() <= 1;
    endfunction

    function bit [1:0] dsp_valid_out();
      if (!reset_sync || discard_now() || output_queue.size() == 0)
        return 2'b00;
      if (output_queue[0].renamed + 3 > cycle)
        return 2'b00;
      return output_queue[0].valid;
    endfunction

    function bit [189:0] dsp_op_out(int slot);
      return output_queue[0].op[slot];
    endfunction

    // NEXT-CYCLE PREDICTION
    function bit [3:0] next_tail();
      bit [3:0] value = tail;
      for (int slot = 0; slot < 2; slot++)
        if (held.cmt_valid[slot] && held.cmt_epoch_open[slot])
          value++;
      return value;
    endfunction

    function bit [3:0] next_head();
      if (held.rcv_flush)
        return next_tail();
      if (recovery_applied())
        return tail + 4'(epoch_distance(held.rcv_epoch, tail[2:0]));
      if (rename_allowed())
        return head + 4'(group_branches(input_queue[0]));
      return head;
    endfunction

    function bit recovery_will_apply(bit [2:0] epoch);
      return in_range(epoch, next_head(), next_tail());
    endfunction

    // CORE RESET
    function void core_reset();
      input_queue.delete();
      output_queue.delete();
      renamed_last = 0;
      head = 0;
      tail = 0;
      foreach (map_valid[e, r])
        map_valid[e][r] = 0;
      foreach (committed[r])
        committed[r] = 8'(r % 32);
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < N; i++)
          free_tags[c][i] = 8'(32 + i);
        free_head[c] = 0;
        free_tail[c] = N;
      end
      foreach (ready[c, t])
        ready[c][t] = 1;
      ignored = 0;
      held = '0;
      core_up = 0;
      throttle = 0;
      serialize = 0;
      limit = 8;
      control_req_meta = 0;
      control_req_sync = 0;
      control_ack = 0;
      debug_req_meta = 0;
      debug_req_sync = 0;
      debug_ack = 0;
      debug_reset_seen = 1;
    endfunction

    // CORE EDGE
    function void core_edge(core_inputs_t in);
      if (!reset_sync)
        core_reset();
      else
        core_step(in);
      reset_sync = reset_meta;
      reset_meta = in.rst_n;
      core_edges++;
      cycle++;
    endfunction

    function void core_step(core_inputs_t in);
      bit [31:0] debug_value = core_register(dreq_addr);
      bit [1:0] dispatch_valid = dsp_valid_out();
      bit dispatch_transfer = dispatch_valid != 0 && in.dsp_ready;
      bit decode_transfer = dec_ready_out() && in.dec_valid != 0;
      bit rename = rename_allowed();
      bit flush = held.rcv_flush;
      bit applied = recovery_applied();
      bit [3:0] old_tail = tail;

      // source ready bits of waiting groups
      foreach (output_queue[i]) begin
        count_wakeups(output_queue[i], in);
        update_ready(output_queue[i], in);
      end

      if (dispatch_transfer)
        void'(output_queue.pop_front());

      allocated_tag.delete();
      allocated_class.delete();
      if (rename) begin
        rename_group(input_queue.pop_front());
        count_wakeups(output_queue[output_queue.size() - 1], in);
      end

      if (decode_transfer)
        input_queue.push_back('{in.dec_valid, in.dec_op});

      // commit
      for (int slot = 0; slot < 2; slot++) begin
        if (held.cmt_valid[slot]) begin
          if (held.cmt_dst_valid[slot]) begin
            int class_index = held.cmt_class[slot];
            committed[32*class_index + held.cmt_reg[5*slot +: 5]] = held.cmt_new_tag[8*slot +: 8];
            free_tags[class_index][free_tail[class_index] % N] = held.cmt_old_tag[8*slot +: 8];
            free_tail[class_index]++;
          end
          if (held.cmt_epoch_open[slot])
            tail++;
        end
      end

      // recovery and flush
      if (flush) begin
        head = tail;
        foreach (map_valid[e, r])
          map_valid[e][r] = 0;
        for (int c = 0; c < 2; c++)
          free_head[c] = free_tail[c] - N;
      end else if (applied) begin
        head = old_tail + 4'(epoch_distance(held.rcv_epoch, old_tail[2:0]));
        for (int r = 0; r < 64; r++)
          map_valid[held.rcv_epoch][r] = 0;
        for (int c = 0; c < 2; c++)
          free_head[c] = saved_head[held.rcv_epoch][c];
      end else if (held.rcv_valid && ignored != 8'd255) begin
        ignored++;
      end
      if (flush || applied) begin
        output_queue.delete();
        input_queue.delete();
        if (decode_transfer)
          input_queue.push_back('{in.dec_valid, in.dec_op});
      end

      // ready table, the allocation clear wins
      for (int port = 0; port < 4; port++)
        if (held.wb_valid[port])
          ready[held.wb_class[port]][held.wb_tag[8*port +: 8]] = 1;
      foreach (allocated_tag[i])
        ready[allocated_class[i]][allocated_tag[i]] = 0;

      // control handshake
      if (control_req_sync && !control_ack) begin
        throttle = tx_data[4];
        serialize = tx_data[5];
        limit = tx_data[3:0];
        control_ack = 1;
        core_up = 1;
      end else if (!control_req_sync && control_ack) begin
        control_ack = 0;
      end
      control_req_sync = control_req_meta;
      control_req_meta = tx_req;

      // debug read handshake
      if (debug_req_sync && !debug_ack) begin
        debug_data = debug_value;
        debug_reset_seen = 0;
        debug_ack = 1;
      end else if (!debug_req_sync && debug_ack) begin
        debug_ack = 0;
      end
      debug_req_sync = debug_req_meta;
      debug_req_meta = dreq;

      held = in;
      renamed_last = rename;
    endfunction

    function void update_ready(ref renamed_group_t group, input core_inputs_t in);
      for (int slot = 0; slot < 2; slot++) begin
        if (!group.valid[slot])
          continue;
        for (int k = 0; k < 3; k++) begin
          bit [7:0] tag = group.op[slot][11*k +: 8];
          bit class_bit = group.op[slot][11*k+9];
          if (!group.op[slot][11*k+10])
            continue;
          if (cycle == group.renamed + 2 && ready[class_bit][tag])
            group.op[slot][11*k+8] = 1;
          for (int port = 0; port < 4; port++)
            if (in.wb_valid[port] && in.wb_class[port] == class_bit && in.wb_tag[8*port +: 8] == tag)
              group.op[slot][11*k+8] = 1;
        end
      end
    endfunction

    function void count_wakeups(renamed_group_t group, core_inputs_t in);
      for (int slot = 0; slot < 2; slot++)
        for (int k = 0; k < 3; k++)
          for (int port = 0; port < 4; port++)
            if (group.valid[slot] && group.op[slot][11*k+10] && in.wb_valid[port]
                && in.wb_class[port] == group.op[slot][11*k+9] && in.wb_tag[8*port +: 8] == group.op[slot][11*k +: 8])
              wakeup_offsets[cycle - group.renamed > 7 ? 7 : cycle - group.renamed]++;
    endfunction

    function void rename_group(decode_group_t group);
      renamed_group_t result;
      bit [3:0] current = head;
      bit [7:0] new_tag [2];
      int destination [2];
      bit writes [2];
      bit [2:0] write_epoch [2];

      result.valid = group.valid;
      result.renamed = cycle;
      for (int slot = 0; slot < 2; slot++) begin
        bit [149:0] decoded = group.op[150*slot +: 150];
        bit [189:0] renamed = '0;
        bit [2:0] kind = decoded[30:28];
        int span;
        writes[slot] = 0;
        if (!group.valid[slot]) begin
          result.op[slot] = '0;
          continue;
        end

        // sources
        for (int k = 0; k < 3; k++) begin
          int index = 32*decoded[7*k+5] + decoded[7*k +: 5];
          renamed[11*k+9] = decoded[7*k+5];
          renamed[11*k+10] = decoded[7*k+6];
          if (decoded[7*k+6])
            renamed[11*k +: 8] = lookup_in_group(index, slot, writes[0], destination[0], new_tag[0]);
        end

        // destination
        renamed[37:33] = decoded[25:21];
        renamed[38] = decoded[26];
        renamed[39] = decoded[27];
        if (decoded[27]) begin
          int class_index = decoded[26];
          destination[slot] = 32*class_index + decoded[25:21];
          renamed[55:48] = lookup_in_group(destination[slot], slot, writes[0], destination[0], new_tag[0]);
          new_tag[slot] = free_tags[class_index][free_head[class_index] % N];
          free_head[class_index]++;
          renamed[47:40] = new_tag[slot];
          writes[slot] = 1;
          write_epoch[slot] = current[2:0];
          allocated_tag.push_back(new_tag[slot]);
          allocated_class.push_back(decoded[26]);
        end

        // epoch fields
        renamed[58:56] = kind;
        renamed[59] = kind == 3'd1;
        renamed[62:60] = current[2:0];
        span = epoch_distance(current[2:0], tail[2:0]);
        for (int e = 0; e < 8; e++) begin
          int distance = epoch_distance(3'(e), tail[2:0]);
          renamed[63+e] = distance >= 1 && distance <= span;
        end
        renamed[189:71] = decoded[149:31];
        result.op[slot] = renamed;

        // open an epoch
        if (kind == 3'd1) begin
          current++;
          for (int r = 0; r < 64; r++)
            map_valid[current[2:0]][r] = 0;
          for (int c = 0; c < 2; c++)
            saved_head[current[2:0]][c] = free_head[c];
        end
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (writes[slot]) begin
          map_valid[write_epoch[slot]][destination[slot]] = 1;
          map_tag[write_epoch[slot]][destination[slot]] = new_tag[slot];
        end
      end
      head = current;
      output_queue.push_back(result);
    endfunction

    function bit [7:0] lookup_in_group(int index, int slot, bit slot0_writes, int slot0_destination, bit [7:0] slot0_tag);
      if (slot == 1 && slot0_writes && slot0_destination == index)
        return slot0_tag;
      return lookup(index);
    endfunction

    // APB RESET
    function void apb_reset();
      ctrl = 0;
      limit_reg = 8;
      pending = 1;
      tx_req = 0;
      tx_data = 0;
      ack_meta = 0;
      ack_sync = 0;
      up_meta = 0;
      up_sync = 0;
      dack_meta = 0;
      dack_sync = 0;
      dreq = 0;
      dreq_addr = 0;
      read_state = READ_IDLE;
      read_error = 0;
      read_data = 0;
      read_straddled = 0;
    endfunction

    // APB EDGE
    function void apb_edge(apb_inputs_t in);
      if (!preset_sync)
        apb_reset();
      else
        apb_step(in);
      preset_sync = preset_meta;
      preset_meta = in.presetn;
      apb_edges++;
    endfunction

    function void apb_step(apb_inputs_t in);
      bit ack_seen = ack_sync;
      bit up_seen = up_sync;
      bit dack_seen = dack_sync;
      bit [5:0] control_before = {ctrl, limit_reg};
      bit written = 0;
      bit start;

      ack_sync = ack_meta;
      ack_meta = control_ack;
      up_sync = up_meta;
      up_meta = core_up;
      dack_sync = dack_meta;
      dack_meta = debug_ack;

      if (in.psel && in.penable) begin
        if (!in.pwrite && is_core_register(in.paddr)) begin
          debug_read_step(in.paddr, up_seen, dack_seen);
        end else if (in.pwrite && in.paddr == ADDR_CTRL) begin
          ctrl = in.pwdata[1:0];
          written = 1;
        end else if (in.pwrite && in.paddr == ADDR_LIMIT) begin
          limit_reg = clamp_limit(in.pwdata[3:0]);
          written = 1;
        end
      end

      // control handshake
      start = !tx_req && !ack_seen && pending;
      if (start) begin
        tx_data = control_before;
        tx_req = 1;
      end else if (tx_req && ack_seen) begin
        tx_req = 0;
      end
      pending = (pending && !start) || written || !up_seen;
    endfunction

    function void debug_read_step(bit [11:0] addr, bit up_seen, bit dack_seen);
      case (read_state)
        READ_DONE: begin
          read_state = READ_IDLE;
        end
        READ_IDLE, READ_WAIT: begin
          if (read_state == READ_IDLE) begin
            read_error = 0;
            read_straddled = 0;
          end
          if (!up_seen)
            read_error = 1;
          if (!dreq && !dack_seen) begin
            if (!up_seen) begin
              read_state = READ_DONE;
            end else begin
              dreq = 1;
              dreq_addr = addr;
              read_state = READ_REQUESTED;
            end
          end else begin
            read_state = READ_WAIT;
          end
        end
        READ_REQUESTED: begin
          if (!up_seen)
            read_error = 1;
          if (dack_seen) begin
            dreq = 0;
            read_state = READ_DONE;
            read_data = debug_data;
            read_straddled = debug_reset_seen;
          end
        end
        default: ;
      endcase
    endfunction

    // APB OUTPUTS
    function apb_expect_t apb_expect(apb_inputs_t in);
      apb_expect_t result = '{default: 0};
      if (apb_edges < 3)
        return result;
      result.judged = 1;
      if (!preset_sync || !(in.psel && in.penable))
        return result;
      if (!in.pwrite && is_core_register(in.paddr)) begin
        // The synchronized core_up of the completing cycle counts as well, so the
        // error can come from the same edge that copies the value.
        result.ready = read_state == READ_DONE;
        result.error = result.ready && (read_error || !up_sync);
        result.judge_data = result.ready;
        result.data = result.error ? 32'd0 : read_data;
        result.straddled = result.ready && read_straddled;
      end else begin
        result.ready = 1;
        result.judge_data = !in.pwrite;
        if (in.paddr == ADDR_CTRL)
          result.data = {30'd0, ctrl};
        else if (in.paddr == ADDR_LIMIT)
          result.data = {28'd0, limit_reg};
      end
      return result;
    endfunction

  endclass

endpackage
