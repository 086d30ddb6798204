module read_return (
  input          gpu_clk,
  input          fabric_clk,
  input          gpu_rst_n,
  input          fabric_rst_n,
  input          ar_push,
  input  [37:0]  ar_data,
  input          r_pop,
  input          fab_aw_empty,
  input  [37:0]  fab_aw_data,
  input          fab_w_empty,
  input  [131:0] fab_w_data,
  input          fab_b_full,
  input          aw_wake,
  input          w_wake,
  input          axi_awready,
  input          axi_wready,
  input          axi_bvalid,
  input  [1:0]   axi_bresp,
  input          axi_arready,
  input          axi_rvalid,
  input  [127:0] axi_rdata,
  input  [1:0]   axi_rresp,
  input          axi_rlast
);

  wire       ar_full;
  wire       r_empty;
  wire       axi_arvalid;
  wire [7:0] axi_arlen;
  wire       axi_rready;
  wire       gpu_reset;
  wire       link_run;
  wire       gpu_root_reset;
  wire       gpu_root_wake;

  read_return_core u_core (
    .gpu_clk        (gpu_clk),
    .gpu_rst_n      (gpu_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .ar_push        (ar_push),
    .ar_data        (ar_data),
    .ar_full        (ar_full),
    .r_pop          (r_pop),
    .r_empty        (r_empty),
    .fab_aw_empty   (fab_aw_empty),
    .fab_aw_data    (fab_aw_data),
    .fab_w_empty    (fab_w_empty),
    .fab_w_data     (fab_w_data),
    .fab_b_full     (fab_b_full),
    .aw_wake        (aw_wake),
    .w_wake         (w_wake),
    .axi_awready    (axi_awready),
    .axi_wready     (axi_wready),
    .axi_bvalid     (axi_bvalid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arlen      (axi_arlen),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .gpu_reset      (gpu_reset),
    .link_run       (link_run),
    .gpu_root_reset (gpu_root_reset),
    .gpu_root_wake  (gpu_root_wake)
  );

  // clock edges
  reg gpu_clk_last = 1'b1;
  reg fabric_clk_last = 1'b1;
  wire gpu_rise = gpu_clk && !gpu_clk_last;
  wire fabric_rise = fabric_clk && !fabric_clk_last;

  always @($global_clock) begin
    gpu_clk_last <= gpu_clk;
    fabric_clk_last <= fabric_clk;
  end

  // gpu_clk at 909 ps and fabric_clk at 1,250 ps: one or two gpu edges in
  // every fabric cycle
  reg [1:0] gpu_edges = 2'd0;

  always @($global_clock) begin
    if (fabric_rise) begin
      gpu_edges <= 2'd0;
    end else if (gpu_rise) begin
      gpu_edges <= gpu_edges + 2'd1;
    end
  end

  always @* begin
    assume (!fabric_rise || gpu_edges != 2'd0 || gpu_rise);
    assume (!gpu_rise || gpu_edges <= 2'd1);
  end

  // resets: both together at power-up, and every assertion at least 10 ns
  // long, which is at least 10 gpu_clk and 7 fabric_clk edges
  reg gpu_rst_n_last = 1'b0;
  reg fabric_rst_n_last = 1'b0;
  reg [3:0] gpu_low_gpu = 4'd0;
  reg [3:0] gpu_low_fabric = 4'd0;
  reg [3:0] fabric_low_gpu = 4'd0;
  reg [3:0] fabric_low_fabric = 4'd0;
  reg powered = 1'b0;

  always @($global_clock) begin
    gpu_rst_n_last <= gpu_rst_n;
    fabric_rst_n_last <= fabric_rst_n;
    if (gpu_rst_n) begin
      gpu_low_gpu <= 4'd0;
      gpu_low_fabric <= 4'd0;
    end else begin
      if (gpu_rise && gpu_low_gpu != 4'd15) gpu_low_gpu <= gpu_low_gpu + 4'd1;
      if (fabric_rise && gpu_low_fabric != 4'd15) gpu_low_fabric <= gpu_low_fabric + 4'd1;
    end
    if (fabric_rst_n) begin
      fabric_low_gpu <= 4'd0;
      fabric_low_fabric <= 4'd0;
    end else begin
      if (gpu_rise && fabric_low_gpu != 4'd15) fabric_low_gpu <= fabric_low_gpu + 4'd1;
      if (fabric_rise && fabric_low_fabric != 4'd15) fabric_low_fabric <= fabric_low_fabric + 4'd1;
    end
    if (gpu_rst_n && fabric_rst_n) begin
      powered <= 1'b1;
    end
  end

  always @* begin
    if (!powered) begin
      assume (gpu_rst_n == fabric_rst_n);
    end
    if (gpu_rst_n && !gpu_rst_n_last) begin
      assume (gpu_low_gpu >= 4'd10 && gpu_low_fabric >= 4'd7);
    end
    if (fabric_rst_n && !fabric_rst_n_last) begin
      assume (fabric_low_gpu >= 4'd10 && fabric_low_fabric >= 4'd7);
    end
  end

  // AXI4 subordinate: a beat only for an address it has taken, and nothing
  // kept over its reset
  reg [5:0] beats_due = 6'd0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      beats_due <= 6'd0;
    end else begin
      beats_due <= beats_due + ((axi_arvalid && axi_arready) ? {4'd0, axi_arlen[1:0]} + 6'd1 : 6'd0)
                   - ((axi_rvalid && axi_rready) ? 6'd1 : 6'd0);
    end
  end

  always @* begin
    assume (!axi_rvalid || (fabric_rst_n && beats_due != 6'd0));
  end

  // the gpu side: beats owed at the R FIFO, and a gpu reset that starts while
  // the link runs, both as in the gpu-side proof
  reg [5:0] owed = 6'd0;
  reg stale_seen = 1'b0;
  reg armed = 1'b0;
  wire ar_accept = link_run && ar_push && !ar_full;
  wire r_accept = link_run && r_pop && !r_empty;
  wire stale = (stale_seen || gpu_reset) && link_run;

  always @(posedge gpu_clk) begin
    if (!link_run) begin
      owed <= 6'd0;
    end else begin
      owed <= owed + (ar_accept ? {4'd0, ar_data[1:0]} + 6'd1 : 6'd0) - (r_accept ? 6'd1 : 6'd0);
    end
    stale_seen <= stale;
    if (powered && gpu_reset && !link_run) begin
      armed <= 1'b1;
    end
  end

  always @* begin
    if (armed) begin
`ifdef READ_RETURN
      assert (!(link_run && !gpu_reset && !r_empty) || owed != 6'd0);
`else
      assert (!stale || gpu_reset);
      assert (gpu_root_reset == gpu_reset && gpu_root_wake == !link_run);
`endif
    end
  end

  // the link comes up after power-up, so the checks above are armed
  always @* begin
    cover (armed && !gpu_reset && link_run);
  end

endmodule
