// The record pipeline with its tag write reduced to what the tag macros store: a
// lane's tag bits count only where the lane's write-mask bit is set in a write
// cycle, because vsr_tile_store drives each lane's macro mask bits from
// rec_wr_lanes alone.
module record_write_view
  import vsr_pkg::*;
(
  input  logic             gpu_clk,
  input  logic             gpu_reset,
  input  logic             scan_en,

  input  logic             op_valid,
  input  logic [1:0]       op_kind,
  input  logic             op_slot,
  input  logic [10:0]      op_seq,
  input  logic [15:0]      op_mask,
  input  logic [5:0]       op_row,
  input  logic [23:0]      op_clear_depth,
  input  logic [2:0]       op_depth_func,

  input  logic [27:0]      plane_z0,
  input  logic [23:0]      plane_dzdx,
  input  logic [23:0]      plane_dzdy,
  input  logic [16*28-1:0] plane_offset,

  output logic             rec_rd_en,
  output logic             rec_rd_slot,
  output logic [5:0]       rec_rd_row,
  input  logic [383:0]     ts_rd_depth,
  input  logic [191:0]     ts_rd_tag,
  input  logic             ts_rd_written,

  output logic             rec_wr_en,
  output logic             rec_wr_slot,
  output logic [5:0]       rec_wr_row,
  output logic [15:0]      rec_wr_lanes,
  output logic [383:0]     rec_wr_depth,
  output logic [191:0]     stored_tag,

  output logic             rec_clear_en,
  output logic             rec_clear_slot,
  output logic             end_landed,
  output logic             record_idle,
  output logic             busy
);

  logic [191:0] rec_wr_tag;

  vsr_record u_record (
    .gpu_clk        (gpu_clk),
    .gpu_reset      (gpu_reset),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_slot        (op_slot),
    .op_seq         (op_seq),
    .op_mask        (op_mask),
    .op_row         (op_row),
    .op_clear_depth (op_clear_depth),
    .op_depth_func  (op_depth_func),
    .plane_z0       (plane_z0),
    .plane_dzdx     (plane_dzdx),
    .plane_dzdy     (plane_dzdy),
    .plane_offset   (plane_offset),
    .rec_rd_en      (rec_rd_en),
    .rec_rd_slot    (rec_rd_slot),
    .rec_rd_row     (rec_rd_row),
    .ts_rd_depth    (ts_rd_depth),
    .ts_rd_tag      (ts_rd_tag),
    .ts_rd_written  (ts_rd_written),
    .rec_wr_en      (rec_wr_en),
    .rec_wr_slot    (rec_wr_slot),
    .rec_wr_row     (rec_wr_row),
    .rec_wr_lanes   (rec_wr_lanes),
    .rec_wr_depth   (rec_wr_depth),
    .rec_wr_tag     (rec_wr_tag),
    .rec_clear_en   (rec_clear_en),
    .rec_clear_slot (rec_clear_slot),
    .end_landed     (end_landed),
    .record_idle    (record_idle),
    .busy           (busy)
  );

  for (genvar l = 0; l < 16; l++) begin : g_lane
    assign stored_tag[12 * l +: 12] = (rec_wr_en && rec_wr_lanes[l]) ? rec_wr_tag[12 * l +: 12] : 12'd0;
  end

endmodule
