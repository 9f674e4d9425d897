// APB3 slave with the control registers, their crossing to the core and debug reads.
module rat_apb (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,       // only bits 3:0 are stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [3:0]  core_limit,
  output logic [1:0]  core_chicken,
  output logic        core_up,
  output logic [5:0]  dbg_map_index,
  input  logic [7:0]  dbg_map_tag,
  input  logic [31:0] dbg_status,
  input  logic [31:0] dbg_free
);

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] LIMIT_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] FREE_ADDRESS = 12'h00c;
  localparam logic [3:0]  LIMIT_MIN = 4'd3;
  localparam logic [3:0]  LIMIT_MAX = 4'd8;

  // PCLK REGISTERS
  logic [1:0]  ctrl;
  logic [3:0]  limit;
  logic        pending;               // control values not yet sent
  logic        tx_req;
  logic [1:0]  tx_chicken;
  logic [3:0]  tx_limit;
  logic        tx_ack_sync;
  logic        dbg_req;
  logic        dbg_map_read;          // held beside dbg_req
  logic [5:0]  dbg_index;             // held beside dbg_req, bit 0 tells FREE from STATUS
  logic        dbg_ack_sync;
  logic        core_up_sync;
  logic        read_done;             // a debug read completes in this cycle
  logic        read_error;
  logic [31:0] read_data;

  // CLK REGISTERS
  logic        tx_req_sync;
  logic        tx_ack;
  logic        dbg_req_sync;
  logic        dbg_ack;
  logic [31:0] dbg_value;

  // ADDRESS DECODE
  logic access;
  logic ctrl_hit;
  logic limit_hit;
  logic map_hit;
  logic core_hit;
  logic core_read;

  assign access = apb_psel & apb_penable;
  assign ctrl_hit = apb_paddr == CTRL_ADDRESS;
  assign limit_hit = apb_paddr == LIMIT_ADDRESS;
  assign map_hit = apb_paddr[11:8] == 4'h1 && apb_paddr[1:0] == 2'b00;
  assign core_hit = apb_paddr == STATUS_ADDRESS || apb_paddr == FREE_ADDRESS || map_hit;
  assign core_read = access & ~apb_pwrite & core_hit;

  // CONTROL REGISTERS
  logic       control_write;
  logic [3:0] limit_clamped;

  assign control_write = access & apb_pwrite & (ctrl_hit | limit_hit);

  always_comb begin
    limit_clamped = apb_pwdata[3:0];
    if (apb_pwdata[3:0] < LIMIT_MIN) begin
      limit_clamped = LIMIT_MIN;
    end
    if (apb_pwdata[3:0] > LIMIT_MAX) begin
      limit_clamped = LIMIT_MAX;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl <= 2'b00;
      limit <= LIMIT_MAX;
    end else if (access & apb_pwrite) begin
      if (ctrl_hit) begin
        ctrl <= apb_pwdata[1:0];
      end
      if (limit_hit) begin
        limit <= limit_clamped;
      end
    end
  end

  // CONTROL HANDSHAKE, APB SIDE
  logic launch;

  assign launch = pending & ~tx_req & ~tx_ack_sync;

  rat_sync u_tx_ack_sync (
    .clk(pclk),
    .rst(prst),
    .d(tx_ack),
    .q(tx_ack_sync)
  );

  rat_sync u_core_up_sync (
    .clk(pclk),
    .rst(prst),
    .d(core_up),
    .q(core_up_sync)
  );

  // The values are sent again while the core is not up, so that a core reset
  // keeps them.
  always_ff @(posedge pclk) begin
    if (prst) begin
      pending <= 1'b1;
      tx_req <= 1'b0;
      tx_chicken <= 2'b00;
      tx_limit <= LIMIT_MAX;
    end else begin
      pending <= control_write | ~core_up_sync | (pending & ~launch);
      if (launch) begin
        tx_req <= 1'b1;
        tx_chicken <= ctrl;
        tx_limit <= limit;
      end else if (tx_ack_sync) begin
        tx_req <= 1'b0;
      end
    end
  end

  // CONTROL HANDSHAKE, CORE SIDE
  logic tx_take;

  rat_sync u_tx_req_sync (
    .clk(clk),
    .rst(rst),
    .d(tx_req),
    .q(tx_req_sync)
  );

  assign tx_take = tx_req_sync & ~tx_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_ack <= 1'b0;
      core_up <= 1'b0;
      core_chicken <= 2'b00;
      core_limit <= LIMIT_MAX;
    end else if (tx_take) begin
      tx_ack <= 1'b1;
      core_up <= 1'b1;
      core_chicken <= tx_chicken;
      core_limit <= tx_limit;
    end else if (~tx_req_sync) begin
      tx_ack <= 1'b0;
    end
  end

  // DEBUG READ, APB SIDE
  logic read_start;
  logic read_taken;
  logic read_failed;

  rat_sync u_dbg_ack_sync (
    .clk(pclk),
    .rst(prst),
    .d(dbg_ack),
    .q(dbg_ack_sync)
  );

  // A read that finds the previous handshake still closing waits in its
  // access phase until the acknowledge has fallen.
  assign read_start = core_read & ~read_done & ~dbg_req & ~dbg_ack_sync;
  assign read_taken = dbg_req & dbg_ack_sync;

  always_ff @(posedge pclk) begin
    if (prst) begin
      dbg_req <= 1'b0;
      dbg_map_read <= 1'b0;
      dbg_index <= 6'd0;
      read_done <= 1'b0;
      read_error <= 1'b0;
      read_data <= 32'd0;
    end else begin
      if (read_start & core_up_sync) begin
        dbg_req <= 1'b1;
        dbg_map_read <= map_hit;
        dbg_index <= apb_paddr[7:2];
      end else if (read_taken) begin
        dbg_req <= 1'b0;
      end

      if (read_taken) begin
        read_data <= dbg_value;
      end

      read_done <= (read_start & ~core_up_sync) | read_taken;

      if (read_done) begin
        read_error <= 1'b0;
      end else if (core_read & ~core_up_sync) begin
        read_error <= 1'b1;
      end
    end
  end

  // DEBUG READ, CORE SIDE
  logic dbg_take;

  rat_sync u_dbg_req_sync (
    .clk(clk),
    .rst(rst),
    .d(dbg_req),
    .q(dbg_req_sync)
  );

  assign dbg_take = dbg_req_sync & ~dbg_ack;
  assign dbg_map_index = dbg_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      dbg_ack <= 1'b0;
    end else if (dbg_take) begin
      dbg_ack <= 1'b1;
    end else if (~dbg_req_sync) begin
      dbg_ack <= 1'b0;
    end
  end

  // The value has no reset. A core reset can come after the value is taken
  // and before the APB side samples it through the acknowledge synchronizer,
  // and clearing it there would return a wrong value that the error window
  // does not catch.
  always_ff @(posedge clk) begin
    if (dbg_take) begin
      if (dbg_map_read) begin
        dbg_value <= {24'd0, dbg_map_tag};
      end else if (dbg_index[0]) begin
        dbg_value <= dbg_free;
      end else begin
        dbg_value <= dbg_status;
      end
    end
  end

  // APB OUTPUTS
  assign read_failed = read_error | ~core_up_sync;
  assign apb_pready = ~prst & access & (~core_read | read_done);
  assign apb_pslverr = ~prst & core_read & read_done & read_failed;

  always_comb begin
    apb_prdata = 32'd0;
    if (ctrl_hit) begin
      apb_prdata[1:0] = ctrl;
    end
    if (limit_hit) begin
      apb_prdata[3:0] = limit;
    end
    if (core_hit & read_done & ~read_failed) begin
      apb_prdata = read_data;
    end
  end

endmodule
