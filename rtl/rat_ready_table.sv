// Ready bit per physical tag and class, with the writeback input registers.
module rat_ready_table
  import rat_pkg::*;
#(
  parameter int PHYS_REGS = 176
) (
  input  logic clk,
  input  logic rst,
  input  logic allocate,
  input  logic [1:0] clear_valid,                    // per slot
  input  logic [1:0] clear_class,
  input  logic [1:0][TAG_BITS-1:0] clear_tag,
  input  logic [3:0] wb_valid,
  input  logic [3:0] wb_class,
  input  logic [31:0] wb_tag,
  output logic [1:0][PHYS_REGS-1:0] ready,           // [class][tag]
  output logic [3:0] written_valid,                  // writeback input registers
  output logic [3:0] written_class,
  output logic [3:0][TAG_BITS-1:0] written_tag
);

  logic [1:0][PHYS_REGS-1:0] ready_q;
  logic [3:0] valid_q;
  logic [3:0] class_q;
  logic [3:0][TAG_BITS-1:0] tag_q;

  // EAST EDGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      class_q <= '0;
      tag_q <= '0;
    end else begin
      valid_q <= wb_valid;
      class_q <= wb_class;
      tag_q <= wb_tag;
    end
  end

  // SET AND CLEAR
  logic [1:0][PHYS_REGS-1:0] set;
  logic [1:0][PHYS_REGS-1:0] clear;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int entry = 0; entry < PHYS_REGS; entry++) begin
        set[list][entry] = 1'b0;
        clear[list][entry] = 1'b0;
        for (int port = 0; port < 4; port++) begin
          set[list][entry] = set[list][entry]
                           | (valid_q[port] & (class_q[port] == 1'(list)) & (tag_q[port] == TAG_BITS'(entry)));
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          clear[list][entry] = clear[list][entry]
                             | (allocate & clear_valid[slot] & (clear_class[slot] == 1'(list))
                                & (clear_tag[slot] == TAG_BITS'(entry)));
        end
      end
    end
  end

  // The allocation clear wins over a writeback set of the same tag on one edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '1;
    end else begin
      ready_q <= (ready_q | set) & ~clear;
    end
  end

  assign ready = ready_q;
  assign written_valid = valid_q;
  assign written_class = class_q;
  assign written_tag = tag_q;

endmodule
