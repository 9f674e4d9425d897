// Shared sizes and operation formats of the rename unit.
package rat_pkg;

  localparam int ARCH_REGS = 64;
  localparam int EPOCHS = 8;
  localparam int SLOTS = 2;
  localparam int LOOKUPS = 4;                  // three sources and the old destination, in decode order
  localparam int PORTS = SLOTS * LOOKUPS;
  localparam int TAG_BITS = 8;
  localparam int PAYLOAD_BITS = 119;
  localparam int FIELD_BITS = 31;                // register numbers, classes, valid bits and kind
  localparam int KIND_BRANCH = 1;

  // DECODE OPERATION
  typedef struct packed {
    logic valid;
    logic register_class;
    logic [4:0] number;
  } operand_t;

  typedef struct packed {
    logic [PAYLOAD_BITS-1:0] payload;
    logic [2:0] kind;
    operand_t destination;
    operand_t source3;
    operand_t source2;
    operand_t source1;
  } decoded_t;

  // RENAMED OPERATION
  typedef struct packed {
    logic valid;
    logic register_class;
    logic ready;
    logic [TAG_BITS-1:0] tag;
  } renamed_source_t;

  typedef struct packed {
    logic [PAYLOAD_BITS-1:0] payload;
    logic [EPOCHS-1:0] branch_mask;
    logic [2:0] epoch;
    logic epoch_open;
    logic [2:0] kind;
    logic [TAG_BITS-1:0] old_tag;
    logic [TAG_BITS-1:0] new_tag;
    logic destination_valid;
    logic destination_class;
    logic [4:0] destination_number;
    renamed_source_t source3;
    renamed_source_t source2;
    renamed_source_t source1;
  } renamed_t;

endpackage
