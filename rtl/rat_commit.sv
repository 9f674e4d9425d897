// Commit input registers and the retire updates they drive.
module rat_commit
  import rat_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] cmt_valid,
  input  logic [1:0] cmt_dst_valid,
  input  logic [1:0] cmt_class,
  input  logic [9:0] cmt_reg,
  input  logic [15:0] cmt_new_tag,
  input  logic [15:0] cmt_old_tag,
  input  logic [1:0] cmt_epoch_open,
  output logic [1:0] map_write,                      // slot 1 after slot 0
  output logic [1:0][5:0] map_index,
  output logic [1:0][TAG_BITS-1:0] map_tag,
  output logic [1:0][1:0] push_valid,                // [class][order]
  output logic [1:0][1:0][TAG_BITS-1:0] push_tag,
  output logic [1:0] tail_advance
);

  logic [1:0] valid_q;
  logic [1:0] destination_q;
  logic [1:0] class_q;
  logic [1:0][4:0] number_q;
  logic [1:0][TAG_BITS-1:0] new_tag_q;
  logic [1:0][TAG_BITS-1:0] old_tag_q;
  logic [1:0] opened_q;

  // EAST EDGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      destination_q <= '0;
      class_q <= '0;
      number_q <= '0;
      new_tag_q <= '0;
      old_tag_q <= '0;
      opened_q <= '0;
    end else begin
      valid_q <= cmt_valid;
      destination_q <= cmt_dst_valid;
      class_q <= cmt_class;
      number_q <= cmt_reg;
      new_tag_q <= cmt_new_tag;
      old_tag_q <= cmt_old_tag;
      opened_q <= cmt_epoch_open;
    end
  end

  // MAP UPDATE
  logic [1:0] writes;

  assign writes = valid_q & destination_q;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign map_write[slot] = writes[slot];
    assign map_index[slot] = {class_q[slot], number_q[slot]};
    assign map_tag[slot] = new_tag_q[slot];
  end

  // FREED TAGS
  // A list takes its old tags in slot order. Slot 1 takes the first place when slot 0 frees a tag
  // of the other class.
  for (genvar list = 0; list < 2; list++) begin : g_list
    logic [1:0] frees;
    assign frees[0] = writes[0] & (class_q[0] == 1'(list));
    assign frees[1] = writes[1] & (class_q[1] == 1'(list));
    assign push_valid[list][0] = frees[0] | frees[1];
    assign push_valid[list][1] = frees[0] & frees[1];
    assign push_tag[list][0] = frees[0] ? old_tag_q[0] : old_tag_q[1];
    assign push_tag[list][1] = old_tag_q[1];
  end

  // EPOCH RETIRE
  assign tail_advance = {1'b0, valid_q[0] & opened_q[0]} + {1'b0, valid_q[1] & opened_q[1]};

endmodule
