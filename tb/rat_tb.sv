`timescale 1ns/1ps

module rat_tb;
  import rat_model_pkg::*;
  import rat_traffic_pkg::*;

  localparam int PHYS_REGS = 176;
  localparam int N = PHYS_REGS - 32;
  localparam int STALL_LIMIT = 600;

  // CLOCKS
  // At the sign-off period the half period is 533 ps, so clk rises on odd picoseconds and
  // pclk on even ones, and the two never share a rising edge.
  real  period_ns;
  int   half_ps;
  logic clk = 0;
  logic pclk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.066667;
    half_ps = int'(period_ns * 500.0);
    forever begin
      #(half_ps / 1000.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // DESIGN
  core_inputs_t core_in = '0;
  apb_inputs_t  apb_in = '0;
  wire          dec_ready;
  wire [1:0]    dsp_valid;
  wire [379:0]  dsp_op;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [8:0]    scan_out;

  rat dut (
    .clk            (clk),
    .rst_n          (core_in.rst_n),
    .pclk           (pclk),
    .presetn        (apb_in.presetn),
    .dec_valid      (core_in.dec_valid),
    .dec_op         (core_in.dec_op),
    .dec_ready      (dec_ready),
    .dsp_valid      (dsp_valid),
    .dsp_op         (dsp_op),
    .dsp_ready      (core_in.dsp_ready),
    .cmt_valid      (core_in.cmt_valid),
    .cmt_dst_valid  (core_in.cmt_dst_valid),
    .cmt_class      (core_in.cmt_class),
    .cmt_reg        (core_in.cmt_reg),
    .cmt_new_tag    (core_in.cmt_new_tag),
    .cmt_old_tag    (core_in.cmt_old_tag),
    .cmt_epoch_open (core_in.cmt_epoch_open),
    .wb_valid       (core_in.wb_valid),
    .wb_class       (core_in.wb_class),
    .wb_tag         (core_in.wb_tag),
    .rcv_valid      (core_in.rcv_valid),
    .rcv_epoch      (core_in.rcv_epoch),
    .rcv_flush      (core_in.rcv_flush),
    .apb_psel       (apb_in.psel),
    .apb_penable    (apb_in.penable),
    .apb_pwrite     (apb_in.pwrite),
    .apb_paddr      (apb_in.paddr),
    .apb_pwdata     (apb_in.pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // MODEL AND TRAFFIC
  rat_model #(PHYS_REGS)      model;
  rat_traffic #(PHYS_REGS)    traffic;
  rat_scoreboard #(PHYS_REGS) scoreboard;
  rat_random                  apb_random;
  rat_random                  sequence_random;
  string test_name;
  int    seed;
  int    max_cycles = 30000;
  int    trace_from = -1;
  bit    compare = 1;          // +compare=off leaves the design to the scoreboard alone
  string protocol_break = "";  // +break=NAME breaks the protocol in one directed case

  function automatic string describe_op(logic [189:0] op);
    string text = "";
    for (int k = 0; k < 3; k++)
      text = {text, $sformatf("src%0d tag %h ready %b class %b valid %b, ", k + 1, op[11*k +: 8], op[11*k+8], op[11*k+9], op[11*k+10])};
    text = {text, $sformatf("dst reg %0d class %b valid %b new %h old %h, ", op[37:33], op[38], op[39], op[47:40], op[55:48])};
    text = {text, $sformatf("kind %0d epoch_open %b epoch %0d branch_mask %b payload %h", op[58:56], op[59], op[62:60], op[70:63], op[189:71])};
    return text;
  endfunction

  function automatic void fail(string message);
    $display("cycle %0d: %s", model.cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // CORE SIDE
  int        core_reset_left = 40;
  bit        judge_core;
  bit        expect_dec_ready;
  bit [1:0]  expect_dsp_valid;
  bit [189:0] expect_op [2];

  bit         shown_dec_ready;
  bit [1:0]   shown_dsp_valid;
  bit [379:0] shown_dsp_op;

  always @(posedge clk) begin
    core_inputs_t next;
    string message;
    message = scoreboard.core_edge(core_in, shown_dec_ready, shown_dsp_valid, shown_dsp_op, $realtime, period_ns);
    if (message != "")
      fail(message);
    model.core_edge(core_in);
    next = traffic.step(core_reset_left == 0);
    if (core_reset_left > 0)
      core_reset_left--;
    if (traffic.error != "")
      fail(traffic.error);
    if (!traffic.quiet() && model.cycle - traffic.last_progress > STALL_LIMIT)
      fail($sformatf("no dispatch for %0d cycles (live %0d, free %0d/%0d)", STALL_LIMIT, model.live(), model.free_count(0), model.free_count(1)));
    if (model.cycle > max_cycles)
      fail("run did not finish");
    core_in <= next;
    if (trace_from >= 0 && model.cycle >= trace_from)
      $display("trace %0d rst %b%b up %b ack %b req %b%b q %0d out %0d head %h tail %h live %0d dec_ready %b dsp_valid %b tx_req %b limit %0d ctl %b%b rename %b k %0d",
               model.cycle, model.reset_meta, model.reset_sync, model.core_up, model.control_ack, model.control_req_meta,
               model.control_req_sync, model.input_queue.size(), model.output_queue.size(), model.head, model.tail,
               model.live(), model.dec_ready_out(), model.dsp_valid_out(), model.tx_req, model.limit, model.serialize, model.throttle,
               model.rename_allowed(), model.input_queue.size() > 0 ? model.group_branches(model.input_queue[0]) : -1);
    judge_core = model.core_judged();
    expect_dec_ready = model.dec_ready_out();
    expect_dsp_valid = model.dsp_valid_out();
    for (int slot = 0; slot < 2; slot++)
      expect_op[slot] = expect_dsp_valid[slot] ? model.dsp_op_out(slot) : '0;
  end

  always @(negedge clk) begin
    shown_dec_ready = dec_ready === 1'b1;
    shown_dsp_valid = {dsp_valid[1] === 1'b1, dsp_valid[0] === 1'b1};
    shown_dsp_op = dsp_op;
    if (judge_core && compare) begin
      if (dec_ready !== expect_dec_ready)
        fail($sformatf("dec_ready expected %b got %b", expect_dec_ready, dec_ready));
      if (dsp_valid !== expect_dsp_valid)
        fail($sformatf("dsp_valid expected %b got %b", expect_dsp_valid, dsp_valid));
      for (int slot = 0; slot < 2; slot++)
        if (expect_dsp_valid[slot] && dsp_op[190*slot +: 190] !== expect_op[slot])
          fail($sformatf("dsp_op slot %0d\n  expected %s\n  got      %s", slot, describe_op(expect_op[slot]), describe_op(dsp_op[190*slot +: 190])));
    end
  end

  // APB SIDE
  typedef struct {
    int        ticket;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
  } apb_request_t;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_SETUP = 1;
  localparam int PHASE_ACCESS = 2;

  apb_request_t apb_requests[$];
  apb_request_t apb_current;
  int           apb_phase = PHASE_IDLE;
  int           apb_tickets = 0;
  bit [31:0]    apb_result_data [int];
  bit           apb_result_error [int];
  bit           apb_result_dropped [int];
  int           apb_reset_left = 4;
  apb_expect_t  apb_expected = '{default: 0};
  logic         seen_pready;
  logic [31:0]  seen_prdata;
  logic         seen_pslverr;
  int           straddled_errors = 0;
  int           straddled_values = 0;

  always @(posedge pclk) begin
    apb_inputs_t next;
    model.apb_edge(apb_in);

    // the access phase that just ended
    if (apb_phase == PHASE_ACCESS && apb_expected.judged && apb_expected.ready) begin
      if (apb_current.write)
        scoreboard.control_write(apb_current.addr, apb_current.data, $realtime);
      apb_result_data[apb_current.ticket] = seen_prdata;
      apb_result_error[apb_current.ticket] = seen_pslverr;
      apb_result_dropped[apb_current.ticket] = 0;
      apb_phase = PHASE_IDLE;
    end
    if (model.apb_in_reset() && apb_phase != PHASE_IDLE) begin
      apb_result_data[apb_current.ticket] = 0;
      apb_result_error[apb_current.ticket] = 0;
      apb_result_dropped[apb_current.ticket] = 1;
      apb_phase = PHASE_IDLE;
    end

    next = '0;
    next.paddr = 12'(apb_random.next());
    next.pwdata = apb_random.next();
    next.presetn = apb_reset_left == 0;
    if (apb_reset_left > 0)
      apb_reset_left--;
    scoreboard.apb_reset_input(next.presetn, $realtime);
    if (!model.apb_in_reset()) begin
      if (apb_phase == PHASE_SETUP) begin
        apb_phase = PHASE_ACCESS;
      end else if (apb_phase == PHASE_IDLE && apb_requests.size() > 0) begin
        apb_current = apb_requests.pop_front();
        apb_phase = PHASE_SETUP;
      end
      if (apb_phase != PHASE_IDLE) begin
        next.psel = 1;
        next.penable = apb_phase == PHASE_ACCESS;
        next.pwrite = apb_current.write;
        next.paddr = apb_current.addr;
        next.pwdata = apb_current.data;
      end
    end
    apb_in <= next;
    apb_expected = model.apb_expect(next);
  end

  always @(negedge pclk) begin
    seen_pready = apb_pready;
    seen_prdata = apb_prdata;
    seen_pslverr = apb_pslverr;
    if (apb_expected.judged && compare) begin
      if (apb_pready !== apb_expected.ready)
        fail($sformatf("apb_pready expected %b got %b (psel %b penable %b paddr %h pwrite %b)",
                       apb_expected.ready, apb_pready, apb_in.psel, apb_in.penable, apb_in.paddr, apb_in.pwrite));
      if (apb_pslverr !== apb_expected.error)
        fail($sformatf("apb_pslverr expected %b got %b (psel %b penable %b paddr %h pwrite %b)",
                       apb_expected.error, apb_pslverr, apb_in.psel, apb_in.penable, apb_in.paddr, apb_in.pwrite));
      if (apb_expected.judge_data && apb_prdata !== apb_expected.data)
        fail($sformatf("apb_prdata expected %h got %h (paddr %h pslverr %b)", apb_expected.data, apb_prdata, apb_in.paddr, apb_expected.error));
      if (apb_expected.straddled && apb_expected.error)
        straddled_errors++;
      else if (apb_expected.straddled)
        straddled_values++;
    end
  end

  // APB ACCESSES
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit dropped);
    int ticket;
    @(negedge pclk);
    ticket = apb_tickets++;
    apb_requests.push_back('{ticket, write, addr, data});
    while (!apb_result_dropped.exists(ticket))
      @(negedge pclk);
    read_data = apb_result_data[ticket];
    error = apb_result_error[ticket];
    dropped = apb_result_dropped[ticket];
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bit dropped;
    apb_access(1, addr, data, unused, error, dropped);
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit error);
    bit dropped;
    apb_access(0, addr, 0, data, error, dropped);
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] value);
    bit [31:0] data;
    bit error;
    apb_read(addr, data, error);
    if (error || data !== value)
      fail($sformatf("read of %h returned %h (error %b), expected %h", addr, data, error, value));
  endtask

  // Random register traffic that runs beside the core traffic.
  bit apb_background_on = 0;

  task automatic apb_background();
    bit [11:0] addresses [$] = '{ADDR_CTRL, ADDR_LIMIT, ADDR_STATUS, ADDR_FREE, 12'h010, 12'h0FC, 12'h200};
    int choice;
    bit [31:0] data;
    bit error;
    while (apb_background_on) begin
      choice = sequence_random.below(100);
      repeat (sequence_random.below(20))
        @(negedge pclk);
      if (choice < 10)
        apb_write(ADDR_CTRL, sequence_random.chance(60) ? 0 : sequence_random.next());
      else if (choice < 25)
        apb_write(ADDR_LIMIT, sequence_random.next());
      else if (choice < 50)
        apb_read(ADDR_MAP + 12'(4*sequence_random.below(64)), data, error);
      else
        apb_read(addresses[sequence_random.below(addresses.size())], data, error);
    end
  endtask

  // SEQUENCING
  task automatic run_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_core_up();
    while (!model.core_up || model.core_in_reset())
      @(negedge clk);
  endtask

  task automatic reset_core(int cycles);
    @(negedge clk);
    core_reset_left = cycles;
  endtask

  task automatic reset_apb(int cycles);
    @(negedge pclk);
    apb_reset_left = cycles;
  endtask

  task automatic final_check();
    string tally;
    bit [31:0] data;
    bit error;
    int quiet_cycles = 0;
    apb_background_on = 0;
    traffic.enabled = 0;
    traffic.hold_dispatch = 0;
    traffic.ready_percent = 100;
    traffic.recovery_percent = 0;
    traffic.flush_percent = 0;
    traffic.bad_recovery_percent = 0;
    traffic.double_percent = 0;
    traffic.commit_percent = 100;
    traffic.writeback_min = 1;
    traffic.writeback_max = 2;
    traffic.commit_min = 1;
    traffic.commit_max = 3;
    wait_core_up();
    while (quiet_cycles < 6) begin
      @(negedge clk);
      quiet_cycles = traffic.quiet() ? quiet_cycles + 1 : 0;
    end
    apb_read(ADDR_STATUS, data, error);
    if (error || data[19:16] != 1 || data[11:8] != data[15:12])
      fail($sformatf("STATUS %h (error %b) after draining, expected one live epoch", data, error));
    expect_read(ADDR_FREE, {7'd0, 9'(N), 7'd0, 9'(N)});
    for (int i = 0; i < 64; i += 9)
      expect_read(ADDR_MAP + 12'(4*i), {24'd0, traffic.architectural[i]});
    expect_read(ADDR_MAP + 12'(4*63), {24'd0, traffic.architectural[63]});
    $display("dispatched %0d operations, %0d recoveries, %0d flushes, %0d out-of-range recoveries, %0d cycles",
             traffic.dispatched_ops, traffic.recoveries, traffic.flushes, traffic.bad_recoveries, model.cycle);
    tally = "";
    foreach (model.wakeup_offsets[i])
      tally = {tally, $sformatf(" %0d", model.wakeup_offsets[i])};
    $display("writebacks meeting a waiting source, 0 to 7 cycles after renaming:%s", tally);
    $display("debug reads with a core reset between take and copy: %0d with the error, %0d with the value",
             straddled_errors, straddled_values);
    $display("late writebacks of dropped operations: %0d in the cycle of the recovery or flush, %0d in the next",
             traffic.late_writebacks[0], traffic.late_writebacks[1]);
    $display("scoreboard: %s", scoreboard.tally());
    if (protocol_break != "")
      fail($sformatf("the protocol break %s went unnoticed", protocol_break));
    $display("BENCH PASS");
    $finish;
  endtask

  // DIRECTED SEQUENCES
  // Registers are numbered 32 x class + register, so x5 is 5. Each sequence starts with the unit
  // drained and every operation committed.
  localparam bit [2:0] OTHER = 3'd0;
  localparam bit [2:0] BRANCH = 3'd1;
  localparam bit [2:0] JUMP = 3'd2;
  localparam bit [2:0] RETURN = 3'd3;

  task automatic directed_start();
    traffic.enabled = 0;
    traffic.commit_budget = -1;
    while (!traffic.quiet())
      @(negedge clk);
    traffic.default_knobs();
    traffic.writeback_max = 3;
    traffic.commit_min = 1;
    traffic.commit_max = 4;
  endtask

  task automatic wait_script();
    while (!traffic.script_done())
      @(negedge clk);
  endtask

  task automatic wait_request();
    while (traffic.request_cycle < 0 || !traffic.script_done())
      @(negedge clk);
  endtask

  function automatic bit [189:0] dispatched(bit [149:0] decoded, string scenario);
    int i = scoreboard.find_recent(decoded);
    if (i < 0)
      fail($sformatf("%s: a directed operation was never dispatched", scenario));
    return scoreboard.recent[i].op;
  endfunction

  function automatic void expect_tag(string scenario, string field, bit [7:0] got, bit [7:0] expected);
    if (got != expected)
      fail($sformatf("%s: %s is %h, expected %h", scenario, field, got, expected));
  endfunction

  // A recovery leaves the mappings of the closed epochs in the dirty bits. x5 is written in the
  // newest of the epochs opened after tail, the recovery reopens epoch tail + restored, and the
  // following lookups of x5 must return its committed tag, also after the stale tag is allocated
  // again to x6.
  task automatic stale_mapping(int tail_epoch, int opened, int restored, int writer_slot, int reader_slot);
    string scenario = $sformatf("stale mapping (tail %0d, %0d epochs opened, recovery to %0d, writer slot %0d, reader slot %0d)",
                                tail_epoch, opened, (tail_epoch + restored) % 8, writer_slot, reader_slot);
    bit [149:0] writer;
    bit [149:0] other;
    bit [149:0] reader [4];
    bit [189:0] op;
    bit [7:0] stale_tag;
    bit [7:0] committed_tag;
    directed_start();

    // tail moves on with branches that commit
    repeat ((tail_epoch - int'(model.tail[2:0]) + 8) % 8)
      traffic.script.push_back(traffic.directed_group(traffic.directed_op(BRANCH, -1, 5), traffic.directed_op(OTHER, -1, 5)));
    while (!traffic.quiet())
      @(negedge clk);

    // epochs tail + 1 to tail + opened, then x5 written in the last
    traffic.commit_budget = 0;
    repeat (opened)
      traffic.script.push_back(traffic.directed_group(traffic.directed_op(BRANCH, -1, 5), traffic.directed_op(OTHER, -1, 6)));
    writer = traffic.directed_op(OTHER, 5, 5);
    other = traffic.directed_op(OTHER, -1, 5, 6);
    traffic.script.push_back(writer_slot == 0 ? traffic.directed_group(writer, other) : traffic.directed_group(other, writer));
    wait_script();
    op = dispatched(writer, scenario);
    stale_tag = op[47:40];
    committed_tag = traffic.architectural[5];

    // the first integer destination after the recovery takes the stale tag again
    reader[0] = traffic.directed_op(OTHER, 6, 5);
    reader[1] = traffic.directed_op(OTHER, 7, 5, 6);
    if (reader_slot == 0) begin
      reader[2] = traffic.directed_op(OTHER, 5, 5, 5);
      reader[3] = traffic.directed_op(OTHER, -1, 6);
    end else begin
      reader[2] = traffic.directed_op(OTHER, 8, 6);
      reader[3] = traffic.directed_op(OTHER, 5, 5);
    end
    traffic.script.push_back(traffic.directed_group(reader[0], reader[1]));
    traffic.script.push_back(traffic.directed_group(reader[2], reader[3]));
    traffic.script_waits = 1;
    traffic.request_cycle = -1;
    traffic.request_epoch = (tail_epoch + restored) % 8;
    wait_request();

    op = dispatched(reader[0], scenario);
    expect_tag(scenario, "the tag allocated again", op[47:40], stale_tag);
    expect_tag(scenario, "slot 0 src1 of x5", op[7:0], committed_tag);
    op = dispatched(reader[1], scenario);
    expect_tag(scenario, "slot 1 src1 of x5", op[7:0], committed_tag);
    op = dispatched(reader[2 + reader_slot], scenario);
    expect_tag(scenario, $sformatf("slot %0d src1 of x5", reader_slot), op[7:0], committed_tag);
    expect_tag(scenario, $sformatf("slot %0d dst_old_tag of x5", reader_slot), op[55:48], committed_tag);
    if (stale_tag == committed_tag)
      fail($sformatf("%s: x5 was not written in a closed epoch", scenario));
    $display("%s: x5 returned %h, and its stale tag %h went to x6 (recovery in cycle %0d)", scenario, committed_tag, stale_tag, traffic.request_cycle);
    traffic.commit_budget = -1;
  endtask

  // A mispredicted jump that opened no epoch is kept, and the flush comes with its commit or after
  // it. commit_slot 0 and 1 commit the jump alone in that slot, 2 beside the older operation in
  // slot 0. An early flush comes one cycle ahead of the jump's commit and breaks the protocol.
  task automatic jump_flush(int commit_slot, int delay, bit early = 0);
    string beside = commit_slot == 2 ? " beside an older operation" : "";
    string scenario = $sformatf("jump flush (jump in commit slot %0d%s, flush %0d cycles after its commit)",
                                commit_slot == 0 ? 0 : 1, beside, early ? -1 : delay);
    bit [149:0] older;
    bit [149:0] jump;
    bit [149:0] after [4];
    bit [189:0] op;
    bit [7:0] jump_tag;
    directed_start();

    traffic.commit_budget = 0;
    older = traffic.directed_op(OTHER, 2, 1);
    jump = traffic.directed_op(commit_slot == 1 ? RETURN : JUMP, 1, 3);
    traffic.script.push_back(traffic.directed_group(older, jump));
    traffic.script.push_back(traffic.directed_group(traffic.directed_op(OTHER, 1, 1), traffic.directed_op(OTHER, 4, 1, 2)));
    wait_script();
    op = dispatched(jump, scenario);
    jump_tag = op[47:40];
    run_cycles(8);

    // the groups after the flush read x1 and take integer tags
    after[0] = traffic.directed_op(OTHER, 5, early ? 3 : 1);
    after[1] = traffic.directed_op(OTHER, 6, early ? 5 : 1, 5);
    after[2] = traffic.directed_op(OTHER, 1, early ? 6 : 1);
    after[3] = traffic.directed_op(OTHER, 7, 1, 2);
    traffic.script.push_back(traffic.directed_group(after[0], after[1]));
    traffic.script.push_back(traffic.directed_group(after[2], after[3]));
    traffic.script_waits = 1;
    traffic.request_cycle = -1;

    if (commit_slot != 2) begin
      traffic.first_commit_slot = 0;
      traffic.commit_budget = 1;
      while (traffic.commit_budget != 0)
        @(negedge clk);
    end
    if (early) begin
      traffic.flush_keep = 1;
      traffic.request_flush = 1;
      run_cycles(1);
    end
    traffic.first_commit_slot = commit_slot == 2 ? 0 : commit_slot;
    traffic.commit_budget = commit_slot == 2 ? 2 : 1;
    if (delay == 0 && !early)
      traffic.request_flush = 1;
    while (traffic.commit_budget != 0)
      @(negedge clk);
    if (delay > 0) begin
      run_cycles(delay - 1);
      traffic.request_flush = 1;
    end
    wait_request();
    traffic.flush_keep = 0;

    if (traffic.request_cycle - traffic.last_commit_cycle != (early ? -1 : delay) || traffic.architectural[1] != jump_tag)
      fail($sformatf("%s: the flush came %0d cycles after the jump's commit", scenario, traffic.request_cycle - traffic.last_commit_cycle));
    op = dispatched(after[0], scenario);
    if (!early)
      expect_tag(scenario, "src1 of x1 after the flush", op[7:0], jump_tag);
    op = dispatched(jump, scenario);
    $display("%s: x1 kept tag %h (epoch_open %b, commit in cycle %0d, flush in cycle %0d)",
             scenario, jump_tag, op[59], traffic.last_commit_cycle, traffic.request_cycle);
    traffic.commit_budget = -1;
  endtask

  // An operation dropped by a recovery (or a flush) writes back in cycle r + offset, and the first
  // group after it takes the dropped tag again for x4. Consumers of x4 in the same group and the
  // next ones must see it not ready until x4's new owner writes back.
  task automatic late_writeback(bit flush, int offset);
    string request = flush ? "flush" : "recovery";
    string scenario = $sformatf("late writeback (%s in cycle r, writeback in cycle r + %0d)", request, offset);
    bit [149:0] first;
    bit [149:0] dropped;
    bit [149:0] consumer [7];
    bit [189:0] op;
    bit [7:0] dropped_tag;
    bit [2:0] epoch;
    int owner_index;
    int writeback_cycle;
    directed_start();

    traffic.commit_budget = 0;
    traffic.writeback_min = 40;
    traffic.writeback_max = 40;
    first = traffic.directed_op(flush ? OTHER : BRANCH, -1, 2);
    dropped = traffic.directed_op(OTHER, 3, 2);
    traffic.script.push_back(traffic.directed_group(first, dropped));
    wait_script();
    op = dispatched(dropped, scenario);
    dropped_tag = op[47:40];
    op = dispatched(first, scenario);
    epoch = op[62:60] + 3'd1;

    consumer[0] = traffic.directed_op(OTHER, 4, 2);
    consumer[1] = traffic.directed_op(OTHER, 5, 4);
    consumer[2] = traffic.directed_op(OTHER, 6, 4);
    consumer[3] = traffic.directed_op(OTHER, -1, 4, 4);
    consumer[4] = traffic.directed_op(OTHER, -1, 1, 4);
    consumer[5] = traffic.directed_op(OTHER, 7, 2, 3, 4);
    traffic.script.push_back(traffic.directed_group(consumer[0], consumer[1]));
    traffic.script.push_back(traffic.directed_group(consumer[2], consumer[3]));
    traffic.script.push_back(traffic.directed_group(consumer[4], consumer[5]));
    traffic.script_waits = 1;
    traffic.writeback_min = 10;
    traffic.writeback_max = 10;
    traffic.late_writeback_offset = offset;
    traffic.request_cycle = -1;
    if (flush)
      traffic.request_flush = 1;
    else
      traffic.request_epoch = epoch;
    wait_request();
    if (traffic.late_tag != dropped_tag || traffic.late_cycle != traffic.request_cycle + offset)
      fail($sformatf("%s: the dropped tag %h was not written back in cycle r + %0d", scenario, dropped_tag, offset));
    op = dispatched(consumer[0], scenario);
    if (op[47:40] != dropped_tag)
      fail($sformatf("%s: the first group after it did not take tag %h again", scenario, dropped_tag));

    // consumers that transfer before the new owner writes back see the tag not ready
    owner_index = traffic.find_dispatched(consumer[0]);
    while (!traffic.rob[owner_index].written_back)
      @(negedge clk);
    writeback_cycle = traffic.rob[owner_index].writeback_cycle;
    for (int i = 1; i < 6; i++) begin
      int position = scoreboard.find_recent(consumer[i]);
      op = scoreboard.recent[position].op;
      for (int k = 0; k < 3; k++)
        if (op[11*k+10] && op[11*k +: 8] == dropped_tag && scoreboard.recent[position].transfer <= writeback_cycle && op[11*k+8])
          fail($sformatf("%s: src%0d of consumer %0d is ready before x4's new owner wrote back", scenario, k + 1, i));
    end

    $display("%s: tag %h written back in cycle %0d with r = %0d, taken again for x4 by the next group, whose owner wrote back in cycle %0d",
             scenario, dropped_tag, traffic.late_cycle, traffic.request_cycle, writeback_cycle);

    // and consumers after it see it ready
    consumer[6] = traffic.directed_op(OTHER, -1, 4, 4, 4);
    traffic.script.push_back(traffic.directed_group(consumer[6], traffic.directed_op(OTHER, -1), 2'b01));
    wait_script();
    traffic.late_writeback_offset = -1;
    traffic.commit_budget = -1;
  endtask

  // Controls programmed before a core reset steer every group renamed after it, with decode valid
  // in every cycle and a conditional branch in every group.
  task automatic reset_under_controls(int reset_cycles, int settle_cycles);
    int serialized;
    apb_write(ADDR_CTRL, 2);
    apb_write(ADDR_LIMIT, 3);
    run_cycles(settle_cycles);
    reset_core(reset_cycles);
    wait_core_up();
    serialized = scoreboard.serialized_openers;
    run_cycles(150);
    expect_read(ADDR_CTRL, 2);
    expect_read(ADDR_LIMIT, 3);
    if (settle_cycles > 0 && scoreboard.serialized_openers == serialized)
      fail($sformatf("reset under controls (%0d cycles): no branch was checked against serialize after the reset", reset_cycles));
    $display("reset under controls (%0d cycles, %0d after the writes): %0d branches checked against serialize and a limit of 3 after it",
             reset_cycles, settle_cycles, scoreboard.serialized_openers - serialized);
  endtask

  // TESTS
  task automatic test_workload();
    int first_ops;
    int window = 2000;
    realtime start_ns;
    traffic.single_percent = 0;
    traffic.branch_every = 8;
    traffic.jump_percent = 0;
    traffic.writeback_min = 2;
    traffic.writeback_max = 2;
    traffic.commit_min = 8;
    traffic.commit_max = 8;
    traffic.enabled = 1;
    wait_core_up();
    run_cycles(200);
    first_ops = traffic.dispatched_ops;
    start_ns = $realtime;
    run_cycles(window);
    $display("FIGURE ops_per_cycle %0.2f", real'(traffic.dispatched_ops - first_ops) / window);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
  endtask

  task automatic test_random();
    traffic.decode_percent = 80;
    traffic.withdraw_percent = 5;
    traffic.single_percent = 15;
    traffic.branch_percent = 15;
    traffic.jump_percent = 5;
    traffic.register_pool = 8;
    traffic.ready_percent = 70;
    traffic.hold_percent = 5;
    traffic.hold_max = 10;
    traffic.writeback_min = 1;
    traffic.writeback_max = 10;
    traffic.commit_min = 1;
    traffic.commit_max = 25;
    traffic.commit_percent = 80;
    traffic.slot1_commit_percent = 20;
    traffic.recovery_percent = 3;
    traffic.flush_percent = 1;
    traffic.bad_recovery_percent = 1;
    traffic.double_percent = 30;
    traffic.flush_with_recovery_percent = 20;
    traffic.enabled = 1;
    wait_core_up();
    apb_background_on = 1;
    fork
      apb_background();
    join_none
    run_cycles(10000);
  endtask

  task automatic test_recovery();
    bit [31:0] data;
    bit error;
    wait_core_up();

    // stale mappings of closed epochs, from reset on, then at other distances, around the wrap
    // of the epoch numbers and in slot 1
    stale_mapping(0, 3, 1, 0, 0);
    stale_mapping(0, 3, 1, 1, 1);
    stale_mapping(0, 7, 1, 0, 1);
    stale_mapping(0, 4, 3, 1, 0);
    stale_mapping(0, 2, 2, 0, 0);
    stale_mapping(6, 4, 1, 1, 0);
    stale_mapping(7, 3, 2, 0, 1);
    stale_mapping(5, 7, 1, 1, 1);

    // flushes for mispredicted jumps, first under serialize, which keeps jumps and returns from
    // opening an epoch in revision B as well
    if (protocol_break == "early_flush")
      jump_flush(0, 0, 1);
    apb_write(ADDR_CTRL, 2);
    run_cycles(100);
    jump_flush(0, 0);
    jump_flush(1, 0);
    jump_flush(2, 0);
    apb_write(ADDR_CTRL, 0);
    run_cycles(100);
    jump_flush(0, 1);
    jump_flush(1, 2);
    jump_flush(2, 3);
    directed_start();

    traffic.branch_percent = 25;
    traffic.register_pool = 12;
    traffic.ready_percent = 40;
    traffic.hold_percent = 10;
    traffic.hold_max = 12;
    traffic.commit_min = 10;
    traffic.commit_max = 40;
    traffic.recovery_percent = 8;
    traffic.flush_percent = 3;
    traffic.bad_recovery_percent = 3;
    traffic.double_percent = 50;
    traffic.flush_with_recovery_percent = 20;
    traffic.enabled = 1;
    wait_core_up();
    run_cycles(4000);

    // the ignored-recovery count saturates
    traffic.recovery_percent = 0;
    traffic.flush_percent = 0;
    traffic.bad_recovery_percent = 100;
    run_cycles(300);
    apb_read(ADDR_STATUS, data, error);
    if (error || data[7:0] != 8'd255)
      fail($sformatf("STATUS %h (error %b) after a run of out-of-range recoveries, expected a count of 255", data, error));

    // each request after dispatch has held back for a while
    traffic.ready_percent = 100;
    traffic.hold_percent = 0;
    traffic.recovery_percent = 0;
    traffic.flush_percent = 0;
    traffic.bad_recovery_percent = 0;
    traffic.double_percent = 0;
    traffic.commit_min = 30;
    traffic.commit_max = 40;
    for (int hold = 0; hold < 10; hold++) begin
      for (int kind = 0; kind < 5; kind++) begin
        run_cycles(25);
        traffic.hold_dispatch = 1;
        run_cycles(hold);
        case (kind)
          0: traffic.request_recovery = 1;
          1: traffic.request_flush = 1;
          2: begin
            traffic.request_recovery = 1;
            run_cycles(1);
            traffic.request_flush = 1;
          end
          3: begin
            traffic.request_recovery = 1;
            run_cycles(1);
            traffic.request_recovery = 1;
          end
          default: begin
            traffic.request_recovery = 1;
            run_cycles(1);
            traffic.request_bad_recovery = 1;
          end
        endcase
        run_cycles(1 + hold % 4);
        traffic.hold_dispatch = 0;
      end
    end
  endtask

  task automatic test_exhaust();
    traffic.dest_percent = 95;
    traffic.fp_percent = 50;
    traffic.branch_percent = 30;
    traffic.commit_min = 80;
    traffic.commit_max = 140;
    traffic.enabled = 1;
    wait_core_up();
    run_cycles(1800);
    traffic.fp_percent = 0;
    traffic.branch_percent = 3;
    run_cycles(1000);
    traffic.fp_percent = 50;
    traffic.branch_percent = 20;
    traffic.recovery_percent = 4;
    traffic.flush_percent = 1;
    traffic.bad_recovery_percent = 1;
    run_cycles(1800);
  endtask

  task automatic test_limit();
    int order [$];
    traffic.branch_percent = 30;
    traffic.register_pool = 16;
    traffic.ready_percent = 90;
    traffic.commit_min = 20;
    traffic.commit_max = 50;
    traffic.enabled = 1;
    wait_core_up();
    for (int v = 0; v < 16; v++)
      order.push_back(v);
    for (int i = 15; i > 0; i--) begin
      int j = sequence_random.below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int v = 15; v >= 0; v--)
      order.push_front(v);
    order.push_back(8);
    foreach (order[i]) begin
      // lower the limit once the live count stands above it, where the old limit lets it
      for (int wait_cycles = 0; wait_cycles < 150 && model.live() <= clamp_limit(4'(order[i])); wait_cycles++)
        @(negedge clk);
      apb_write(ADDR_LIMIT, {sequence_random.next() & 32'hFFFF_FFF0, 4'(order[i])});
      expect_read(ADDR_LIMIT, {28'd0, clamp_limit(4'(order[i]))});
      run_cycles(60 + sequence_random.below(60));
    end
    for (int v = 0; v < 8; v++) begin
      apb_write(ADDR_CTRL, v % 4);
      if (v == 5)
        apb_write(ADDR_LIMIT, 3);
      expect_read(ADDR_CTRL, v % 4);
      run_cycles(200);
    end
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_LIMIT, 8);
  endtask

  task automatic test_core_reset();
    bit [11:0] addr;
    bit [31:0] data;
    bit error;

    // serialize and a limit of 3 survive a core reset in mid-traffic
    wait_core_up();
    traffic.single_percent = 0;
    traffic.branch_every = 2;
    traffic.enabled = 1;
    reset_under_controls(20, 200);
    reset_under_controls(45, 200);
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_LIMIT, 8);
    run_cycles(200);
    reset_under_controls(30, 0);
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_LIMIT, 8);
    traffic.default_knobs();

    traffic.branch_percent = 15;
    traffic.register_pool = 16;
    traffic.ready_percent = 80;
    traffic.recovery_percent = 2;
    traffic.enabled = 1;
    wait_core_up();

    // control values survive a core reset, and a write during it is delivered after
    apb_write(ADDR_LIMIT, 4);
    apb_write(ADDR_CTRL, 1);
    run_cycles(300);
    reset_core(40);
    run_cycles(8);
    apb_write(ADDR_LIMIT, 5);
    apb_write(ADDR_CTRL, 2);
    traffic.request_bad_recovery = 1;
    wait_core_up();
    expect_read(ADDR_LIMIT, 5);
    expect_read(ADDR_CTRL, 2);
    run_cycles(300);
    traffic.request_bad_recovery = 1;
    reset_core(45);
    wait_core_up();
    run_cycles(200);

    // debug reads that overlap a core reset
    for (int offset = 0; offset < 28; offset++) begin
      addr = offset % 3 == 0 ? ADDR_STATUS : offset % 3 == 1 ? ADDR_FREE : ADDR_MAP + 12'(4 * offset);
      fork
        apb_read(addr, data, error);
        begin
          run_cycles(2 * offset);
          reset_core(35);
        end
      join
      if (offset % 2 == 0)
        traffic.request_bad_recovery = 1;
      wait_core_up();
      run_cycles(40);
    end

    // debug reads that start while the core is in reset
    for (int offset = 0; offset < 8; offset++) begin
      reset_core(40);
      run_cycles(5 * offset);
      apb_read(ADDR_STATUS, data, error);
      wait_core_up();
      run_cycles(30);
    end
    apb_write(ADDR_CTRL, 0);
  endtask

  bit apb_reset_requested;

  task automatic test_apb_reset();
    bit [31:0] data;
    bit error;
    bit dropped;
    traffic.branch_percent = 15;
    traffic.ready_percent = 80;
    traffic.enabled = 1;
    wait_core_up();
    for (int offset = 0; offset < 12; offset++) begin
      apb_write(ADDR_LIMIT, 3 + offset % 4);
      apb_write(ADDR_CTRL, offset % 2);
      run_cycles(50);
      apb_reset_requested = 0;
      fork
        begin
          for (int i = 0; i < 6 && !apb_reset_requested; i++) begin
            case ((i + offset) % 4)
              0: apb_access(1, ADDR_LIMIT, 5, data, error, dropped);
              1: apb_access(0, ADDR_STATUS, 0, data, error, dropped);
              2: apb_access(0, ADDR_CTRL, 0, data, error, dropped);
              default: apb_access(0, ADDR_MAP + 12'(4 * offset), 0, data, error, dropped);
            endcase
            if (dropped)
              break;
          end
        end
        begin
          repeat (offset + 1)
            @(negedge pclk);
          apb_reset_requested = 1;
          reset_apb(3 + offset % 3);
        end
      join

      // the access waits in the queue and starts in the first cycle after the reset
      while (!model.apb_in_reset())
        @(negedge pclk);
      expect_read(ADDR_CTRL, 0);
      expect_read(ADDR_LIMIT, 8);
      run_cycles(80);
    end
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit error;
    bit [11:0] unlisted [$] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00A, 12'h010, 12'h014, 12'h0FC, 12'h101, 12'h102, 12'h200, 12'h204, 12'h800, 12'hFFC};
    traffic.decode_percent = 50;
    traffic.branch_percent = 10;
    traffic.enabled = 1;
    wait_core_up();
    expect_read(ADDR_CTRL, 0);
    expect_read(ADDR_LIMIT, 8);
    for (int i = 0; i < 64; i++)
      apb_read(ADDR_MAP + 12'(4*i), data, error);
    apb_read(ADDR_STATUS, data, error);
    apb_read(ADDR_FREE, data, error);
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], 32'hFFFF_FFFF);
      expect_read(unlisted[i], 0);
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_FREE, 32'hFFFF_FFFF);
    apb_write(ADDR_MAP + 12'h010, 32'hFFFF_FFFF);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_read(ADDR_CTRL, 2);
    apb_write(ADDR_CTRL, 32'h0000_0005);
    expect_read(ADDR_CTRL, 1);
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_LIMIT, 32'hFFFF_FFF6);
    expect_read(ADDR_LIMIT, 6);
    apb_write(ADDR_LIMIT, 8);
    run_cycles(100);

    // back-to-back debug reads wait for the earlier one to clear
    for (int i = 0; i < 40; i++)
      apb_read(i % 4 == 0 ? ADDR_STATUS : i % 4 == 1 ? ADDR_FREE : ADDR_MAP + 12'(4 * sequence_random.below(64)), data, error);

    // a write while a handshake is in flight
    apb_write(ADDR_CTRL, 1);
    apb_write(ADDR_LIMIT, 4);
    apb_write(ADDR_CTRL, 0);
    run_cycles(200);
    apb_write(ADDR_LIMIT, 8);
    for (int i = 0; i < 30; i++) begin
      run_cycles(sequence_random.below(40));
      apb_read(i % 2 == 0 ? ADDR_STATUS : ADDR_FREE, data, error);
    end
  endtask

  task automatic test_bypass();
    traffic.single_percent = 5;
    traffic.dest_percent = 90;
    traffic.source_percent = 90;
    traffic.branch_percent = 10;
    traffic.fp_percent = 0;
    traffic.register_pool = 1;
    traffic.commit_min = 4;
    traffic.commit_max = 10;
    traffic.enabled = 1;
    wait_core_up();
    run_cycles(1000);
    traffic.register_pool = 2;
    traffic.fp_percent = 50;
    run_cycles(1500);
    traffic.register_pool = 4;
    traffic.recovery_percent = 2;
    run_cycles(1500);
  endtask

  task automatic test_nodest();
    traffic.dest_percent = 25;
    traffic.branch_percent = 35;
    traffic.branch_dest_percent = 10;
    traffic.jump_percent = 10;
    traffic.register_pool = 8;
    traffic.slot1_commit_percent = 30;
    traffic.commit_min = 1;
    traffic.commit_max = 10;
    traffic.commit_percent = 70;
    traffic.recovery_percent = 2;
    traffic.enabled = 1;
    wait_core_up();
    run_cycles(6000);
  endtask

  task automatic test_wakeup();
    wait_core_up();

    // late writebacks of dropped operations whose tags the next group takes again
    if (protocol_break == "late_writeback")
      late_writeback(0, 2);
    late_writeback(0, 1);
    late_writeback(0, 0);
    late_writeback(1, 1);
    late_writeback(1, 0);
    directed_start();

    traffic.register_pool = 3;
    traffic.dest_percent = 80;
    traffic.source_percent = 90;
    traffic.fp_percent = 30;
    traffic.decode_percent = 60;
    traffic.ready_percent = 50;
    traffic.hold_percent = 10;
    traffic.hold_max = 10;
    traffic.writeback_min = 1;
    traffic.writeback_max = 8;
    traffic.commit_min = 10;
    traffic.commit_max = 20;
    traffic.enabled = 1;
    wait_core_up();
    run_cycles(7000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("trace=%d", trace_from));
    if ($test$plusargs("compare=off"))
      compare = 0;
    void'($value$plusargs("break=%s", protocol_break));
    model = new();
    traffic = new(model, seed);
    scoreboard = new();
    apb_random = new(seed + 1000);
    sequence_random = new(seed + 2000);
    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "recovery":   test_recovery();
      "exhaust":    test_exhaust();
      "limit":      test_limit();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "apb":        test_apb();
      "bypass":     test_bypass();
      "nodest":     test_nodest();
      "wakeup":     test_wakeup();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    final_check();
  end

endmodule
