// Decode handshake and the two-group input queue of the D stage.
module rat_input
  import rat_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic core_up,
  input  logic [1:0] dec_valid,
  input  logic [299:0] dec_op,
  output logic dec_ready,
  input  logic rename,                               // head group leaves for S
  input  logic discard,                              // applied recovery or flush
  output logic head_valid,
  output logic [1:0] head_slot_valid,
  output decoded_t [1:0] head_op,
  output logic [PORTS-1:0] lookup_valid,
  output logic [PORTS-1:0][5:0] lookup_index
);

  // The fields that the search core reads shift to entry 0. The payload stays where it was
  // written and is read through a pointer, which keeps the rename decision off its registers.
  logic [1:0][1:0] slot_valid_q;                     // per entry, 0 is the head
  logic [1:0][1:0][FIELD_BITS-1:0] field_q;
  logic [1:0][1:0][PAYLOAD_BITS-1:0] payload_q;      // per payload slot
  logic write_pointer_q;
  logic read_pointer_q;
  logic ready_q;

  decoded_t [1:0] incoming;
  logic take;
  logic [1:0][1:0] kept_valid;
  logic [1:0][1:0][FIELD_BITS-1:0] kept_field;
  logic [1:0][1:0] slot_valid_next;
  logic [1:0][1:0][FIELD_BITS-1:0] field_next;

  assign incoming = dec_op;
  assign take = (|dec_valid) & dec_ready;

  // FIELD QUEUE NEXT STATE
  always_comb begin
    kept_valid = slot_valid_q;
    kept_field = field_q;

    if (discard) begin
      kept_valid = '0;
    end else if (rename) begin
      kept_valid[0] = slot_valid_q[1];
      kept_valid[1] = '0;
      kept_field[0] = field_q[1];
    end

    slot_valid_next = kept_valid;
    field_next = kept_field;

    if (take) begin
      if (|kept_valid[0]) begin
        slot_valid_next[1] = dec_valid;
        field_next[1] = {incoming[1][FIELD_BITS-1:0], incoming[0][FIELD_BITS-1:0]};
      end else begin
        slot_valid_next[0] = dec_valid;
        field_next[0] = {incoming[1][FIELD_BITS-1:0], incoming[0][FIELD_BITS-1:0]};
      end
    end
  end

  // FIELD QUEUE
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      field_q <= '0;
      ready_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_next;
      field_q <= field_next;
      ready_q <= ~(|slot_valid_next[1]);
    end
  end

  // PAYLOAD SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_q <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      if (take) begin
        payload_q[write_pointer_q] <= {incoming[1].payload, incoming[0].payload};
        write_pointer_q <= ~write_pointer_q;
      end
      if (discard) begin
        read_pointer_q <= write_pointer_q;
      end else if (rename) begin
        read_pointer_q <= ~read_pointer_q;
      end
    end
  end

  // core_up and rst are registers of the control crossing and of the reset synchronizer. Their
  // next states are not visible here, and they gate the registered ready after the flip-flop.
  assign dec_ready = ready_q & core_up & ~rst;

  // SEARCH CORE INPUTS
  assign head_valid = |slot_valid_q[0];
  assign head_slot_valid = slot_valid_q[0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_head
    assign head_op[slot] = {payload_q[read_pointer_q][slot], field_q[0][slot]};
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_lookup
    operand_t operand;
    assign operand = field_q[0][port / LOOKUPS][(port % LOOKUPS) * $bits(operand_t) +: $bits(operand_t)];
    assign lookup_valid[port] = slot_valid_q[0][port / LOOKUPS] & operand.valid;
    assign lookup_index[port] = {operand.register_class, operand.number};
  end

  // POINTER CONSISTENCY
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((read_pointer_q ^ write_pointer_q) == ((|slot_valid_q[0]) ^ (|slot_valid_q[1])));
    end
  end

endmodule
