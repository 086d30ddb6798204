  localparam int IDS_PER_ROW = PRIMS / 256;

  // root clocks
  logic gpu_gated_clk;
  logic gpu_root_en;
  logic gpu_root_reset;
  logic gpu_root_wake;
  logic input_wake;
  logic ingress_busy;
  logic record_busy;
  logic resolve_busy;
  logic replay_busy;
  logic id_store_busy;
  logic bitmap_busy;
  logic r_wake;
  logic b_wake;
  logic fabric_gated_clk;
  logic fabric_root_en;
  logic fabric_root_reset;
  logic fabric_root_wake;
  logic manager_busy;
  logic aw_wake;
  logic w_wake;
  logic ar_wake;

  // resets and link state
  logic gpu_reset;
  logic link_run;
  logic fabric_reset;
  logic fabric_drain;
  logic fabric_drained;
  logic fabric_link_run;

  // record pipeline ops
  logic         op_valid;
  logic [1:0]   op_kind;
  logic         op_slot;
  logic [10:0]  op_seq;
  logic [27:0]  op_z0;
  logic [23:0]  op_dzdx;
  logic [23:0]  op_dzdy;
  logic [15:0]  op_mask;
  logic [5:0]   op_row;
  logic [23:0]  op_clear_depth;
  logic [2:0]   op_depth_func;

  // plane
  logic [27:0]    plane_z0;
  logic [23:0]    plane_dzdx;
  logic [23:0]    plane_dzdy;
  logic [16*28-1:0] plane_offset;

  // tile store, record side
  logic         rec_rd_en;
  logic         rec_rd_slot;
  logic [5:0]   rec_rd_row;
  logic [383:0] ts_rd_depth;
  logic [191:0] ts_rd_tag;
  logic         ts_rd_written;
  logic         rec_wr_en;
  logic         rec_wr_slot;
  logic [5:0]   rec_wr_row;
  logic [15:0]  rec_wr_lanes;
  logic [383:0] rec_wr_depth;
  logic [191:0] rec_wr_tag;
  logic         rec_clear_en;
  logic         rec_clear_slot;
  logic         end_landed;
  logic         record_idle;

  // tile store, resolve side
  logic         res_rd_en;
  logic         res_rd_slot;
  logic [5:0]   res_rd_row;
  logic [191:0] ts_res_tag;

  // id store
  logic         id_wr_en;
  logic         id_wr_slot;
  logic [10:0]  id_wr_seq;
  logic [31:0]  id_wr_id;
  logic         id_flush_en;
  logic         id_flush_slot;
  logic         id_rd_en;
  logic         id_rd_slot;
  logic [7:0]   id_rd_row;
  logic [32*IDS_PER_ROW-1:0] id_rd_data;

  // ended tiles
  logic         end_valid;
  logic         end_ready;
  logic         end_slot;
  logic [39:0]  end_addr;
  logic [11:0]  end_headers;
  logic [7:0]   end_status;
  logic [3:0]   end_epoch;
  logic         slot_release;
  logic         release_slot;
  logic         resolve_idle;
  logic         err_resolve;

  // replay commands, fence and interlock
  logic         rq_valid;
  logic [39:0]  rq_addr;
  logic [39:0]  rq_attr;
  logic [3:0]   rq_epoch;
  logic         rq_pop;
  logic [39:0]  lock_addr;
  logic [3:0]   lock_epoch;
  logic         lock_queued;
  logic         lock_running;
  logic [3:0]   resolved_count;
  logic         replay_idle;
  logic         err_replay;

  // bitmap
  logic         bm_clear;
  logic [7:0]   bm_set_valid;
  logic [8*11-1:0] bm_set_index;
  logic [PRIMS-1:0] bm_bits;

  // crossings, gpu side
  logic         aw_push;
  logic [37:0]  aw_data;
  logic         aw_full;
  logic         w_push;
  logic [131:0] w_data;
  logic         w_full;
  logic         b_pop;
  logic [1:0]   b_data;
  logic         b_empty;
  logic         ar_push;
  logic [37:0]  ar_data;
  logic         ar_full;
  logic         r_pop;
  logic [130:0] r_data;
  logic         r_empty;

  // crossings, fabric side
  logic         fab_aw_pop;
  logic [37:0]  fab_aw_data;
  logic         fab_aw_empty;
  logic         fab_w_pop;
  logic [131:0] fab_w_data;
  logic         fab_w_empty;
  logic         fab_b_push;
  logic [1:0]   fab_b_data;
  logic         fab_b_full;
  logic         fab_ar_pop;
  logic [37:0]  fab_ar_data;
  logic         fab_ar_empty;
  logic         fab_r_push;
  logic [130:0] fab_r_data;
  logic         fab_r_full;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Root gates. The reset controller, the FIFO pointers and synchronizers,
  // the ingress input register, rast_ready and the status outputs stay on
  // the free clocks; everything else of a domain is below its root gate. A
  // unit's busy term is set whenever clocking it would change a register
  // with no wake input, so closing the gate changes no cycle at a port.
  // Every term and the gate's reset input is a register that drives the root
  // gate alone and holds exactly the value of the signal it stands for, so
  // the enable paths see no fan-out tree.
  assign gpu_root_en = (gpu_root_wake | input_wake | r_wake | b_wake)
                     | (ingress_busy | record_busy | id_store_busy)
                     | (resolve_busy | replay_busy | bitmap_busy);

  vsr_clock_gate u_gpu_root_gate (
    .clk         (gpu_clk),
    .reset       (gpu_root_reset),
    .enable      (gpu_root_en),
    .test_enable (scan_en),
    .gated_clk   (gpu_gated_clk)
  );

  // the responses enter straight from the port, so a response in the first
  // cycle after idle is taken at the same edge as with a free clock
  assign fabric_root_en = (axi_bvalid | axi_rvalid)
                        | (fabric_root_wake | manager_busy)
                        | (aw_wake | w_wake | ar_wake);

  vsr_clock_gate u_fabric_root_gate (
    .clk         (fabric_clk),
    .reset       (fabric_root_reset),
    .enable      (fabric_root_en),
    .test_enable (scan_en),
    .gated_clk   (fabric_gated_clk)
  );

  vsr_reset_ctrl u_reset_ctrl (
    .gpu_clk           (gpu_clk),
    .gpu_rst_n         (gpu_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .scan_mode         (scan_mode),
    .gpu_reset         (gpu_reset),
    .link_run          (link_run),
    .fabric_reset      (fabric_reset),
    .fabric_drain      (fabric_drain),
    .fabric_drained    (fabric_drained),
    .fabric_link_run   (fabric_link_run),
    .gpu_root_reset    (gpu_root_reset),
    .gpu_root_wake     (gpu_root_wake),
    .fabric_root_reset (fabric_root_reset),
    .fabric_root_wake  (fabric_root_wake)
  );

  vsr_ingress #(.PRIMS(PRIMS)) u_ingress (
    .gpu_clk        (gpu_clk),
    .gpu_gated_clk  (gpu_gated_clk),
    .gpu_reset      (gpu_reset),
    .scan_en        (scan_en),
    .link_run       (link_run),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .rast_data      (rast_data),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_slot        (op_slot),
    .op_seq         (op_seq),
    .op_z0          (op_z0),
    .op_dzdx        (op_dzdx),
    .op_dzdy        (op_dzdy),
    .op_mask        (op_mask),
    .op_row         (op_row),
    .op_clear_depth (op_clear_depth),
    .op_depth_func  (op_depth_func),
    .record_idle    (record_idle),
    .id_wr_en       (id_wr_en),
    .id_wr_slot     (id_wr_slot),
    .id_wr_seq      (id_wr_seq),
    .id_wr_id       (id_wr_id),
    .id_flush_en    (id_flush_en),
    .id_flush_slot  (id_flush_slot),
    .end_valid      (end_valid),
    .end_ready      (end_ready),
    .end_slot       (end_slot),
    .end_addr       (end_addr),
    .end_headers    (end_headers),
    .end_status     (end_status),
    .end_epoch      (end_epoch),
    .slot_release   (slot_release),
    .release_slot   (release_slot),
    .resolve_idle   (resolve_idle),
    .err_resolve    (err_resolve),
    .rq_valid       (rq_valid),
    .rq_addr        (rq_addr),
    .rq_attr        (rq_attr),
    .rq_epoch       (rq_epoch),
    .rq_pop         (rq_pop),
    .lock_addr      (lock_addr),
    .lock_epoch     (lock_epoch),
    .lock_queued    (lock_queued),
    .resolved_count (resolved_count),
    .replay_idle    (replay_idle),
    .err_replay     (err_replay),
    .sts_idle       (sts_idle),
    .sts_error      (sts_error),
    .in_wake        (input_wake),
    .ingress_busy   (ingress_busy)
  );

  vsr_plane u_plane (
    .gpu_clk      (gpu_gated_clk),
    .gpu_reset    (gpu_reset),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_z0        (op_z0),
    .op_dzdx      (op_dzdx),
    .op_dzdy      (op_dzdy),
    .plane_z0     (plane_z0),
    .plane_dzdx   (plane_dzdx),
    .plane_dzdy   (plane_dzdy),
    .plane_offset (plane_offset)
  );

  vsr_record u_record (
    .gpu_clk        (gpu_gated_clk),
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
    .busy           (record_busy)
  );

  vsr_tile_store u_tile_store (
    .gpu_clk        (gpu_gated_clk),
    .gpu_reset      (gpu_reset),
    .scan_en        (scan_en),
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
    .res_rd_en      (res_rd_en),
    .res_rd_slot    (res_rd_slot),
    .res_rd_row     (res_rd_row),
    .ts_res_tag     (ts_res_tag)
  );

  vsr_id_store #(.PRIMS(PRIMS)) u_id_store (
    .gpu_clk       (gpu_gated_clk),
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
    .busy          (id_store_busy)
  );

  vsr_resolve #(.PRIMS(PRIMS)) u_resolve (
    .gpu_clk        (gpu_gated_clk),
    .gpu_reset      (gpu_reset),
    .scan_en        (scan_en),
    .link_run       (link_run),
    .end_valid      (end_valid),
    .end_ready      (end_ready),
    .end_slot       (end_slot),
    .end_addr       (end_addr),
    .end_headers    (end_headers),
    .end_status     (end_status),
    .end_epoch      (end_epoch),
    .end_landed     (end_landed),
    .slot_release   (slot_release),
    .release_slot   (release_slot),
    .resolve_idle   (resolve_idle),
    .resolve_busy   (resolve_busy),
    .err_resolve    (err_resolve),
    .res_rd_en      (res_rd_en),
    .res_rd_slot    (res_rd_slot),
    .res_rd_row     (res_rd_row),
    .ts_res_tag     (ts_res_tag),
    .id_rd_en       (id_rd_en),
    .id_rd_slot     (id_rd_slot),
    .id_rd_row      (id_rd_row),
    .id_rd_data     (id_rd_data),
    .lock_addr      (lock_addr),
    .lock_epoch     (lock_epoch),
    .lock_queued    (lock_queued),
    .lock_running   (lock_running),
    .resolved_count (resolved_count),
    .bm_clear       (bm_clear),
    .bm_set_valid   (bm_set_valid),
    .bm_set_index   (bm_set_index),
    .bm_bits        (bm_bits),
    .aw_push        (aw_push),
    .aw_data        (aw_data),
    .aw_full        (aw_full),
    .w_push         (w_push),
    .w_data         (w_data),
    .w_full         (w_full),
    .b_pop          (b_pop),
    .b_data         (b_data),
    .b_empty        (b_empty)
  );

  vsr_bitmap #(.PRIMS(PRIMS)) u_bitmap (
    .gpu_clk      (gpu_gated_clk),
    .gpu_reset    (gpu_reset),
    .scan_en      (scan_en),
    .bm_clear     (bm_clear),
    .bm_set_valid (bm_set_valid),
    .bm_set_index (bm_set_index),
    .bm_bits      (bm_bits),
    .busy         (bitmap_busy)
  );

  vsr_replay #(.PRIMS(PRIMS)) u_replay (
    .gpu_clk        (gpu_gated_clk),
    .gpu_reset      (gpu_reset),
    .scan_en        (scan_en),
    .link_run       (link_run),
    .rq_valid       (rq_valid),
    .rq_addr        (rq_addr),
    .rq_attr        (rq_attr),
    .rq_epoch       (rq_epoch),
    .rq_pop         (rq_pop),
    .lock_addr      (lock_addr),
    .lock_epoch     (lock_epoch),
    .lock_running   (lock_running),
    .resolved_count (resolved_count),
    .replay_idle    (replay_idle),
    .replay_busy    (replay_busy),
    .err_replay     (err_replay),
    .ar_push        (ar_push),
    .ar_data        (ar_data),
    .ar_full        (ar_full),
    .r_pop          (r_pop),
    .r_data         (r_data),
    .r_empty        (r_empty),
    .shd_valid      (shd_valid),
    .shd_ready      (shd_ready),
    .shd_data       (shd_data),
    .shd_kind       (shd_kind),
    .shd_last       (shd_last),
    .shd_abort      (shd_abort)
  );

  // crossings
  vsr_async_fifo #(.WIDTH(38), .DEPTH(4)) u_aw_fifo (
    .wr_clk       (gpu_clk),
    .wr_gated_clk (gpu_gated_clk),
    .wr_run       (link_run),
    .wr_push      (aw_push),
    .wr_data      (aw_data),
    .wr_full      (aw_full),
    .rd_clk       (fabric_clk),
    .rd_run       (fabric_link_run),
    .rd_pop       (fab_aw_pop),
    .rd_data      (fab_aw_data),
    .rd_empty     (fab_aw_empty),
    .rd_wake      (aw_wake),
    .scan_en      (scan_en)
  );

  vsr_async_fifo #(.WIDTH(132), .DEPTH(16)) u_w_fifo (
    .wr_clk       (gpu_clk),
    .wr_gated_clk (gpu_gated_clk),
    .wr_run       (link_run),
    .wr_push      (w_push),
    .wr_data      (w_data),
    .wr_full      (w_full),
    .rd_clk       (fabric_clk),
    .rd_run       (fabric_link_run),
    .rd_pop       (fab_w_pop),
    .rd_data      (fab_w_data),
    .rd_empty     (fab_w_empty),
    .rd_wake      (w_wake),
    .scan_en      (scan_en)
  );

  vsr_async_fifo #(.WIDTH(2), .DEPTH(4)) u_b_fifo (
    .wr_clk       (fabric_clk),
    .wr_gated_clk (fabric_gated_clk),
    .wr_run       (fabric_link_run),
    .wr_push      (fab_b_push),
    .wr_data      (fab_b_data),
    .wr_full      (fab_b_full),
    .rd_clk       (gpu_clk),
    .rd_run       (link_run),
    .rd_pop       (b_pop),
    .rd_data      (b_data),
    .rd_empty     (b_empty),
    .rd_wake      (b_wake),
    .scan_en      (scan_en)
  );

  vsr_async_fifo #(.WIDTH(38), .DEPTH(4)) u_ar_fifo (
    .wr_clk       (gpu_clk),
    .wr_gated_clk (gpu_gated_clk),
    .wr_run       (link_run),
    .wr_push      (ar_push),
    .wr_data      (ar_data),
    .wr_full      (ar_full),
    .rd_clk       (fabric_clk),
    .rd_run       (fabric_link_run),
    .rd_pop       (fab_ar_pop),
    .rd_data      (fab_ar_data),
    .rd_empty     (fab_ar_empty),
    .rd_wake      (ar_wake),
    .scan_en      (scan_en)
  );

  vsr_async_fifo #(.WIDTH(131), .DEPTH(16)) u_r_fifo (
    .wr_clk       (fabric_clk),
    .wr_gated_clk (fabric_gated_clk),
    .wr_run       (fabric_link_run),
    .wr_push      (fab_r_push),
    .wr_data      (fab_r_data),
    .wr_full      (fab_r_full),
    .rd_clk       (gpu_clk),
    .rd_run       (link_run),
    .rd_pop       (r_pop),
    .rd_data      (r_data),
    .rd_empty     (r_empty),
    .rd_wake      (r_wake),
    .scan_en      (scan_en)
  );

  vsr_axi_manager u_axi_manager (
    .fabric_clk      (fabric_gated_clk),
    .fabric_reset    (fabric_reset),
    .scan_en         (scan_en),
    .fabric_link_run (fabric_link_run),
    .fabric_drain    (fabric_drain),
    .fabric_drained  (fabric_drained),
    .manager_busy    (manager_busy),
    .aw_pop          (fab_aw_pop),
    .aw_data         (fab_aw_data),
    .aw_empty        (fab_aw_empty),
    .w_pop           (fab_w_pop),
    .w_data          (fab_w_data),
    .w_empty         (fab_w_empty),
    .b_push          (fab_b_push),
    .b_data          (fab_b_data),
    .b_full          (fab_b_full),
    .ar_pop          (fab_ar_pop),
    .ar_data         (fab_ar_data),
    .ar_empty        (fab_ar_empty),
    .r_push          (fab_r_push),
    .r_data          (fab_r_data),
    .r_full          (fab_r_full),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );
