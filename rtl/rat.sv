// Register rename and recovery unit, two operations per cycle.
module rat
  import rat_pkg::*;
#(
  parameter int PHYS_REGS = 176
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic [1:0] dec_valid,
  input  logic [299:0] dec_op,
  output logic dec_ready,
  output logic [1:0] dsp_valid,
  output logic [379:0] dsp_op,
  input  logic dsp_ready,
  input  logic [1:0] cmt_valid,
  input  logic [1:0] cmt_dst_valid,
  input  logic [1:0] cmt_class,
  input  logic [9:0] cmt_reg,
  input  logic [15:0] cmt_new_tag,
  input  logic [15:0] cmt_old_tag,
  input  logic [1:0] cmt_epoch_open,
  input  logic [3:0] wb_valid,
  input  logic [3:0] wb_class,
  input  logic [31:0] wb_tag,
  input  logic rcv_valid,
  input  logic [2:0] rcv_epoch,
  input  logic rcv_flush,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,                        // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;
  logic rst;
  logic prst;

  rat_sync u_core_reset (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(core_reset_n)
  );

  rat_sync u_apb_reset (
    .clk(pclk),
    .rst(1'b0),
    .d(presetn),
    .q(apb_reset_n)
  );

  assign rst = ~core_reset_n;
  assign prst = ~apb_reset_n;

  assign scan_out = '0;

  // NETS
  logic [3:0] core_limit;
  logic [1:0] core_chicken;
  logic core_up;
  logic [5:0] dbg_map_index;
  logic [7:0] dbg_map_tag;

  logic head_valid;
  logic [1:0] head_slot_valid;
  decoded_t [1:0] head_op;
  logic [PORTS-1:0] lookup_valid;
  logic [PORTS-1:0][5:0] lookup_index;

  logic rename;
  logic discard;
  logic restore;
  logic [2:0] restore_epoch;
  logic flush;
  logic [1:0] slot_open;
  logic [1:0][2:0] slot_epoch;
  logic [1:0][EPOCHS-1:0] branch_mask;
  logic [1:0] write_valid;
  logic [1:0][5:0] write_index;
  logic [1:0] write_class;
  logic [1:0][TAG_BITS-1:0] new_tag;
  logic [EPOCHS-1:0] column_clear;
  logic [EPOCHS-1:0] open_mask;
  logic [EPOCHS-1:0][EPOCHS-1:0] newer;
  logic writer_valid;
  logic [5:0] writer_index;
  logic [1:0][1:0] take;
  logic [1:0] save_valid;
  logic [1:0][2:0] save_epoch;
  logic [3:0] head;
  logic [3:0] tail;
  logic [3:0] live;
  logic [7:0] ignored;

  logic [ARCH_REGS-1:0][EPOCHS-1:0][1:0] dirty;
  logic [PORTS-1:0][EPOCHS-1:0][1:0] select;
  logic [PORTS-1:0] override;
  logic [PORTS-1:0][5:0] selected_index;
  logic [PORTS-1:0][TAG_BITS-1:0] committed_tag;
  logic [PORTS-1:0][TAG_BITS-1:0] lookup_tag;
  logic read_stage_valid;

  logic [1:0] map_write;
  logic [1:0][5:0] map_index;
  logic [1:0][TAG_BITS-1:0] map_tag;
  logic [1:0][1:0] push_valid;
  logic [1:0][1:0][TAG_BITS-1:0] push_tag;
  logic [1:0] tail_advance;

  logic [1:0][1:0][TAG_BITS-1:0] offered_tag;         // [class][slot]
  logic [1:0][8:0] free_count;

  logic [1:0][PHYS_REGS-1:0] ready;
  logic [3:0] written_valid;
  logic [3:0] written_class;
  logic [3:0][TAG_BITS-1:0] written_tag;
  logic transfer;

  // APB AND CONTROL
  rat_apb u_apb (
    .pclk(pclk),
    .prst(prst),
    .clk(clk),
    .rst(rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_limit(core_limit),
    .core_chicken(core_chicken),
    .core_up(core_up),
    .dbg_map_index(dbg_map_index),
    .dbg_map_tag(dbg_map_tag),
    .dbg_status({12'd0, live, tail, head, ignored}),
    .dbg_free({7'd0, free_count[1], 7'd0, free_count[0]})
  );

  // D STAGE
  rat_input u_input (
    .clk(clk),
    .rst(rst),
    .core_up(core_up),
    .dec_valid(dec_valid),
    .dec_op(dec_op),
    .dec_ready(dec_ready),
    .rename(rename),
    .discard(discard),
    .head_valid(head_valid),
    .head_slot_valid(head_slot_valid),
    .head_op(head_op),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index)
  );

  // SEARCH CORE
  rat_epoch_ctrl u_epoch_ctrl (
    .clk(clk),
    .rst(rst),
    .core_up(core_up),
    .core_limit(core_limit),
    .core_chicken(core_chicken),
    .head_valid(head_valid),
    .head_slot_valid(head_slot_valid),
    .head_op(head_op),
    .free_integer(free_count[0]),
    .free_float(free_count[1]),
    .offered_tag(offered_tag),
    .tail_advance(tail_advance),
    .transfer(transfer),
    .rcv_valid(rcv_valid),
    .rcv_epoch(rcv_epoch),
    .rcv_flush(rcv_flush),
    .rename(rename),
    .discard(discard),
    .restore(restore),
    .restore_epoch(restore_epoch),
    .flush(flush),
    .slot_open(slot_open),
    .slot_epoch(slot_epoch),
    .branch_mask(branch_mask),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_class(write_class),
    .new_tag(new_tag),
    .column_clear(column_clear),
    .open_mask(open_mask),
    .newer(newer),
    .writer_valid(writer_valid),
    .writer_index(writer_index),
    .take(take),
    .save_valid(save_valid),
    .save_epoch(save_epoch),
    .head(head),
    .tail(tail),
    .live(live),
    .ignored(ignored)
  );

  rat_dirty_array u_dirty_array (
    .clk(clk),
    .rst(rst),
    .rename(rename),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_epoch(slot_epoch),
    .column_clear(column_clear),
    .dirty(dirty)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_search
    rat_search #(
      .OVERRIDE(port >= LOOKUPS)
    ) u_search (
      .clk(clk),
      .rst(rst),
      .dirty(dirty),
      .open_mask(open_mask),
      .newer(newer),
      .index(lookup_index[port]),
      .writer_valid(writer_valid),
      .writer_index(writer_index),
      .select(select[port]),
      .override(override[port]),
      .selected_index(selected_index[port])
    );
  end

  // FREE LISTS
  for (genvar list = 0; list < 2; list++) begin : g_free_list
    rat_free_list #(
      .PHYS_REGS(PHYS_REGS)
    ) u_free_list (
      .clk(clk),
      .rst(rst),
      .allocate(rename),
      .take(take[list]),
      .save_valid(save_valid),
      .save_epoch(save_epoch),
      .restore(restore),
      .restore_epoch(restore_epoch),
      .flush(flush),
      .push_valid(push_valid[list]),
      .push_tag(push_tag[list]),
      .tag(offered_tag[list]),
      .count(free_count[list])
    );
  end

  // EPOCH TABLES
  rat_epoch_tables u_epoch_tables (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(lookup_valid),
    .read_index(lookup_index),
    .rename(rename),
    .write_valid(write_valid),
    .write_epoch(slot_epoch),
    .write_tag(new_tag),
    .read_stage_valid(read_stage_valid),
    .select(select),
    .override(override),
    .selected_index(selected_index),
    .committed_tag(committed_tag),
    .lookup_tag(lookup_tag)
  );

  // COMMIT
  rat_commit u_commit (
    .clk(clk),
    .rst(rst),
    .cmt_valid(cmt_valid),
    .cmt_dst_valid(cmt_dst_valid),
    .cmt_class(cmt_class),
    .cmt_reg(cmt_reg),
    .cmt_new_tag(cmt_new_tag),
    .cmt_old_tag(cmt_old_tag),
    .cmt_epoch_open(cmt_epoch_open),
    .map_write(map_write),
    .map_index(map_index),
    .map_tag(map_tag),
    .push_valid(push_valid),
    .push_tag(push_tag),
    .tail_advance(tail_advance)
  );

  rat_commit_map u_commit_map (
    .clk(clk),
    .rst(rst),
    .write(map_write),
    .write_index(map_index),
    .write_tag(map_tag),
    .read_index(selected_index),
    .read_tag(committed_tag),
    .debug_index(dbg_map_index),
    .debug_tag(dbg_map_tag)
  );

  // READY TABLE
  rat_ready_table #(
    .PHYS_REGS(PHYS_REGS)
  ) u_ready_table (
    .clk(clk),
    .rst(rst),
    .allocate(rename),
    .clear_valid(write_valid),
    .clear_class(write_class),
    .clear_tag(new_tag),
    .wb_valid(wb_valid),
    .wb_class(wb_class),
    .wb_tag(wb_tag),
    .ready(ready),
    .written_valid(written_valid),
    .written_class(written_class),
    .written_tag(written_tag)
  );

  // O STAGE AND DISPATCH
  rat_output #(
    .PHYS_REGS(PHYS_REGS)
  ) u_output (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rename(rename),
    .discard(discard),
    .head_slot_valid(head_slot_valid),
    .head_op(head_op),
    .new_tag(new_tag),
    .slot_epoch(slot_epoch),
    .slot_open(slot_open),
    .branch_mask(branch_mask),
    .read_stage_valid(read_stage_valid),
    .lookup_tag(lookup_tag),
    .ready(ready),
    .written_valid(written_valid),
    .written_class(written_class),
    .written_tag(written_tag),
    .wb_valid(wb_valid),
    .wb_class(wb_class),
    .wb_tag(wb_tag),
    .dsp_valid(dsp_valid),
    .dsp_op(dsp_op),
    .dsp_ready(dsp_ready),
    .transfer(transfer)
  );

endmodule
