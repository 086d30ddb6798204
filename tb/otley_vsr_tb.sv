`timescale 1ns/1ps

module otley_vsr_tb;

  // minimum length of either reset, in cycles of the slower clock
  localparam int RESET_CYCLES = 8;
  localparam int FABRIC_PERIOD_PS = 1250;

  localparam int STIM_SIZE = 65536;
  localparam int IMAGE_SIZE = 32768;
  localparam int PRELOAD_SIZE = 4096;
  localparam int WATCHDOG_NS = 400000;
  localparam int STEP_LIMIT = 200000;
  localparam int IDLE_SETTLE = 8;

  // the derivative at PRIMS = 2,048 has its own cases
`ifdef OTLEY_VSR_2K
  localparam string CASES = "tests/cases/2k/";
`else
  localparam string CASES = "tests/cases/";
`endif

  // stimulus operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_GAP = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_CHECK_ERROR = 8'h04;
  localparam logic [7:0] OP_SHADER = 8'h05;
  localparam logic [7:0] OP_MEMORY = 8'h06;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h07;
  localparam logic [7:0] OP_READ_ERROR = 8'h08;
  localparam logic [7:0] OP_EPISODE = 8'h09;
  localparam logic [7:0] OP_RESET = 8'h0A;
  localparam logic [7:0] OP_RECOVER = 8'h0B;
  localparam logic [7:0] OP_AW_BLOCK = 8'h0C;
  localparam logic [7:0] OP_FOLLOW = 8'h0D;
  localparam logic [7:0] OP_STALL_CHECK = 8'h0E;
  localparam logic [7:0] OP_SLOW_READ = 8'h0F;
  localparam logic [7:0] OP_FABRIC_CLOCK = 8'h10;
  localparam logic [7:0] OP_SLOW_WRITE = 8'h11;
  localparam logic [7:0] OP_RETURN_LIMIT = 8'h12;
  localparam logic [7:0] OP_WAKE = 8'h13;
  localparam logic [7:0] OP_AW_STREAK = 8'h14;
  localparam logic [7:0] OP_RESET_SHAPE = 8'h15;
  localparam logic [7:0] OP_QUIET = 8'h16;

  localparam logic [3:0] TRIGGER_NOW = 4'd0;
  localparam logic [3:0] TRIGGER_AW = 4'd1;
  localparam logic [3:0] TRIGGER_AR = 4'd2;
  localparam logic [3:0] TRIGGER_RAST = 4'd3;
  localparam logic [3:0] TRIGGER_BACK = 4'd4;

  // a second reset timed from the end of the first, or from the link coming back
  localparam int FOLLOW_IDLE = 0;
  localparam int FOLLOW_ARMED = 1;
  localparam int FOLLOW_COUNT = 2;
  localparam int FOLLOW_FIRED = 3;
  localparam int LINK_IDLE = 0;
  localparam int LINK_DOWN = 1;
  localparam int LINK_RISE = 2;
  localparam int LINK_UP = 3;

  // gpu cycles from the second reset's assertion until the idle block shows sts_idle again:
  // the longest handshake of the specification, 38 fabric and 4 gpu cycles, plus the
  // 7-cycle hold of a level that the first reset has just changed
  localparam int FOLLOW_RECOVERY_LIMIT = 70;

  logic gpu_clk;
  logic gpu_strobe;
  logic fabric_clk;
  logic fabric_strobe;
  logic gpu_rst_n;
  logic fabric_rst_n;

  logic         rast_valid;
  logic         rast_ready;
  logic [127:0] rast_data;
  logic         shd_valid;
  logic         shd_ready;
  logic [95:0]  shd_data;
  logic         shd_kind;
  logic         shd_last;
  logic         shd_abort;
  logic         sts_idle;
  logic         sts_error;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [7:0]   scan_out;

  // settings that the stimulus changes
  logic [103:0] memory_knobs;
  logic [80:0]  write_error;
  logic [79:0]  read_error;
  logic [79:0]  aw_block;
  logic [95:0]  slow_read;
  logic [96:0]  slow_write;
  logic [7:0]   stall_percent;
  logic [7:0]   episode;

  // the transfer that a wake episode is about, for the root gate bench: 1 rasterizer
  // beat, 2 B response, 3 R beat
  logic [1:0]   wake_kind;

  string test;
  string folder;
  int gpu_period_ps;
  int fabric_period_ps;

