// Payload pipeline to the O stage, ready lookup and the dispatch queue.
module rat_output
  import rat_pkg::*;
#(
  parameter int PHYS_REGS = 176
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic rename,
  input  logic discard,
  // S stage
  input  logic [1:0] head_slot_valid,
  input  decoded_t [1:0] head_op,
  input  logic [1:0][TAG_BITS-1:0] new_tag,
  input  logic [1:0][2:0] slot_epoch,
  input  logic [1:0] slot_open,
  input  logic [1:0][EPOCHS-1:0] branch_mask,
  output logic read_stage_valid,
  // O stage
  input  logic [PORTS-1:0][TAG_BITS-1:0] lookup_tag,
  input  logic [1:0][PHYS_REGS-1:0] ready,
  input  logic [3:0] written_valid,
  input  logic [3:0] written_class,
  input  logic [3:0][TAG_BITS-1:0] written_tag,
  input  logic [3:0] wb_valid,
  input  logic [3:0] wb_class,
  input  logic [31:0] wb_tag,
  // dispatch
  output logic [1:0] dsp_valid,
  output logic [379:0] dsp_op,
  input  logic dsp_ready,
  output logic transfer
);

  // The copies drop the source register numbers, which are not needed after S.
  typedef struct packed {
    logic [PAYLOAD_BITS-1:0] payload;
    logic [2:0] kind;
    operand_t destination;
    logic [2:0] source_valid;
    logic [2:0] source_class;
    logic [TAG_BITS-1:0] new_tag;
    logic [2:0] epoch;
    logic epoch_open;
    logic [EPOCHS-1:0] branch_mask;
  } stage_slot_t;

  function automatic logic written_back(logic [3:0] valid, logic [3:0] register_class,
                                        logic [3:0][TAG_BITS-1:0] tag,
                                        logic source_class, logic [TAG_BITS-1:0] source_tag);
    logic hit;
    hit = 1'b0;
    for (int port = 0; port < 4; port++) begin
      hit = hit | (valid[port] & (register_class[port] == source_class) & (tag[port] == source_tag));
    end
    return hit;
  endfunction

  function automatic renamed_source_t snoop(renamed_source_t source, logic [3:0] valid,
                                            logic [3:0] register_class, logic [3:0][TAG_BITS-1:0] tag);
    renamed_source_t result;
    result = source;
    result.ready = source.ready
                 | (source.valid & written_back(valid, register_class, tag, source.register_class, source.tag));
    return result;
  endfunction

  // PAYLOAD PIPELINE
  // Valid bits stay on the free-running clock, and only the payload copies are gated.
  logic [1:0] read_slot_valid_q;
  logic [1:0] output_slot_valid_q;
  stage_slot_t [1:0] output_stage_q;
  logic output_stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_valid_q <= '0;
      output_slot_valid_q <= '0;
    end else begin
      read_slot_valid_q <= (rename & ~discard) ? head_slot_valid : 2'b00;
      output_slot_valid_q <= discard ? 2'b00 : read_slot_valid_q;
    end
  end

  assign read_stage_valid = |read_slot_valid_q;
  assign output_stage_valid = |output_slot_valid_q;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage
    logic read_clk;
    logic output_clk;

    rat_clock_gate u_read_gate (
      .clk(clk),
      .enable((rename & head_slot_valid[slot]) | rst),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    rat_clock_gate u_output_gate (
      .clk(clk),
      .enable(read_slot_valid_q[slot] | rst),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    stage_slot_t read_copy;
    stage_slot_t output_copy;

    always_ff @(posedge read_clk) begin
      if (rst) begin
        read_copy <= '0;
      end else begin
        read_copy.payload <= head_op[slot].payload;
        read_copy.kind <= head_op[slot].kind;
        read_copy.destination <= head_op[slot].destination;
        read_copy.source_valid <= {head_op[slot].source3.valid, head_op[slot].source2.valid, head_op[slot].source1.valid};
        read_copy.source_class <= {head_op[slot].source3.register_class, head_op[slot].source2.register_class,
                                   head_op[slot].source1.register_class};
        read_copy.new_tag <= new_tag[slot];
        read_copy.epoch <= slot_epoch[slot];
        read_copy.epoch_open <= slot_open[slot];
        read_copy.branch_mask <= branch_mask[slot];
      end
    end

    always_ff @(posedge output_clk) begin
      if (rst) begin
        output_copy <= '0;
      end else begin
        output_copy <= read_copy;
      end
    end

    assign output_stage_q[slot] = output_copy;
  end

  // O STAGE ASSEMBLY
  function automatic renamed_source_t source_lookup(logic valid, logic register_class, logic [TAG_BITS-1:0] lookup,
                                                    logic [1:0][PHYS_REGS-1:0] table_bits,
                                                    logic [3:0] held_valid, logic [3:0] held_class,
                                                    logic [3:0][TAG_BITS-1:0] held_tag,
                                                    logic [3:0] port_valid, logic [3:0] port_class,
                                                    logic [3:0][TAG_BITS-1:0] port_tag);
    renamed_source_t renamed;
    logic table_ready;
    renamed.valid = valid;
    renamed.register_class = register_class;
    renamed.tag = valid ? lookup : '0;
    table_ready = 1'b0;
    for (int entry = 0; entry < PHYS_REGS; entry++) begin
      table_ready = table_ready | (table_bits[register_class][entry] & (lookup == TAG_BITS'(entry)));
    end
    renamed.ready = valid
                  & (table_ready
                     | written_back(held_valid, held_class, held_tag, register_class, lookup)
                     | written_back(port_valid, port_class, port_tag, register_class, lookup));
    return renamed;
  endfunction

  renamed_t [1:0] assembled;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      assembled[slot].payload = output_stage_q[slot].payload;
      assembled[slot].branch_mask = output_stage_q[slot].branch_mask;
      assembled[slot].epoch = output_stage_q[slot].epoch;
      assembled[slot].epoch_open = output_stage_q[slot].epoch_open;
      assembled[slot].kind = output_stage_q[slot].kind;
      assembled[slot].destination_valid = output_stage_q[slot].destination.valid;
      assembled[slot].destination_class = output_stage_q[slot].destination.register_class;
      assembled[slot].destination_number = output_stage_q[slot].destination.number;
      assembled[slot].new_tag = output_stage_q[slot].destination.valid ? output_stage_q[slot].new_tag : '0;
      assembled[slot].old_tag = output_stage_q[slot].destination.valid ? lookup_tag[slot * LOOKUPS + 3] : '0;
      assembled[slot].source1 = source_lookup(output_stage_q[slot].source_valid[0],
                                              output_stage_q[slot].source_class[0],
                                              lookup_tag[slot * LOOKUPS],
                                              ready, written_valid, written_class, written_tag,
                                              wb_valid, wb_class, wb_tag);
      assembled[slot].source2 = source_lookup(output_stage_q[slot].source_valid[1],
                                              output_stage_q[slot].source_class[1],
                                              lookup_tag[slot * LOOKUPS + 1],
                                              ready, written_valid, written_class, written_tag,
                                              wb_valid, wb_class, wb_tag);
      assembled[slot].source3 = source_lookup(output_stage_q[slot].source_valid[2],
                                              output_stage_q[slot].source_class[2],
                                              lookup_tag[slot * LOOKUPS + 2],
                                              ready, written_valid, written_class, written_tag,
                                              wb_valid, wb_class, wb_tag);
    end
  end

  // DISPATCH QUEUE
  // The queue shifts toward entry 0, which drives the port directly. It has no clock gate because
  // these registers are held to the skew window at the port.
  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0][1:0] queue_valid_q;
  renamed_t [QUEUE_DEPTH-1:0][1:0] queue_q;
  logic [QUEUE_DEPTH-1:0][1:0] shifted_valid;
  renamed_t [QUEUE_DEPTH-1:0][1:0] shifted;
  logic [QUEUE_DEPTH-1:0][1:0] queue_valid_next;
  renamed_t [QUEUE_DEPTH-1:0][1:0] queue_next;
  logic previous_full;

  assign dsp_valid = queue_valid_q[0] & {2{~discard & ~rst}};
  assign dsp_op = queue_q[0];
  assign transfer = (|dsp_valid) & dsp_ready;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (!transfer) begin
        shifted_valid[entry] = queue_valid_q[entry];
        shifted[entry] = queue_q[entry];
      end else if (entry < QUEUE_DEPTH - 1) begin
        shifted_valid[entry] = queue_valid_q[entry + 1];
        shifted[entry] = queue_q[entry + 1];
      end else begin
        shifted_valid[entry] = '0;
        shifted[entry] = queue_q[entry];
      end
    end

    // writeback snoop while waiting
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        shifted[entry][slot].source1 = snoop(shifted[entry][slot].source1, wb_valid, wb_class, wb_tag);
        shifted[entry][slot].source2 = snoop(shifted[entry][slot].source2, wb_valid, wb_class, wb_tag);
        shifted[entry][slot].source3 = snoop(shifted[entry][slot].source3, wb_valid, wb_class, wb_tag);
      end
    end

    queue_valid_next = shifted_valid;
    queue_next = shifted;

    // new group into the first free entry
    previous_full = 1'b1;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (output_stage_valid && previous_full && !(|shifted_valid[entry])) begin
        queue_valid_next[entry] = output_slot_valid_q;
        queue_next[entry] = assembled;
      end
      previous_full = |shifted_valid[entry];
    end

    if (discard) begin
      queue_valid_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q <= '0;
      queue_q <= '0;
    end else begin
      queue_valid_q <= queue_valid_next;
      queue_q <= queue_next;
    end
  end

  // QUEUE BOUND
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(output_stage_valid && !discard && (|shifted_valid[QUEUE_DEPTH - 1])));
    end
  end

endmodule
