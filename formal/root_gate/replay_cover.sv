module replay_cover #(
  parameter int PRIMS = 512
) (
  input  logic         gpu_clk,
  input  logic         reset_next,
  input  logic         link_next,
  input  logic         rast_valid,
  input  logic [127:0] rast_data,
  input  logic         record_idle,
  input  logic         end_ready,
  input  logic         slot_release,
  input  logic         release_slot,
  input  logic         resolve_idle,
  input  logic         err_resolve,
  input  logic [39:0]  lock_addr,
  input  logic [3:0]   lock_epoch,
  input  logic [3:0]   resolved_count,
  input  logic         ar_full,
  input  logic         r_empty,
  input  logic [130:0] r_data,
  input  logic         shd_ready,
  input  logic         other_terms
);

  // reset controller outputs
  // Each copy is loaded from the same next value as the signal it stands for,
  // as in vsr_reset_ctrl, and the first cycle is a reset cycle.
  logic gpu_reset = 1'b1;
  logic gpu_root_reset = 1'b1;
  logic link_run = 1'b0;
  logic gpu_root_wake = 1'b1;

  always_ff @(posedge gpu_clk) begin
    gpu_reset <= reset_next;
    gpu_root_reset <= reset_next;
    link_run <= link_next;
    gpu_root_wake <= !link_next;
  end

  // root gate
  logic gpu_gated_clk;
  logic gpu_root_en;
  logic input_wake;
  logic ingress_busy;
  logic replay_busy;

  assign gpu_root_en = gpu_root_wake | input_wake | ingress_busy | replay_busy | other_terms;

  vsr_clock_gate u_gpu_root_gate (
    .clk         (gpu_clk),
    .reset       (gpu_root_reset),
    .enable      (gpu_root_en),
    .test_enable (1'b0),
    .gated_clk   (gpu_gated_clk)
  );

  // units
  logic         rq_valid;
  logic [39:0]  rq_addr;
  logic [39:0]  rq_attr;
  logic [3:0]   rq_epoch;
  logic         rq_pop;
  logic         replay_idle;
  logic         err_replay;
  logic         ar_push;
  logic [37:0]  ar_data;
  logic         r_pop;

  vsr_ingress #(.PRIMS(PRIMS)) u_ingress (
    .gpu_clk        (gpu_clk),
    .gpu_gated_clk  (gpu_gated_clk),
    .gpu_reset      (gpu_reset),
    .scan_en        (1'b0),
    .link_run       (link_run),
    .rast_valid     (rast_valid),
    .rast_ready     (),
    .rast_data      (rast_data),
    .op_valid       (),
    .op_kind        (),
    .op_slot        (),
    .op_seq         (),
    .op_z0          (),
    .op_dzdx        (),
    .op_dzdy        (),
    .op_mask        (),
    .op_row         (),
    .op_clear_depth (),
    .op_depth_func  (),
    .record_idle    (record_idle),
    .id_wr_en       (),
    .id_wr_slot     (),
    .id_wr_seq      (),
    .id_wr_id       (),
    .id_flush_en    (),
    .id_flush_slot  (),
    .end_valid      (),
    .end_ready      (end_ready),
    .end_slot       (),
    .end_addr       (),
    .end_headers    (),
    .end_status     (),
    .end_epoch      (),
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
    .lock_queued    (),
    .resolved_count (resolved_count),
    .replay_idle    (replay_idle),
    .err_replay     (err_replay),
    .sts_idle       (),
    .sts_error      (),
    .in_wake        (input_wake),
    .ingress_busy   (ingress_busy)
  );

  vsr_replay #(.PRIMS(PRIMS)) u_replay (
    .gpu_clk        (gpu_gated_clk),
    .gpu_reset      (gpu_reset),
    .scan_en        (1'b0),
    .link_run       (link_run),
    .rq_valid       (rq_valid),
    .rq_addr        (rq_addr),
    .rq_attr        (rq_attr),
    .rq_epoch       (rq_epoch),
    .rq_pop         (rq_pop),
    .lock_addr      (lock_addr),
    .lock_epoch     (lock_epoch),
    .lock_running   (),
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
    .shd_valid      (),
    .shd_ready      (shd_ready),
    .shd_data       (),
    .shd_kind       (),
    .shd_last       (),
    .shd_abort      ()
  );

  // beats owed to the gpu half of the R FIFO
  // Counted at the FIFO's own pointers on the free clock: a read is owed from
  // the push of its AR word and a beat is paid by each pop. Both halves are
  // cleared while link_run is 0.
  logic       ar_accept;
  logic       r_accept;
  logic [5:0] owed = 6'd0;

  assign ar_accept = link_run && ar_push && !ar_full;
  assign r_accept = link_run && r_pop && !r_empty;

  always_ff @(posedge gpu_clk) begin
    if (!link_run) begin
      owed <= 6'd0;
    end else begin
      owed <= owed + (ar_accept ? 6'(ar_data[1:0]) + 6'd1 : 6'd0) - (r_accept ? 6'd1 : 6'd0);
    end
  end

  // a gpu reset that starts while the link runs lasts until the link has stopped
  logic stale;
  logic stale_seen = 1'b0;

  assign stale = (stale_seen || gpu_reset) && link_run;

  always_ff @(posedge gpu_clk) begin
    stale_seen <= stale;
  end

  // input rules
  always_comb begin
    assume (!(link_run && !gpu_reset && !r_empty && owed == 6'd0));
    assume (!stale || gpu_reset);
  end

  // the replay term is covered by the reset input and the other terms
  always_comb begin
    assert (!replay_busy || gpu_root_reset || gpu_root_wake || input_wake || ingress_busy);
  end

  // an AR word is written into the FIFO below an open root gate
  always_comb begin
    assert (!ar_push || gpu_root_en);
  end

  // cases the proof must reach: a replay's end, normal and aborted, and
  // its last beats in flight after the command has ended
  logic started = 1'b0;

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset) begin
      started <= 1'b0;
    end else if (u_replay.start) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    cover (started && u_replay.finish && !u_replay.aborting);
    cover (started && u_replay.finish && u_replay.aborting);
    cover (started && replay_busy && !u_replay.cmd_active);
  end

  // helpers: the owed count is the replay credit count, and ingress marks a
  // replay running until it is idle
  logic checked = 1'b0;

  always_ff @(posedge gpu_clk) begin
    checked <= 1'b1;
  end

  always_comb begin
    assert (checked || (gpu_reset && gpu_root_reset && !link_run && gpu_root_wake && owed == 6'd0 && !stale_seen));
    if (checked) begin
      assert (gpu_root_reset == gpu_reset && gpu_root_wake == !link_run);
      assert (!(link_run && !stale) || owed == 6'(u_replay.outstanding));
      assert (!u_ingress.running || ingress_busy);
      assert (replay_idle || u_ingress.running);
    end
  end

endmodule
