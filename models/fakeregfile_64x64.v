// Behavioural model of the two-port 64x64 register file macro with a bit write mask.
module fakeregfile_64x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         ren_in;
  input  [5:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] mem [0:63];

  // READ REGISTER
  reg [63:0] read_word;
  reg [63:0] read_unknown;  // collision seen by the read port
  reg [63:0] late_unknown;  // collision seen by the write port
  reg        late_toggle;   // flips at every collision seen by the write port
  reg        read_toggle;   // late_toggle before the last read edge

  initial begin
    read_unknown = 64'd0;
    late_unknown = 64'd0;
    late_toggle = 1'b0;
    read_toggle = 1'b0;
  end

  // The two clock pins can rise in different delta cycles of one edge, so
  // each port checks whether the other clock is high and the later one sees
  // the collision. Clocks that run apart therefore collide whenever the other
  // clock is high, which is pessimistic.

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= mem[raddr_in];
      read_toggle <= late_toggle;
      if (wclk && wen_in && waddr_in == raddr_in)
        read_unknown <= wmask_in;
      else
        read_unknown <= 64'd0;
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (rclk && ren_in && raddr_in == waddr_in) begin
        late_unknown <= wmask_in;
        late_toggle <= ~late_toggle;
      end
    end
  end

  // OUTPUT
  wire [63:0] late = (late_toggle != read_toggle) ? late_unknown : 64'd0;
  wire [63:0] unknown = read_unknown | late;

  assign rdata_out = (read_word & ~unknown) | (unknown & {64{1'bx}});

endmodule
