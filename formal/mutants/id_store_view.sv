module id_store_view (
  input  logic        gpu_clk,
  input  logic        gpu_reset,
  input  logic        scan_en,

  input  logic        id_wr_en,
  input  logic        id_wr_slot,
  input  logic [10:0] id_wr_seq,
  input  logic [31:0] id_wr_id,
  input  logic        id_flush_en,
  input  logic        id_flush_slot,

  input  logic        id_rd_en,
  input  logic        id_rd_slot,
  input  logic [7:0]  id_rd_row,
  output logic [63:0] id_rd_data,
  output logic        busy
);

  // the ID store as the block instantiates it, PRIMS = 512
  vsr_id_store #(.PRIMS(512)) u_id_store (
    .gpu_clk       (gpu_clk),
    .gpu_reset     (gpu_reset),
    .scan_en       (scan_en),
    .id_wr_en      (id_wr_en),
    .id_wr_slot    (id_wr_slot),
    .id_wr_seq     (id_wr_seq),
    .id_wr_id      (id_wr_id),
    .id_flush_en   (id_flush_en),
    .id_flush_slot (id_flush_slot),
    .id_rd_en      (id_rd_en),
    .id_rd_slot    (id_rd_slot),
    .id_rd_row     (id_rd_row),
    .id_rd_data    (id_rd_data),
    .busy          (busy)
  );

endmodule
