// Free tags of one register class, with the head saved for every epoch.
module rat_free_list
  import rat_pkg::*;
#(
  parameter int PHYS_REGS = 176
) (
  input  logic clk,
  input  logic rst,
  input  logic allocate,                             // the group is renamed
  input  logic [1:0] take,                           // slot s takes a tag of this class
  input  logic [1:0] save_valid,                     // slot s opens an epoch
  input  logic [1:0][2:0] save_epoch,
  input  logic restore,
  input  logic [2:0] restore_epoch,
  input  logic flush,
  input  logic [1:0] push_valid,                     // in commit order
  input  logic [1:0][TAG_BITS-1:0] push_tag,
  output logic [1:0][TAG_BITS-1:0] tag,              // tag offered to each slot
  output logic [8:0] count
);

  localparam int DEPTH = PHYS_REGS - 32;
  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic wrap;
    logic [INDEX_BITS-1:0] index;
  } pointer_t;

  function automatic pointer_t advance(pointer_t pointer, logic [1:0] steps);
    logic [INDEX_BITS:0] sum;
    pointer_t result;
    sum = {1'b0, pointer.index} + {{(INDEX_BITS - 1){1'b0}}, steps};
    if (sum >= (INDEX_BITS + 1)'(DEPTH)) begin
      result.index = INDEX_BITS'(sum - (INDEX_BITS + 1)'(DEPTH));
      result.wrap = ~pointer.wrap;
    end else begin
      result.index = sum[INDEX_BITS-1:0];
      result.wrap = pointer.wrap;
    end
    return result;
  endfunction

  function automatic logic [8:0] distance(pointer_t from, pointer_t to);
    if (from.wrap == to.wrap) begin
      return 9'(to.index) - 9'(from.index);
    end
    return 9'(DEPTH) + 9'(to.index) - 9'(from.index);
  endfunction

  logic [DEPTH-1:0][TAG_BITS-1:0] ring_q;
  pointer_t head_q;
  pointer_t tail_q;
  logic [8:0] count_q;
  pointer_t [EPOCHS-1:0] saved_q;

  // TAGS AT THE HEAD
  pointer_t head_second;
  logic [TAG_BITS-1:0] first_tag;
  logic [TAG_BITS-1:0] second_tag;

  assign head_second = advance(head_q, 2'd1);

  always_comb begin
    first_tag = '0;
    second_tag = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      first_tag = first_tag | (ring_q[entry] & {TAG_BITS{head_q.index == INDEX_BITS'(entry)}});
      second_tag = second_tag | (ring_q[entry] & {TAG_BITS{head_second.index == INDEX_BITS'(entry)}});
    end
  end

  assign tag[0] = first_tag;
  assign tag[1] = take[0] ? second_tag : first_tag;

  // POINTER NEXT STATE
  logic [INDEX_BITS-1:0] tail_second;

  assign tail_second = (tail_q.index == INDEX_BITS'(DEPTH - 1)) ? '0 : tail_q.index + 1'b1;

  logic [1:0] pushes;
  logic [1:0] pops;
  pointer_t tail_next;
  pointer_t head_after_first;
  pointer_t head_after_both;
  pointer_t head_next;
  logic [8:0] count_next;
  logic [8:0] count_pushed;
  logic [8:0] count_taken;
  logic [INDEX_BITS-1:0] second_push;

  always_comb begin
    pushes = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
    pops = {1'b0, take[0]} + {1'b0, take[1]};
    tail_next = advance(tail_q, pushes);
    second_push = push_valid[0] ? tail_second : tail_q.index;
    head_after_first = take[0] ? head_second : head_q;
    head_after_both = advance(head_q, pops);
    count_pushed = count_q + 9'(pushes);
    count_taken = count_pushed - 9'(pops);

    if (flush) begin
      head_next.wrap = ~tail_next.wrap;
      head_next.index = tail_next.index;
      count_next = 9'(DEPTH);
    end else if (restore) begin
      head_next = saved_q[restore_epoch];
      count_next = distance(saved_q[restore_epoch], tail_next);
    end else if (allocate) begin
      head_next = head_after_both;
      count_next = count_taken;
    end else begin
      head_next = head_q;
      count_next = count_pushed;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        ring_q[entry] <= TAG_BITS'(entry + 32);
      end
      head_q <= '0;
      tail_q <= '{wrap: 1'b1, index: '0};
      count_q <= 9'(DEPTH);
      saved_q <= '0;
    end else begin
      if (push_valid[0]) begin
        ring_q[tail_q.index] <= push_tag[0];
      end
      if (push_valid[1]) begin
        ring_q[second_push] <= push_tag[1];
      end
      head_q <= head_next;
      tail_q <= tail_next;
      count_q <= count_next;
      if (allocate & save_valid[0]) begin
        saved_q[save_epoch[0]] <= head_after_first;
      end
      if (allocate & save_valid[1]) begin
        saved_q[save_epoch[1]] <= head_after_both;
      end
    end
  end

  assign count = count_q;

  // COUNT CONSISTENCY
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_q == distance(head_q, tail_q));
      assert (!allocate || (9'(pops) <= count_q));
    end
  end

endmodule
