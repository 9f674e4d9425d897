// Committed architectural map, in flip-flops.
module rat_commit_map
  import rat_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] write,
  input  logic [1:0][5:0] write_index,
  input  logic [1:0][TAG_BITS-1:0] write_tag,
  input  logic [PORTS-1:0][5:0] read_index,
  output logic [PORTS-1:0][TAG_BITS-1:0] read_tag,
  input  logic [5:0] debug_index,
  output logic [TAG_BITS-1:0] debug_tag
);

  logic [ARCH_REGS-1:0][TAG_BITS-1:0] map_q;

  // Slot 1 retires after slot 0 and wins when both write one register.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int number = 0; number < ARCH_REGS; number++) begin
        map_q[number] <= TAG_BITS'(number % 32);
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write[slot]) begin
          map_q[write_index[slot]] <= write_tag[slot];
        end
      end
    end
  end

  // READ PORTS
  for (genvar port = 0; port < PORTS; port++) begin : g_read
    assign read_tag[port] = map_q[read_index[port]];
  end

  assign debug_tag = map_q[debug_index];

endmodule
