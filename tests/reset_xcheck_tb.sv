// Checks that no control output of rat is unknown after each reset, starting from X.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CLK_PERIOD = 1.0667;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime RESET_HOLD = 4 * PCLK_PERIOD;   // rst_n must stay low three pclk periods
  localparam realtime RUN = 60 * PCLK_PERIOD;
  localparam int PHASES = 4;
  localparam int SIGNALS = 4;
  localparam int APB_WAIT_LIMIT = 40;

  // DUT
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [1:0] dec_valid = '0;
  logic [299:0] dec_op = 'x;
  logic dec_ready;
  logic [1:0] dsp_valid;
  logic [379:0] dsp_op;
  logic dsp_ready = 1'b0;
  logic [1:0] cmt_valid = '0;
  logic [3:0] wb_valid = '0;
  logic [3:0] wb_class = 'x;
  logic [31:0] wb_tag = 'x;
  logic rcv_valid = 1'b0;
  logic [2:0] rcv_epoch = 'x;
  logic rcv_flush = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

  rat dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .dec_valid(dec_valid),
    .dec_op(dec_op),
    .dec_ready(dec_ready),
    .dsp_valid(dsp_valid),
    .dsp_op(dsp_op),
    .dsp_ready(dsp_ready),
    .cmt_valid(cmt_valid),
    .cmt_dst_valid(2'bx),
    .cmt_class(2'bx),
    .cmt_reg(10'bx),
    .cmt_new_tag(16'bx),
    .cmt_old_tag(16'bx),
    .cmt_epoch_open(2'bx),
    .wb_valid(wb_valid),
    .wb_class(wb_class),
    .wb_tag(wb_tag),
    .rcv_valid(rcv_valid),
    .rcv_epoch(rcv_epoch),
    .rcv_flush(rcv_flush),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // CORE TRAFFIC
  // A slot or port whose valid bit is low carries an unknown payload, so that no control output
  // can lean on it.
  always @(negedge clk) begin
    logic [1:0] slot_valid;
    logic [3:0] port_valid;
    logic recover;
    slot_valid = 2'($urandom);
    port_valid = 4'($urandom) & 4'($urandom);
    recover = ($urandom % 61) == 0;
    dec_valid <= slot_valid;
    for (int bit_index = 0; bit_index < 300; bit_index++)
      dec_op[bit_index] <= slot_valid[bit_index / 150] ? 1'($urandom) : 1'bx;
    wb_valid <= port_valid;
    for (int port = 0; port < 4; port++) begin
      wb_class[port] <= port_valid[port] ? 1'($urandom) : 1'bx;
      wb_tag[port*8 +: 8] <= port_valid[port] ? 8'($urandom) : 8'bx;
    end
    dsp_ready <= ($urandom % 4) != 0;
    rcv_valid <= recover;
    rcv_epoch <= recover ? 3'($urandom) : 3'bx;
    rcv_flush <= ($urandom % 97) == 0;
  end

  // APB TRAFFIC
  // Writes of CTRL and LIMIT and debug reads of STATUS, FREE and MAP. An access in progress
  // is dropped when presetn falls.
  int accesses [PHASES];
  int phase = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    bit done;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    done = 1'b0;
    for (int cycle = 0; cycle < APB_WAIT_LIMIT && !done && presetn; cycle++) begin
      #1;
      done = apb_pready === 1'b1;
      @(negedge pclk);
    end
    if (done)
      accesses[phase]++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  initial begin
    logic [11:0] address;
    accesses = '{default: 0};
    forever begin
      @(negedge pclk);
      if (presetn && ($urandom % 3) != 0) begin
        case ($urandom % 5)
          0: apb_access(1'b1, 12'h000, 32'($urandom % 4));
          1: apb_access(1'b1, 12'h004, 32'($urandom % 16));
          2: apb_access(1'b0, 12'h008, 'x);
          3: apb_access(1'b0, 12'h00c, 'x);
          default: begin
            address = 12'h100 + 12'(4 * ($urandom % 64));
            apb_access(1'b0, address, 'x);
          end
        endcase
      end
    end
  end

  // MONITOR
  // Sampled in the middle of every core cycle. Before the first reset has passed both
  // synchronizers the outputs may still be unknown, so sampling starts three pclk periods in.
  string phase_name [PHASES] = '{"both from X", "rst_n alone", "presetn alone", "both"};
  string signal_name [SIGNALS] = '{"dec_ready", "dsp_valid", "apb_pready", "apb_pslverr"};
  int unknown [PHASES][SIGNALS];
  realtime first_unknown [PHASES][SIGNALS];
  int samples [PHASES];
  bit ready_seen [PHASES];
  bit sampling = 1'b0;

  initial begin
    unknown = '{default: 0};
    samples = '{default: 0};
    ready_seen = '{default: 1'b0};
    #(3 * PCLK_PERIOD + CLK_PERIOD / 2);
    sampling = 1'b1;
  end

  always @(negedge clk) begin
    logic [SIGNALS-1:0] value_unknown;
    if (sampling) begin
      value_unknown = {$isunknown(apb_pslverr), $isunknown(apb_pready), $isunknown(dsp_valid),
                       $isunknown(dec_ready)};
      samples[phase]++;
      for (int signal = 0; signal < SIGNALS; signal++)
        if (value_unknown[signal]) begin
          if (unknown[phase][signal] == 0)
            first_unknown[phase][signal] = $realtime;
          unknown[phase][signal]++;
        end
      if (dec_ready === 1'b1 && rst_n)
        ready_seen[phase] = 1'b1;
    end
  end

  // RESETS
  initial begin
    #(RESET_HOLD + 1.3);
    rst_n = 1'b1;
    #(0.37);
    presetn = 1'b1;
    #(RUN);

    phase = 1;
    rst_n = 1'b0;
    #(RESET_HOLD);
    rst_n = 1'b1;
    #(RUN);

    phase = 2;
    presetn = 1'b0;
    #(RESET_HOLD);
    presetn = 1'b1;
    #(RUN);

    phase = 3;
    rst_n = 1'b0;
    #(2.9);
    presetn = 1'b0;
    #(RESET_HOLD);
    presetn = 1'b1;
    #(0.61);
    rst_n = 1'b1;
    #(RUN);

    report();
    $finish;
  end

  // REPORT
  // A phase in which the core never became ready or no APB access completed tested nothing,
  // so it fails too.
  task automatic report();
    int failed = 0;
    for (int index = 0; index < PHASES; index++) begin
      string line;
      bit phase_failed;
      line = $sformatf("reset %s: %0d samples, %0d APB accesses", phase_name[index], samples[index],
                       accesses[index]);
      phase_failed = !ready_seen[index] || accesses[index] == 0;
      if (!ready_seen[index])
        line = {line, ", dec_ready never rose"};
      for (int signal = 0; signal < SIGNALS; signal++)
        if (unknown[index][signal] != 0) begin
          phase_failed = 1'b1;
          line = {line, $sformatf(", %s unknown %0d times from %0.1f ns", signal_name[signal],
                                  unknown[index][signal], first_unknown[index][signal])};
        end
      $display("%s %s", line, phase_failed ? "FAIL" : "ok");
      failed += phase_failed;
    end
    if (failed == 0)
      $display("RESET XCHECK PASS");
    else
      $error("RESET XCHECK FAIL %0d resets", failed);
  endtask

endmodule
