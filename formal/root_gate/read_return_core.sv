module read_return_core (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         ar_push,
  input  logic [37:0]  ar_data,
  output logic         ar_full,
  input  logic         r_pop,
  output logic         r_empty,

  input  logic         fab_aw_empty,
  input  logic [37:0]  fab_aw_data,
  input  logic         fab_w_empty,
  input  logic [131:0] fab_w_data,
  input  logic         fab_b_full,
  input  logic         aw_wake,
  input  logic         w_wake,

  input  logic         axi_awready,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         gpu_reset,
  output logic         link_run,
  output logic         gpu_root_reset,
  output logic         gpu_root_wake
);

  logic fabric_reset;
  logic fabric_drain;
  logic fabric_drained;
  logic fabric_link_run;
  logic fabric_root_reset;
  logic fabric_root_wake;
  logic fabric_gated_clk;
  logic fabric_root_en;
  logic manager_busy;
  logic ar_wake;

  logic         fab_ar_pop;
  logic [37:0]  fab_ar_data;
  logic         fab_ar_empty;
  logic         fab_r_push;
  logic [130:0] fab_r_data;
  logic         fab_r_full;

  vsr_reset_ctrl u_reset_ctrl (
    .gpu_clk           (gpu_clk),
    .gpu_rst_n         (gpu_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .scan_mode         (1'b0),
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

  // fabric root gate, as in otley_vsr
  assign fabric_root_en = (axi_bvalid | axi_rvalid)
                        | (fabric_root_wake | manager_busy)
                        | (aw_wake | w_wake | ar_wake);

  vsr_clock_gate u_fabric_root_gate (
    .clk         (fabric_clk),
    .reset       (fabric_root_reset),
    .enable      (fabric_root_en),
    .test_enable (1'b0),
    .gated_clk   (fabric_gated_clk)
  );

  // The AR words are written on the free gpu clock, because the gpu root gate
  // is open in every cycle with a push (replay_cover proves it).
  vsr_async_fifo #(.WIDTH(38), .DEPTH(4)) u_ar_fifo (
    .wr_clk       (gpu_clk),
    .wr_gated_clk (gpu_clk),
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
    .scan_en      (1'b0)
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
    .rd_data      (),
    .rd_empty     (r_empty),
    .rd_wake      (),
    .scan_en      (1'b0)
  );

  vsr_axi_manager u_axi_manager (
    .fabric_clk      (fabric_gated_clk),
    .fabric_reset    (fabric_reset),
    .scan_en         (1'b0),
    .fabric_link_run (fabric_link_run),
    .fabric_drain    (fabric_drain),
    .fabric_drained  (fabric_drained),
    .manager_busy    (manager_busy),
    .aw_pop          (),
    .aw_data         (fab_aw_data),
    .aw_empty        (fab_aw_empty),
    .w_pop           (),
    .w_data          (fab_w_data),
    .w_empty         (fab_w_empty),
    .b_push          (),
    .b_data          (),
    .b_full          (fab_b_full),
    .ar_pop          (fab_ar_pop),
    .ar_data         (fab_ar_data),
    .ar_empty        (fab_ar_empty),
    .r_push          (fab_r_push),
    .r_data          (fab_r_data),
    .r_full          (fab_r_full),
    .axi_awvalid     (),
    .axi_awready     (axi_awready),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_wvalid      (),
    .axi_wready      (axi_wready),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_wlast       (),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

endmodule