`ifdef OTLEY_VSR_2K
  otley_vsr_2k dut (
`else
  otley_vsr dut (
`endif
    .gpu_clk      (gpu_clk),
    .gpu_rst_n    (gpu_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .rast_valid   (rast_valid),
    .rast_ready   (rast_ready),
    .rast_data    (rast_data),
    .shd_valid    (shd_valid),
    .shd_ready    (shd_ready),
    .shd_data     (shd_data),
    .shd_kind     (shd_kind),
    .shd_last     (shd_last),
    .shd_abort    (shd_abort),
    .sts_idle     (sts_idle),
    .sts_error    (sts_error),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  vsr_tb_memory u_memory (
    .clk         (fabric_clk),
    .strobe      (fabric_strobe),
    .rst_n       (fabric_rst_n),
    .awvalid     (axi_awvalid),
    .awready     (axi_awready),
    .awaddr      (axi_awaddr),
    .awlen       (axi_awlen),
    .wvalid      (axi_wvalid),
    .wready      (axi_wready),
    .wdata       (axi_wdata),
    .wstrb       (axi_wstrb),
    .wlast       (axi_wlast),
    .bvalid      (axi_bvalid),
    .bready      (axi_bready),
    .bresp       (axi_bresp),
    .arvalid     (axi_arvalid),
    .arready     (axi_arready),
    .araddr      (axi_araddr),
    .arlen       (axi_arlen),
    .rvalid      (axi_rvalid),
    .rready      (axi_rready),
    .rdata       (axi_rdata),
    .rresp       (axi_rresp),
    .rlast       (axi_rlast),
    .knobs       (memory_knobs),
    .write_error (write_error),
    .read_error  (read_error),
    .aw_block    (aw_block),
    .slow_read   (slow_read),
    .slow_write  (slow_write)
  );

  vsr_tb_axi_checker u_axi_checker (
    .strobe  (fabric_strobe),
    .rst_n   (fabric_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  vsr_tb_shader_sink u_sink (
    .clk           (gpu_clk),
    .strobe        (gpu_strobe),
    .rst_n         (gpu_rst_n),
    .shd_valid     (shd_valid),
    .shd_ready     (shd_ready),
    .shd_data      (shd_data),
    .shd_kind      (shd_kind),
    .shd_last      (shd_last),
    .shd_abort     (shd_abort),
    .stall_percent (stall_percent),
    .episode       (episode)
  );

  vsr_tb_reset_checker u_reset_checker (
    .gpu_strobe   (gpu_strobe),
    .gpu_rst_n    (gpu_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .rast_ready   (rast_ready),
    .shd_valid    (shd_valid),
    .sts_idle     (sts_idle)
  );

  task automatic fail(input string reason);
    $display("BENCH FAIL %s at %0t", reason, $time);
    $error("%s", reason);
  endtask

  // clocks, each with a strobe halfway through its low phase where the bench samples
  initial begin
    real period_ns;
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    gpu_period_ps = int'(period_ns * 1000.0);
    high_ps = gpu_period_ps / 2;
    low_ps = gpu_period_ps - high_ps;
    gpu_clk = 1'b0;
    gpu_strobe = 1'b0;
    #(real'(low_ps) / 1000.0);
    forever begin
      gpu_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      gpu_clk = 1'b0;
      #(real'(low_ps / 2) / 1000.0);
      gpu_strobe = 1'b1;
      #(real'(low_ps - low_ps / 2) / 1000.0);
      gpu_strobe = 1'b0;
    end
  end

  // The fabric clock starts at a phase that differs between runs. The stimulus can change
  // its period within the ratio to gpu_clk that the reset handshake allows.
  initial begin
    string name;
    int phase_ps;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    phase_ps = 0;
    for (int index = 0; index < name.len(); index++)
      phase_ps = (phase_ps * 31 + int'(name[index])) % FABRIC_PERIOD_PS;
    fabric_period_ps = FABRIC_PERIOD_PS;
    fabric_clk = 1'b0;
    fabric_strobe = 1'b0;
    #(real'(phase_ps + 100) / 1000.0);
    forever begin
      automatic int period_ps = fabric_period_ps;
      fabric_clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      fabric_clk = 1'b0;
      #(real'(period_ps / 4) / 1000.0);
      fabric_strobe = 1'b1;
      #(real'(period_ps - period_ps / 2 - period_ps / 4) / 1000.0);
      fabric_strobe = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  // reset pulses at the minimum length, optionally longer and skewed
  logic        reset_armed;
  logic        reset_fired;
  logic        reset_done;
  logic [1:0]  reset_which;
  logic [3:0]  reset_trigger;
  logic        reset_gpu_count;
  logic        reset_mid_cycle;
  int          reset_delay;
  int          reset_skew;
  int          reset_extra;
  logic [79:0] reset_range;

  // lengths and fabric_rst_n delay of the next reset in ps, 0 for the minimum length,
  // and the delay of a second fabric_rst_n after gpu_rst_n rises, 0 for none
  int          shape_gpu_ps;
  int          shape_fabric_ps;
  int          shape_offset_ps;
  int          shape_second_ps;

  task automatic pulse_shaped(input logic gpu, input logic fabric, input int gpu_length_ps, input int fabric_length_ps,
                              input int offset_ps);
    real gpu_start;
    real fabric_start;
    gpu_start = offset_ps < 0 ? real'(-offset_ps) / 1000.0 : 0.0;
    fabric_start = offset_ps > 0 ? real'(offset_ps) / 1000.0 : 0.0;
    fork
      if (gpu) begin
        #(gpu_start);
        gpu_rst_n = 1'b0;
        #(real'(gpu_length_ps) / 1000.0);
        gpu_rst_n = 1'b1;
      end
      if (fabric) begin
        #(fabric_start);
        fabric_rst_n = 1'b0;
        #(real'(fabric_length_ps) / 1000.0);
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  task automatic pulse(input logic gpu, input logic fabric, input int skew_cycles, input int extra);
    automatic int length_ps = (RESET_CYCLES + extra) * FABRIC_PERIOD_PS;
    pulse_shaped(gpu, fabric, length_ps, length_ps, skew_cycles * gpu_period_ps);
  endtask

  initial begin
    gpu_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    reset_armed = 1'b0;
    reset_fired = 1'b0;
    reset_done = 1'b0;
    #(real'(2 * RESET_CYCLES * FABRIC_PERIOD_PS) / 1000.0);
    fabric_rst_n = 1'b1;
    #(real'(3 * gpu_period_ps) / 1000.0);
    gpu_rst_n = 1'b1;
  end

  int trigger_count;

  // the fabric side is back when axi_bready rises again after a reset
  logic back_low;

  always @(posedge fabric_strobe) begin
    if (reset_armed && !reset_fired && trigger_count < 0 && fabric_rst_n) begin
      if ((reset_trigger == TRIGGER_AW && axi_awvalid && axi_awaddr >= reset_range[39:0] && axi_awaddr < reset_range[79:40])
          || (reset_trigger == TRIGGER_AR && axi_arvalid && axi_araddr >= reset_range[39:0] && axi_araddr < reset_range[79:40])
          || (reset_trigger == TRIGGER_BACK && axi_bready && back_low))
        trigger_count = reset_delay;
      back_low = !axi_bready;
    end
  end

  // a reset timed from the next rasterizer beat taken
  always @(posedge gpu_strobe) begin
    if (reset_armed && !reset_fired && trigger_count < 0 && reset_trigger == TRIGGER_RAST && rast_valid && rast_ready)
      trigger_count = reset_delay;
  end

  always @(posedge fabric_clk) begin
    if (reset_trigger != TRIGGER_NOW && !reset_gpu_count && trigger_count >= 0) begin
      if (trigger_count == 0)
        reset_fired = 1'b1;
      trigger_count--;
    end
  end

  always @(posedge gpu_clk) begin
    if ((reset_trigger == TRIGGER_NOW || reset_gpu_count) && trigger_count >= 0) begin
      if (trigger_count == 0)
        reset_fired = 1'b1;
      trigger_count--;
    end
  end

  // a write held back by aw_block is let go a little after the reset, because a gpu
  // reset must wait for the fabric side to drain it
  int unblock_count;
  int resets;

  // follow-up reset state
  int          follow_state;
  logic [1:0]  follow_which;
  logic        follow_from_release;
  int          follow_delay;
  int          follow_count;
  logic        follow_fire;
  int          link_state;
  logic        link_sign;
  realtime     released_at;
  realtime     link_up_at;
  realtime     follow_at;
  logic        recovery_watch;
  logic        recovery_low;

  always @(posedge reset_fired) begin
    resets++;
    // half a period after the counting edge, so that the reset falls inside a cycle
    if (reset_mid_cycle)
      #(real'((reset_trigger == TRIGGER_NOW || reset_gpu_count ? gpu_period_ps : fabric_period_ps) / 2) / 1000.0);
    reset_asserted_at = $realtime;
    if (shape_gpu_ps > 0)
      pulse_shaped(reset_which[0], reset_which[1], shape_gpu_ps, shape_fabric_ps, shape_offset_ps);
    else
      pulse(reset_which[0], reset_which[1], reset_skew, reset_extra);
    if (shape_second_ps > 0) begin
      late_delay_ps = shape_second_ps;
      late_length_ps = shape_fabric_ps;
      late_fire = 1'b1;
    end
    shape_gpu_ps = 0;
    shape_second_ps = 0;
    reset_released_at = $realtime;
    if (quiet_cycles > 0) begin
      quiet_left = quiet_cycles;
      quiet_busy = quiet_busy_next;
      quiet_risen = 1'b0;
      quiet_taken = QUIET_TAKEN_LIMIT;
      quiet_cycles = 0;
    end
    release_watch = 1'b1;
    reset_armed = 1'b0;
    reset_fired = 1'b0;
    unblock_count = 16;
    if (follow_state == FOLLOW_ARMED) begin
      released_at = $realtime;
      link_state = LINK_DOWN;
      link_sign = reset_which[0];
      if (follow_from_release) begin
        follow_state = FOLLOW_COUNT;
        follow_count = follow_delay;
      end
    end else begin
      reset_done = 1'b1;
    end
  end

  // The second fabric_rst_n of a shaped reset. The stimulus goes on from the release
  // of gpu_rst_n and does not wait for it.
  int   late_delay_ps;
  int   late_length_ps;
  logic late_fire;

  always @(posedge late_fire) begin
    #(real'(late_delay_ps) / 1000.0);
    resets++;
    fabric_rst_n = 1'b0;
    #(real'(late_length_ps) / 1000.0);
    fabric_rst_n = 1'b1;
    late_fire = 1'b0;
  end

  // follow-up reset
  // The link is back when rast_ready rises again after a gpu reset, or sts_idle after a
  // fabric reset of the idle block. The count runs in the second reset's own clock.

  task automatic follow_arm(input logic [127:0] data);
    follow_which = data[1:0];
    follow_from_release = data[4];
    follow_delay = int'(data[23:8]);
    follow_state = FOLLOW_ARMED;
    link_state = LINK_IDLE;
  endtask

  always @(posedge gpu_strobe) begin
    automatic logic sign = link_sign ? rast_ready : sts_idle;
    if (link_state == LINK_DOWN && !sign) begin
      link_state = LINK_RISE;
    end else if (link_state == LINK_RISE && sign && gpu_rst_n && fabric_rst_n) begin
      link_state = LINK_UP;
      link_up_at = $realtime;
      if (follow_state == FOLLOW_ARMED) begin
        follow_state = FOLLOW_COUNT;
        follow_count = follow_delay;
      end
    end
    if (follow_state == FOLLOW_COUNT && follow_which == 2'b01) begin
      if (follow_count == 0) begin
        follow_state = FOLLOW_FIRED;
        follow_fire = 1'b1;
      end else begin
        follow_count--;
      end
    end
  end

  always @(posedge fabric_strobe) begin
    if (follow_state == FOLLOW_COUNT && follow_which == 2'b10) begin
      if (follow_count == 0) begin
        follow_state = FOLLOW_FIRED;
        follow_fire = 1'b1;
      end else begin
        follow_count--;
      end
    end
  end

  always @(posedge follow_fire) begin
    automatic int period_ps = follow_which[0] ? gpu_period_ps : FABRIC_PERIOD_PS;
    automatic string name = follow_which[0] ? "gpu_rst_n" : "fabric_rst_n";
    automatic int from_release = int'(($realtime - released_at) * 1000.0) / period_ps;
    resets++;
    follow_at = $realtime;
    if (link_state == LINK_UP)
      $display("FOLLOW %s %0d cycles after release, %0d after the link returned", name, from_release,
               int'(($realtime - link_up_at) * 1000.0) / period_ps);
    else
      $display("FOLLOW %s %0d cycles after release, before the link returned", name, from_release);
    pulse(follow_which[0], follow_which[1], 0, 0);
    recovery_low = 1'b0;
    recovery_watch = 1'b1;
    follow_fire = 1'b0;
    follow_state = FOLLOW_IDLE;
    link_state = LINK_IDLE;
  end

  // The block was idle at the second reset, so sts_idle must fall and come back within
  // the handshake times of the specification. The stimulus resumes only then.
  always @(posedge gpu_strobe) begin
    if (recovery_watch) begin
      recovery_low = recovery_low || !sts_idle;
      if (recovery_low && sts_idle && gpu_rst_n && fabric_rst_n) begin
        recovery_watch = 1'b0;
        reset_done = 1'b1;
        $display("FOLLOW back %0d gpu cycles after the second reset fell",
                 int'(($realtime - follow_at) * 1000.0) / gpu_period_ps);
      end else if (int'(($realtime - follow_at) * 1000.0) / gpu_period_ps > FOLLOW_RECOVERY_LIMIT) begin
        recovery_watch = 1'b0;
        fail($sformatf("sts_idle not back %0d gpu cycles after the second reset fell", FOLLOW_RECOVERY_LIMIT));
      end
    end
  end

  // Idle block after a reset: once back, sts_idle stays and no port moves. A block
  // given work after the reset (busy) may drop sts_idle only as the status register
  // follows a rasterizer transfer, which a sample two strobes after the transfer sees.
  localparam int QUIET_TAKEN_LIMIT = 2;

  int   quiet_cycles;
  logic quiet_busy_next;
  logic quiet_busy;
  int   quiet_left;
  logic quiet_risen;
  int   quiet_taken;

  always @(posedge gpu_strobe) begin
    if (quiet_left > 0) begin
      quiet_left--;
      if (quiet_risen && !sts_idle && !(quiet_busy && quiet_taken < QUIET_TAKEN_LIMIT)) begin
        fail($sformatf("sts_idle fell again %0d gpu cycles after the reset rose, episode %0d",
                       gpu_cycles_since(reset_released_at), episode));
        quiet_left = 0;
      end else if (!quiet_busy && ((rast_ready && rast_valid) || shd_valid)) begin
        fail($sformatf("rasterizer or shader transfer at the idle block after the reset, episode %0d", episode));
        quiet_left = 0;
      end else if (quiet_left == 0 && !quiet_risen && !sts_idle) begin
        fail($sformatf("sts_idle not back %0d gpu cycles after the reset rose, episode %0d",
                       gpu_cycles_since(reset_released_at), episode));
      end
      quiet_risen = sts_idle && (quiet_risen || (gpu_rst_n && fabric_rst_n));
      quiet_taken = rast_valid && rast_ready ? 0 : quiet_taken + 1;
    end
  end

  always @(posedge fabric_strobe) begin
    if (quiet_left > 0 && !quiet_busy && fabric_rst_n && (axi_awvalid || axi_wvalid || axi_arvalid)) begin
      fail($sformatf("AXI4 request from the idle block after the reset, episode %0d", episode));
      quiet_left = 0;
    end
  end

  // return of the ports after a reset: rast_ready after a gpu reset, the first AXI4
  // request after a fabric reset, and sts_idle after either
  realtime     reset_asserted_at;
  realtime     reset_released_at;
  logic        release_watch;
  logic        ready_watch;
  logic        request_watch;
  logic        idle_watch;
  logic        idle_fallen;
  int          return_limit;

  always @(posedge release_watch) begin
    ready_watch = reset_which[0];
    request_watch = reset_which[1];
    idle_watch = 1'b1;
    idle_fallen = 1'b0;
    release_watch = 1'b0;
  end

  function automatic int gpu_cycles_since(input realtime moment);
    return int'(($realtime - moment) * 1000.0) / gpu_period_ps;
  endfunction

  always @(posedge gpu_strobe) begin
    if (ready_watch && gpu_rst_n && fabric_rst_n && rast_ready) begin
      ready_watch = 1'b0;
      $display("RETURN episode %0d: rast_ready %0d gpu cycles after gpu_rst_n rose, %0d after it fell", episode,
               gpu_cycles_since(reset_released_at), gpu_cycles_since(reset_asserted_at));
    end
    if (ready_watch && return_limit > 0 && gpu_cycles_since(reset_asserted_at) > return_limit) begin
      ready_watch = 1'b0;
      fail($sformatf("rast_ready not back %0d gpu cycles after gpu_rst_n fell, episode %0d", return_limit, episode));
    end
    idle_fallen = idle_fallen || !sts_idle;
    if (idle_watch && idle_fallen && gpu_rst_n && fabric_rst_n && sts_idle) begin
      idle_watch = 1'b0;
      $display("RETURN episode %0d: sts_idle %0d gpu cycles after the reset rose", episode,
               gpu_cycles_since(reset_released_at));
    end
  end

  always @(posedge fabric_strobe) begin
    if (request_watch && gpu_rst_n && fabric_rst_n && (axi_awvalid || axi_wvalid || axi_arvalid)) begin
      request_watch = 1'b0;
      $display("RETURN episode %0d: first AXI4 request %0d fabric cycles after fabric_rst_n rose", episode,
               int'(($realtime - reset_released_at) * 1000.0) / fabric_period_ps);
    end
  end

  // addresses queued behind a held AW leave in consecutive cycles once it is let go
  int   aw_streak;
  logic aw_follow;

  always @(posedge fabric_strobe) begin
    if (fabric_rst_n) begin
      if (aw_follow && !axi_awvalid)
        fail("a queued write address was not presented in the cycle after the previous AW transfer");
      aw_follow = 1'b0;
      if (axi_awvalid && axi_awready && aw_streak > 0) begin
        aw_streak--;
        aw_follow = aw_streak > 0;
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (unblock_count > 0) begin
      unblock_count--;
      if (unblock_count == 0)
        aw_block = '0;
    end
  end

  task automatic arm(input logic [127:0] data);
    reset_which = data[1:0];
    reset_gpu_count = data[2];
    reset_mid_cycle = data[3];
    reset_trigger = data[7:4];
    reset_delay = int'(data[23:8]);
    reset_skew = int'($signed(data[39:24]));
    reset_extra = int'(data[47:40]);
    reset_range = data[127:48];
    reset_done = 1'b0;
    back_low = 1'b0;
    reset_armed = 1'b1;
    trigger_count = reset_trigger == TRIGGER_NOW ? reset_delay : -1;
  endtask

  // samples of the block's gpu outputs, as the next edge will see them
  logic seen_ready;
  logic seen_error;
  int idle_run;
  longint valid_cycles;
  longint accepted;

  logic stall_check;

  always @(posedge gpu_strobe) begin
    if (stall_check && gpu_rst_n && rast_valid && !rast_ready)
      fail($sformatf("rasterizer stalled at step %0d where the stream must run at full rate", pc));
    seen_ready = rast_ready;
    seen_error = sts_error;
    idle_run = sts_idle && gpu_rst_n ? idle_run + 1 : 0;
    if (rast_valid) begin
      valid_cycles++;
      if (rast_ready)
        accepted++;
    end
  end

  // stimulus
  logic [135:0] stim [0:STIM_SIZE-1];
  logic [183:0] preload [0:PRELOAD_SIZE-1];
  logic [183:0] image [0:IMAGE_SIZE-1];
  int pc;
  logic running;
  logic sending;
  logic skipped;
  int timer;
  logic timing;
  int waited;

  function automatic int next_recover(input int from);
    for (int index = from; index < STIM_SIZE; index++)
      if (stim[index][135:128] == OP_RECOVER || stim[index][135:128] == OP_END)
        return index;
    return from;
  endfunction

  task automatic finish_run();
    int beats;
    int entries;
    logic exact_image;
    real rate;
    if (episode != 0)
      u_sink.close_episode(int'(episode));
    u_sink.finish(beats);

    entries = 0;
    exact_image = 1'b1;
    while (entries < IMAGE_SIZE && image[entries][183:180] != 4'h0) begin
      automatic logic [35:0] beat = image[entries][179:144];
      if (image[entries][183:180] != 4'h1)
        exact_image = 1'b0;
      if (u_memory.peek_mask(beat) != image[entries][143:128] || u_memory.peek_data(beat) != image[entries][127:0])
        fail($sformatf("memory at %h holds %h/%h, expected %h/%h", {beat, 4'h0}, u_memory.peek_mask(beat),
                       u_memory.peek_data(beat), image[entries][143:128], image[entries][127:0]));
      entries++;
    end
    if (exact_image && u_memory.beats_written() != entries)
      fail($sformatf("%0d beats of memory written, %0d expected", u_memory.beats_written(), entries));

    rate = valid_cycles == 0 ? 0.0 : real'(accepted) / real'(valid_cycles);
    $display("%0d beats accepted over %0d cycles with rast_valid, %0d resets, %0d shader beats, %0d memory beats compared",
             accepted, valid_cycles, resets, beats, entries);
    if (test == "workload")
      $display("FIGURE stream_rate %0.4f", rate);
    if (test == "short_tiles")
      $display("FIGURE short_tile_rate %0.4f", rate);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic step();
    logic [7:0] code;
    logic [127:0] data;
    string label;
    for (int count = 0; count < 64; count++) begin
      code = stim[pc][135:128];
      data = stim[pc][127:0];
      case (code)
        OP_END: begin
          running = 1'b0;
          finish_run();
          return;
        end
        OP_BEAT: begin
          rast_data <= data;
          rast_valid <= 1'b1;
          sending = 1'b1;
          timer = 0;
          return;
        end
        OP_GAP: begin
          if (!timing) begin
            timing = 1'b1;
            timer = int'(data[31:0]);
          end
          if (timer > 0) begin
            timer--;
            return;
          end
          timing = 1'b0;
        end
        OP_IDLE: begin
          waited++;
          if (waited > STEP_LIMIT)
            fail($sformatf("sts_idle did not return, step %0d", pc));
          if (waited < IDLE_SETTLE || idle_run < IDLE_SETTLE)
            return;
          waited = 0;
        end
        OP_CHECK_ERROR: begin
          if (seen_error != data[0])
            fail($sformatf("sts_error is %0d, expected %0d, step %0d", seen_error, data[0], pc));
        end
        OP_SHADER:
          stall_percent = data[7:0];
        OP_MEMORY:
          memory_knobs = data[103:0];
        OP_WRITE_ERROR:
          write_error = data[80:0];
        OP_READ_ERROR:
          read_error = data[79:0];
        OP_AW_BLOCK:
          aw_block = data[79:0];
        OP_FOLLOW:
          follow_arm(data);
        OP_STALL_CHECK:
          stall_check = data[0];
        OP_SLOW_READ:
          slow_read = data[95:0];
        OP_SLOW_WRITE:
          slow_write = data[96:0];
        OP_RETURN_LIMIT:
          return_limit = int'(data[15:0]);
        OP_WAKE:
          wake_kind = data[1:0];
        OP_AW_STREAK:
          aw_streak = int'(data[7:0]);
        OP_RESET_SHAPE: begin
          shape_gpu_ps = int'(data[23:0]);
          shape_fabric_ps = int'(data[47:24]);
          shape_offset_ps = int'($signed(data[71:48]));
          shape_second_ps = int'(data[95:72]);
        end
        OP_QUIET: begin
          quiet_cycles = int'(data[15:0]);
          quiet_busy_next = data[16];
        end
        OP_FABRIC_CLOCK:
          fabric_period_ps = data[15:0] == 16'd0 ? FABRIC_PERIOD_PS : int'(data[15:0]);
        OP_EPISODE: begin
          if (episode != 0)
            u_sink.close_episode(int'(episode));
          episode = data[7:0];
          if (data[127:64] != '0) begin
            label = string'(data[127:64]);
            $display("EPISODE %0d %s %0d at %0t", episode, label, data[63:32], $time);
          end
        end
        OP_RESET:
          arm(data);
        OP_RECOVER: begin
          waited++;
          if (waited > STEP_LIMIT)
            fail($sformatf("reset did not fire or the block did not recover, step %0d", pc));
          if (!reset_done)
            return;
          reset_done = 1'b0;
          skipped = 1'b0;
          waited = 0;
        end
        default:
          fail($sformatf("unknown stimulus operation %h at step %0d", code, pc));
      endcase
      pc++;
    end
  endtask

  always @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      // the rasterizer is reset with the block, so the rest of the disturbed traffic is dropped
      rast_valid <= 1'b0;
      sending = 1'b0;
      timing = 1'b0;
      if (running && reset_fired && !skipped) begin
        pc = next_recover(pc);
        waited = 0;
        skipped = 1'b1;
      end
    end else if (running) begin
      if (sending && seen_ready) begin
        sending = 1'b0;
        rast_valid <= 1'b0;
        pc++;
      end
      if (sending) begin
        timer++;
        if (timer > STEP_LIMIT)
          fail($sformatf("beat %0d not accepted", pc));
      end else begin
        step();
      end
    end
  end

  // the idle run: after the first sts_idle nothing may move
  logic idle_test;
  logic idle_reached;
  int idle_wait;

  always @(posedge gpu_strobe) begin
    if (idle_test && gpu_rst_n) begin
      if (idle_reached && !sts_idle)
        fail("sts_idle fell in the idle run");
      if (shd_valid || sts_error)
        fail("shader output or error in the idle run");
      idle_reached = idle_reached || sts_idle;
      idle_wait++;
      if (!idle_reached && idle_wait > 400)
        fail("sts_idle did not rise after reset");
    end
  end

  always @(posedge fabric_strobe) begin
    if (idle_test && fabric_rst_n && (axi_awvalid || axi_wvalid || axi_arvalid))
      fail("AXI request in the idle run");
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    folder = {CASES, test, "/"};
    idle_test = test == "idle";
    for (int index = 0; index < STIM_SIZE; index++)
      stim[index] = '0;
    for (int index = 0; index < PRELOAD_SIZE; index++)
      preload[index] = '0;
    for (int index = 0; index < IMAGE_SIZE; index++)
      image[index] = '0;
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "preload.hex"}, preload);
    $readmemh({folder, "mem.hex"}, image);
    u_sink.load({folder, "shd.hex"});
    if (stim[0][135:128] == OP_END && test != "idle")
      fail({"no stimulus for test ", test});
    for (int index = 0; index < PRELOAD_SIZE && preload[index][183:180] != 4'h0; index++)
      u_memory.preload(preload[index][179:144], preload[index][127:0], preload[index][143:128]);

    memory_knobs = {16'd2, 16'd2, 16'd8, 16'd8, 8'd100, 8'd100, 8'd100, 8'd100, 8'd100};
    write_error = '0;
    read_error = '0;
    aw_block = '0;
    slow_read = '0;
    slow_write = '0;
    stall_check = 1'b0;
    follow_state = FOLLOW_IDLE;
    follow_fire = 1'b0;
    link_state = LINK_IDLE;
    link_sign = 1'b0;
    recovery_watch = 1'b0;
    recovery_low = 1'b0;
    stall_percent = 8'd0;
    episode = 8'd0;
    wake_kind = 2'd0;
    aw_streak = 0;
    aw_follow = 1'b0;
    shape_gpu_ps = 0;
    shape_fabric_ps = 0;
    shape_offset_ps = 0;
    shape_second_ps = 0;
    late_delay_ps = 0;
    late_length_ps = 0;
    late_fire = 1'b0;
    quiet_cycles = 0;
    quiet_busy_next = 1'b0;
    quiet_busy = 1'b0;
    quiet_left = 0;
    quiet_risen = 1'b0;
    quiet_taken = 0;
    back_low = 1'b0;
    rast_valid = 1'b0;
    rast_data = '0;
    pc = 0;
    sending = 1'b0;
    skipped = 1'b0;
    timing = 1'b0;
    timer = 0;
    waited = 0;
    trigger_count = -1;
    unblock_count = 0;
    resets = 0;
    reset_trigger = TRIGGER_NOW;
    reset_gpu_count = 1'b0;
    reset_mid_cycle = 1'b0;
    release_watch = 1'b0;
    ready_watch = 1'b0;
    request_watch = 1'b0;
    idle_watch = 1'b0;
    return_limit = 0;
    idle_run = 0;
    valid_cycles = 0;
    accepted = 0;
    idle_reached = 1'b0;
    idle_wait = 0;
    running = 1'b1;
  end

endmodule
