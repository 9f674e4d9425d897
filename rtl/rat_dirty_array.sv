// Dirty bits per architectural register, epoch and rename slot.
module rat_dirty_array
  import rat_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rename,
  input  logic [1:0] write_valid,
  input  logic [1:0][5:0] write_index,
  input  logic [1:0][2:0] write_epoch,
  input  logic [EPOCHS-1:0] column_clear,
  output logic [ARCH_REGS-1:0][EPOCHS-1:0][1:0] dirty
);

  logic [ARCH_REGS-1:0][EPOCHS-1:0][1:0] dirty_q;

  // WRITE DECODE
  logic [1:0][ARCH_REGS-1:0] row_hit;
  logic [1:0][EPOCHS-1:0] column_hit;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int row = 0; row < ARCH_REGS; row++) begin
        row_hit[slot][row] = write_valid[slot] & (write_index[slot] == 6'(row));
      end
      for (int column = 0; column < EPOCHS; column++) begin
        column_hit[slot][column] = write_epoch[slot] == 3'(column);
      end
    end
  end

  logic [ARCH_REGS-1:0][EPOCHS-1:0] set_first;
  logic [ARCH_REGS-1:0][EPOCHS-1:0] set_second;

  always_comb begin
    for (int row = 0; row < ARCH_REGS; row++) begin
      for (int column = 0; column < EPOCHS; column++) begin
        set_first[row][column] = rename & row_hit[0][row] & column_hit[0][column];
        set_second[row][column] = rename & row_hit[1][row] & column_hit[1][column];
      end
    end
  end

  // Slot 1 is the later write of a group and its set wins over slot 0 on one register and epoch.
  // A set also wins over a column clear, for slot 1 writing into the epoch that slot 0 opens.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ARCH_REGS; row++) begin
      for (int column = 0; column < EPOCHS; column++) begin
        if (rst) begin
          dirty_q[row][column] <= 2'b00;
        end else if (set_second[row][column]) begin
          dirty_q[row][column] <= 2'b10;
        end else if (set_first[row][column]) begin
          dirty_q[row][column] <= 2'b01;
        end else if (column_clear[column]) begin
          dirty_q[row][column] <= 2'b00;
        end
      end
    end
  end

  assign dirty = dirty_q;

endmodule
