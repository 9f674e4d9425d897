// Epoch pointers, the rename decision, recovery and flush.
module rat_epoch_ctrl
  import rat_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic core_up,
  input  logic [3:0] core_limit,
  input  logic [1:0] core_chicken,
  input  logic head_valid,
  input  logic [1:0] head_slot_valid,
  input  decoded_t [1:0] head_op,
  input  logic [8:0] free_integer,
  input  logic [8:0] free_float,
  input  logic [1:0][1:0][TAG_BITS-1:0] offered_tag, // [class][slot]
  input  logic [1:0] tail_advance,                   // 0 to 2 committed openers
  input  logic transfer,                             // a group left on dispatch
  input  logic rcv_valid,
  input  logic [2:0] rcv_epoch,
  input  logic rcv_flush,
  output logic rename,
  output logic discard,
  output logic restore,
  output logic [2:0] restore_epoch,
  output logic flush,
  output logic [1:0] slot_open,
  output logic [1:0][2:0] slot_epoch,
  output logic [1:0][EPOCHS-1:0] branch_mask,
  output logic [1:0] write_valid,
  output logic [1:0][5:0] write_index,
  output logic [1:0] write_class,
  output logic [1:0][TAG_BITS-1:0] new_tag,
  output logic [EPOCHS-1:0] column_clear,
  output logic [EPOCHS-1:0] open_mask,
  output logic [EPOCHS-1:0][EPOCHS-1:0] newer,
  output logic writer_valid,
  output logic [5:0] writer_index,
  output logic [1:0][1:0] take,                      // [class][slot]
  output logic [1:0] save_valid,
  output logic [1:0][2:0] save_epoch,
  output logic [3:0] head,
  output logic [3:0] tail,
  output logic [3:0] live,
  output logic [7:0] ignored
);

  logic [3:0] head_q;
  logic [3:0] tail_q;
  logic [3:0] live_q;
  logic [7:0] ignored_q;
  logic [2:0] credits_q;
  logic renamed_q;
  logic rcv_valid_q;
  logic [2:0] rcv_epoch_q;
  logic rcv_flush_q;
  logic restore_q;

  logic [3:0] tail_next;
  logic [3:0] head_next;
  logic [3:0] live_next;
  logic [2:0] credits_next;

  // GROUP DECODE
  logic [1:0] has_destination;
  logic [1:0] branch;
  logic [1:0] need_integer;
  logic [1:0] need_float;

  always_comb begin
    need_integer = '0;
    need_float = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      has_destination[slot] = head_slot_valid[slot] & head_op[slot].destination.valid;
      branch[slot] = head_slot_valid[slot] & (head_op[slot].kind == 3'(KIND_BRANCH));
      take[0][slot] = has_destination[slot] & ~head_op[slot].destination.register_class;
      take[1][slot] = has_destination[slot] & head_op[slot].destination.register_class;
      need_integer = need_integer + {1'b0, take[0][slot]};
      need_float = need_float + {1'b0, take[1][slot]};
    end
  end

  // ALLOCATION TERM
  // Keep the choice of openers and every room check in this block, so that the revision B term
  // stays a local change.
  logic [1:0] opens_term;
  logic [1:0] opens;
  logic [1:0] branch_count;
  logic room_integer;
  logic room_float;
  logic room_epochs;
  logic throttle_ok;
  logic serialize_ok;

  always_comb begin
    opens_term = branch;
    branch_count = {1'b0, branch[0]} + {1'b0, branch[1]};

    room_integer = (need_integer == 2'd0)
                 | ((need_integer == 2'd1) & (free_integer != 9'd0))
                 | ((need_integer == 2'd2) & (free_integer[8:1] != 8'd0));
    room_float = (need_float == 2'd0)
               | ((need_float == 2'd1) & (free_float != 9'd0))
               | ((need_float == 2'd2) & (free_float[8:1] != 8'd0));
    // A group without a conditional branch proceeds even when a lowered limit is below live.
    room_epochs = (branch_count == 2'd0) | (({1'b0, live_q} + {3'b0, branch_count}) <= {1'b0, core_limit});
    throttle_ok = ~core_chicken[0] | ~renamed_q;
    serialize_ok = ~core_chicken[1] | (branch_count == 2'd0) | (live_q == 4'd1);

    rename = head_valid
           & core_up
           & ~rcv_valid_q
           & ~rcv_flush_q
           & ~credits_q[2]
           & room_integer
           & room_float
           & room_epochs
           & throttle_ok
           & serialize_ok;
  end

  // ECO POINT
  // Each opener signal passes a buffer instantiated here, so that a later change of the
  // allocation term can rewrite the buffer's input on the routed database and leave its loads.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_opens
    BUFx2_ASAP7_75t_R u_eco_buffer (
      .A(opens_term[slot]),
      .Y(opens[slot])
    );
  end

  logic [1:0] opened_count;

  assign opened_count = {1'b0, opens[0]} + {1'b0, opens[1]};
  assign slot_open = opens;

  // EPOCH OF EACH SLOT
  assign slot_epoch[0] = head_q[2:0];
  assign slot_epoch[1] = head_q[2:0] + {2'b0, opens[0]};

  assign write_valid = has_destination;
  assign write_index[0] = {head_op[0].destination.register_class, head_op[0].destination.number};
  assign write_index[1] = {head_op[1].destination.register_class, head_op[1].destination.number};

  assign write_class[0] = head_op[0].destination.register_class;
  assign write_class[1] = head_op[1].destination.register_class;
  assign new_tag[0] = offered_tag[write_class[0]][0];
  assign new_tag[1] = offered_tag[write_class[1]][1];

  assign writer_valid = has_destination[0];
  assign writer_index = write_index[0];

  assign save_valid = opens;
  assign save_epoch[0] = slot_epoch[0] + 3'd1;
  assign save_epoch[1] = slot_epoch[1] + 3'd1;

  // EPOCH ORDER FROM TAIL
  logic [EPOCHS-1:0][2:0] age;                       // distance of each epoch after tail

  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      age[epoch] = 3'(epoch) - tail_q[2:0];
      open_mask[epoch] = {1'b0, age[epoch]} < live_q;
      branch_mask[0][epoch] = (age[epoch] != 3'd0) & ({1'b0, age[epoch]} < live_q);
      branch_mask[1][epoch] = (age[epoch] != 3'd0) & ({1'b0, age[epoch]} < (live_q + {3'b0, opens[0]}));
    end
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      for (int other = 0; other < EPOCHS; other++) begin
        newer[epoch][other] = age[other] > age[epoch];
      end
    end
  end

  // RECOVERY CHECK
  // Check the range on the next-state tail and live, and register the result. This keeps dsp_valid
  // two flip-flops and one gate away from the port.
  logic [2:0] distance;
  logic ignore_recovery;
  logic [2:0] arriving_distance;
  logic [3:0] live_kept;
  logic [3:0] live_grown;
  logic in_range_kept;
  logic in_range_grown;
  logic restore_next;

  assign distance = rcv_epoch_q - tail_q[2:0];
  assign flush = rcv_flush_q;
  assign restore = restore_q;
  assign ignore_recovery = rcv_valid_q & ~rcv_flush_q & ~restore_q;
  assign restore_epoch = rcv_epoch_q;
  assign discard = restore_q | rcv_flush_q;

  assign arriving_distance = rcv_epoch - tail_next[2:0];
  assign in_range_kept = (arriving_distance != 3'd0) & ({1'b0, arriving_distance} < live_kept);
  assign in_range_grown = (arriving_distance != 3'd0) & ({1'b0, arriving_distance} < live_grown);
  assign restore_next = rcv_valid & ~rcv_flush & (rename ? in_range_grown : in_range_kept);

  // COLUMN CLEAR
  always_comb begin
    column_clear = '0;
    if (flush) begin
      column_clear = '1;
    end else if (restore) begin
      column_clear[rcv_epoch_q] = 1'b1;
    end else if (rename) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (opens[slot]) begin
          column_clear[save_epoch[slot]] = 1'b1;
        end
      end
    end
  end

  // POINTER NEXT STATE
  always_comb begin
    tail_next = tail_q + {2'b0, tail_advance};
    live_grown = live_q + {2'b0, opened_count} - {2'b0, tail_advance};

    if (flush) begin
      head_next = tail_next;
      live_kept = 4'd1;
    end else if (restore) begin
      head_next = tail_q + {1'b0, distance};
      live_kept = {1'b0, distance} + 4'd1 - {2'b0, tail_advance};
    end else begin
      head_next = rename ? head_q + {2'b0, opened_count} : head_q;
      live_kept = live_q - {2'b0, tail_advance};
    end

    live_next = rename ? live_grown : live_kept;

    if (discard) begin
      credits_next = '0;
    end else begin
      credits_next = credits_q + {2'b0, rename} - {2'b0, transfer};
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      live_q <= 4'd1;
      ignored_q <= '0;
      credits_q <= '0;
      renamed_q <= 1'b0;
      rcv_valid_q <= 1'b0;
      restore_q <= 1'b0;
      rcv_epoch_q <= '0;
      rcv_flush_q <= 1'b0;
    end else begin
      head_q <= head_next;
      tail_q <= tail_next;
      live_q <= live_next;
      if (ignore_recovery & (ignored_q != 8'hff)) begin
        ignored_q <= ignored_q + 8'd1;
      end
      credits_q <= credits_next;
      renamed_q <= rename;
      rcv_valid_q <= rcv_valid;
      restore_q <= restore_next;
      rcv_epoch_q <= rcv_epoch;
      rcv_flush_q <= rcv_flush;
    end
  end

  assign head = head_q;
  assign tail = tail_q;
  assign live = live_q;
  assign ignored = ignored_q;

  // POINTER CONSISTENCY
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (live_q == head_q - tail_q + 4'd1);
      assert (credits_q <= 3'd4);
      assert (restore_q == (rcv_valid_q & ~rcv_flush_q & (distance != 3'd0) & ({1'b0, distance} < live_q)));
    end
  end

endmodule
