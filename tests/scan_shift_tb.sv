// Shifts a pseudo-random pattern through every scan chain of a stitched rat netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_CYCLES = 4096;
  localparam realtime PERIOD = 10.0;            // both clocks at 100 MHz in shift mode
  localparam realtime PCLK_OFFSET = 3.7;        // keeps the two domains apart

  // DUT
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CORE_CHAINS-1:0] core_in = '0;
  logic pclk_in = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  assign scan_in = {pclk_in, core_in};

  rat dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .dec_valid(2'b0),
    .dec_op('0),
    .dec_ready(),
    .dsp_valid(),
    .dsp_op(),
    .dsp_ready(1'b0),
    .cmt_valid(2'b0),
    .cmt_dst_valid(2'b0),
    .cmt_class(2'b0),
    .cmt_reg('0),
    .cmt_new_tag('0),
    .cmt_old_tag('0),
    .cmt_epoch_open(2'b0),
    .wb_valid('0),
    .wb_class('0),
    .wb_tag('0),
    .rcv_valid(1'b0),
    .rcv_epoch('0),
    .rcv_flush(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTED CHAINS
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles [2];                               // per clock: longest chain plus the pattern

  initial begin
    cycles = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      int domain;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        length[chain] = 0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 1'b0;
      domain = (chain < CORE_CHAINS) ? 0 : 1;
      if (length[chain] + PATTERN_BITS > cycles[domain])
        cycles[domain] = length[chain] + PATTERN_BITS;
    end
  end

  // PATTERN
  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  bit [1:0] done = 2'b00;

  // CLOCKS
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PCLK_OFFSET);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // SHIFT
  // Each domain samples scan_out and then drives the next bit at its falling edge, so every
  // bit is stable across the rising edge that shifts it.
  initial begin : core_shift
    logic [31:0] state [CORE_CHAINS];
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    #1;
    for (int cycle = 0; cycle < cycles[0] && cycle < MAX_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        core_in[chain] = state[chain][0];
      end
    end
    done[0] = 1'b1;
  end

  initial begin : pclk_shift
    logic [31:0] state;
    state = 32'h0f0f_5a5a;
    #1;
    for (int cycle = 0; cycle < cycles[1] && cycle < MAX_CYCLES; cycle++) begin
      @(negedge pclk);
      seen[CORE_CHAINS][cycle] = scan_out[CORE_CHAINS];
      state = next_state(state);
      sent[CORE_CHAINS][cycle] = state[0];
      pclk_in = state[0];
    end
    done[1] = 1'b1;
  end

  // COMPARE
  function automatic int mismatches(int chain, int delay, bit invert, int total);
    int count = 0;
    for (int cycle = 0; cycle + delay < total; cycle++)
      if (seen[chain][cycle + delay] !== (sent[chain][cycle] ^ invert))
        count++;
    return count;
  endfunction

  initial begin
    int failed;
    failed = 0;
    wait (done == 2'b11);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int total;
      int wrong;
      total = cycles[(chain < CORE_CHAINS) ? 0 : 1];
      if (length[chain] <= 0 || total > MAX_CYCLES) begin
        $display("chain %0d FAIL no usable length (%0d)", chain, length[chain]);
        failed++;
        continue;
      end
      wrong = mismatches(chain, length[chain], inverted[chain], total);
      if (wrong == 0) begin
        $display("chain %0d ok length %0d inverted %0d", chain, length[chain], inverted[chain]);
        continue;
      end
      failed++;
      $display("chain %0d FAIL %0d of %0d bits differ after %0d cycles", chain, wrong,
               total - length[chain], length[chain]);

      // Say what the chain gives back instead.
      begin
        bit found;
        found = 1'b0;
        for (int delay = 1; delay < total - PATTERN_BITS / 4 && !found; delay++)
          for (int invert = 0; invert < 2 && !found; invert++)
            if (mismatches(chain, delay, invert[0], total) == 0) begin
              $display("chain %0d gives back the pattern after %0d cycles, inverted %0d", chain,
                       delay, invert);
              found = 1'b1;
            end
        if (!found)
          $display("chain %0d gives back no shifted copy of the pattern", chain);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL %0d chains", failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $error("SCAN SHIFT FAIL watchdog");
    $finish;
  end

endmodule
