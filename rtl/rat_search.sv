// Newest-first dirty-bit search for one lookup port.
module rat_search
  import rat_pkg::*;
#(
  parameter bit OVERRIDE = 1'b0                      // slot 1 ports only
) (
  input  logic clk,
  input  logic rst,
  input  logic [ARCH_REGS-1:0][EPOCHS-1:0][1:0] dirty,
  input  logic [EPOCHS-1:0] open_mask,
  input  logic [EPOCHS-1:0][EPOCHS-1:0] newer,
  input  logic [5:0] index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic writer_valid,                         // slot 0 destination, read by slot 1 ports only
  input  logic [5:0] writer_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [EPOCHS-1:0][1:0] select,             // registered, one-hot or zero
  output logic override,
  output logic [5:0] selected_index
);

  // ROW SELECT
  logic [EPOCHS-1:0][1:0] row;

  always_comb begin
    row = '0;
    for (int number = 0; number < ARCH_REGS; number++) begin
      row = row | (dirty[number] & {(EPOCHS * 2){index == 6'(number)}});
    end
  end

  // NEWEST OPEN EPOCH
  logic [EPOCHS-1:0] written;
  logic [EPOCHS-1:0] newest;
  logic [EPOCHS-1:0][1:0] select_next;

  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      written[epoch] = open_mask[epoch] & (row[epoch][0] | row[epoch][1]);
    end
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      newest[epoch] = written[epoch] & ~(|(written & newer[epoch]));
      select_next[epoch] = row[epoch] & {2{newest[epoch]}};
    end
  end

  // SELECTION REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      selected_index <= '0;
    end else begin
      select <= select_next;
      selected_index <= index;
    end
  end

  // IN-GROUP OVERRIDE
  if (OVERRIDE) begin : g_override
    always_ff @(posedge clk) begin
      if (rst) begin
        override <= 1'b0;
      end else begin
        override <= writer_valid & (writer_index == index);
      end
    end
  end else begin : g_no_override
    assign override = 1'b0;
  end

endmodule
