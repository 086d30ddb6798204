`timescale 1ps/1ps

module vsr_reset_ctrl_tb;

  localparam int DRAIN_MAX_CYCLES = 20;
  localparam int MINIMUM_RESET_PS = 10000;

  // a fabric reset may stop a running link this many gpu cycles after its fall
  localparam int LINK_STOP_CYCLES = 20;

  // episode kinds
  localparam int GPU_ALONE = 0;
  localparam int FABRIC_ALONE = 1;
  localparam int GPU_FIRST = 2;
  localparam int FABRIC_FIRST = 3;
  localparam int FABRIC_AT_RELEASE = 4;

  // checks
  localparam int GPU_DOWN = 0;
  localparam int FABRIC_DOWN = 1;
  localparam int RECOVERY = 2;
  localparam int EARLY_RELEASE = 3;
  localparam int LINK_STOP = 4;

  logic gpu_clk;
  logic fabric_clk;
  logic gpu_rst_n;
  logic fabric_rst_n;
  logic gpu_reset;
  logic link_run;
  logic fabric_reset;
  logic fabric_drain;
  logic fabric_drained;
  logic fabric_link_run;
  logic unused_gpu_root_reset;
  logic unused_gpu_root_wake;
  logic unused_fabric_root_reset;
  logic unused_fabric_root_wake;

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
    .gpu_root_reset    (unused_gpu_root_reset),
    .gpu_root_wake     (unused_gpu_root_wake),
    .fabric_root_reset (unused_fabric_root_reset),
    .fabric_root_wake  (unused_fabric_root_wake)
  );

  int gpu_period;
  int fabric_period;
  int slower_period;
  int episodes;
  int release_episodes;
  int seed;

  int episode;
  int changes;
  int failures;
  string check_names [5] = '{"gpu side down", "fabric side down", "recovery", "early release", "link stop"};
  int check_episodes [5];
  bit episode_failed [5];
  int failed_count [5];

  int episode_kind;

  task automatic fail(input int check, input string reason);
    $display("FAIL %0s, episode %0d at %0.1f ns: %0s", check_names[check], episode, $realtime / 1000.0, reason);
    failures++;
    if (!episode_failed[check]) begin
      episode_failed[check] = 1'b1;
      check_episodes[check]++;
    end
  endtask

  // episodes of each kind that failed at least one check
  task automatic count_failed();
    bit failed;
    failed = 1'b0;
    for (int check = 0; check < 5; check++) begin
      failed = failed || episode_failed[check];
      episode_failed[check] = 1'b0;
    end
    if (failed && episode > 0)
      failed_count[episode_kind]++;
  endtask

  // Manager drain. Its length is drawn once per episode, so that the episodes
  // of a seed do not depend on how often the controller drains.
  int drain_cycles;
  int drain_count;

  always @(posedge fabric_clk) begin
    if (fabric_reset || !fabric_drain) begin
      drain_count <= drain_cycles;
      fabric_drained <= 1'b0;
    end else if (drain_count == 0) begin
      fabric_drained <= 1'b1;
    end else begin
      drain_count <= drain_count - 1;
    end
  end

  // A side counts as up once it has been seen down and then up since the last
  // change of either input. A side that the handshake has not yet reached can
  // still be up when the later input rises, and goes down after it.
  int  gpu_changes_seen;
  bit  gpu_was_down;
  bit  gpu_up;
  time gpu_up_time;
  int  gpu_low_edges;

  always @(posedge gpu_clk) begin
    if (changes != gpu_changes_seen) begin
      gpu_changes_seen = changes;
      gpu_was_down = 1'b0;
      gpu_up = 1'b0;
    end else if (gpu_up) begin
      if (gpu_reset || !link_run) begin
        fail(GPU_DOWN, $sformatf("gpu side went down with both resets high (gpu_reset %b, link_run %b)", gpu_reset, link_run));
        gpu_up = 1'b0;
        gpu_was_down = 1'b1;
      end
    end else if (gpu_reset || !link_run) begin
      gpu_was_down = 1'b1;
    end else if (gpu_was_down && gpu_rst_n && fabric_rst_n) begin
      gpu_up = 1'b1;
      gpu_up_time = $time;
    end
  end

  // Once the gpu side has been seen running with both inputs high, link_run may
  // fall only where a fabric reset stops the link, within LINK_STOP_CYCLES of the
  // last fall of fabric_rst_n. A fall of gpu_rst_n ends the watch until gpu_reset
  // has been seen, since the gpu side's own handshake takes the link down.
  bit  gpu_running;
  bit  gpu_reset_due;
  time fabric_fell_at;
  time gpu_edge_at;

  always @(posedge gpu_clk) begin
    longint stop_delay;
    if (gpu_reset)
      gpu_reset_due = 1'b0;
    if (gpu_reset_due) begin
      gpu_running = 1'b0;
    end else if (gpu_running && !link_run) begin
      stop_delay = longint'(gpu_edge_at) - longint'(fabric_fell_at);
      if (stop_delay < 0 || stop_delay > LINK_STOP_CYCLES * gpu_period)
        fail(LINK_STOP, $sformatf("link_run fell %0.1f ns after the last fall of fabric_rst_n",
                                  real'(stop_delay) / 1000.0));
      gpu_running = 1'b0;
    end else if (!gpu_reset && link_run && gpu_rst_n && fabric_rst_n) begin
      gpu_running = 1'b1;
    end
    gpu_edge_at = $time;
  end

  // a value read at an edge is the one set at the edge before, so the fourth
  // edge after the fall reads the reset flop as the third edge left it
  always @(posedge gpu_clk) begin
    if (gpu_rst_n) begin
      gpu_low_edges = 0;
    end else if (gpu_low_edges >= 0) begin
      gpu_low_edges++;
      if (gpu_low_edges >= 4 && !gpu_reset) begin
        fail(EARLY_RELEASE, "gpu_reset is 0 while gpu_rst_n is low");
        gpu_low_edges = -1;
      end
    end
  end

  int  fabric_changes_seen;
  bit  fabric_was_down;
  bit  fabric_up;
  time fabric_up_time;
  int  fabric_low_edges;

  always @(posedge fabric_clk) begin
    if (changes != fabric_changes_seen) begin
      fabric_changes_seen = changes;
      fabric_was_down = 1'b0;
      fabric_up = 1'b0;
    end else if (fabric_up) begin
      if (fabric_reset || !fabric_link_run) begin
        fail(FABRIC_DOWN, $sformatf("fabric side went down with both resets high (fabric_reset %b, fabric_link_run %b)",
                          fabric_reset, fabric_link_run));
        fabric_up = 1'b0;
        fabric_was_down = 1'b1;
      end
    end else if (fabric_reset || !fabric_link_run) begin
      fabric_was_down = 1'b1;
    end else if (fabric_was_down && gpu_rst_n && fabric_rst_n) begin
      fabric_up = 1'b1;
      fabric_up_time = $time;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      fabric_low_edges = 0;
    end else if (fabric_low_edges >= 0) begin
      fabric_low_edges++;
      if (fabric_low_edges >= 4 && !fabric_reset) begin
        fail(EARLY_RELEASE, "fabric_reset is 0 while fabric_rst_n is low");
        fabric_low_edges = -1;
      end
    end
  end

  // reset pulses
  task automatic pulse_gpu(input int delay, input int length);
    #delay;
    gpu_rst_n = 1'b0;
    gpu_reset_due = 1'b1;
    changes++;
    #length;
    gpu_rst_n = 1'b1;
    changes++;
  endtask

  task automatic pulse_fabric(input int delay, input int length);
    #delay;
    fabric_rst_n = 1'b0;
    fabric_fell_at = $time;
    changes++;
    #length;
    fabric_rst_n = 1'b1;
    changes++;
  endtask

  // Longest time in ps from the later release until both sides run. A reset
  // held longer than 10 ns ends no later after its release than a 10 ns one
  // does after its assertion, so the longest recoveries of 10 ns resets serve:
  // a gpu reset alone with this bench's drain, or 38 fabric and 4 gpu cycles
  // for a fabric reset alone or both together. One offer taken back adds 15
  // fabric cycles unanswered in RISE, 15 in HOLD and 7 in CLEAR, with an edge
  // into each state and one to UP.
  function automatic longint recovery_bound();
    longint gpu_alone;
    longint fabric_or_both;
    longint withdrawal;
    gpu_alone = 26 * gpu_period + (11 + DRAIN_MAX_CYCLES + 1) * fabric_period;
    fabric_or_both = 38 * fabric_period + 4 * gpu_period;
    withdrawal = (15 + 15 + 7 + 4) * fabric_period;
    return (gpu_alone > fabric_or_both ? gpu_alone : fabric_or_both) + withdrawal;
  endfunction

  string  kind_names [5] = '{"gpu alone", "fabric alone", "gpu first", "fabric first", "fabric at release"};
  int     kind_count [5];
  int     overlap_count;
  int     near_count;
  longint bound;
  longint longest;
  int     longest_episode;
  string  longest_name;

  // Waits until both sides are up after the later release, then checks the
  // time against the bound. An episode that times out goes on with the next.
  task automatic await_recovery(input string name);
    time released;
    time up_time;
    longint taken;
    released = $time;
    while (!(gpu_up && fabric_up) && $time - released < 4 * bound)
      @(posedge gpu_clk or posedge fabric_clk);
    if (!(gpu_up && fabric_up)) begin
      fail(RECOVERY, $sformatf("not up %0.1f ns after the later release (gpu_reset %b, link_run %b, fabric_reset %b, fabric_link_run %b)",
                        ($time - released) / 1000.0, gpu_reset, link_run, fabric_reset, fabric_link_run));
      return;
    end
    up_time = gpu_up_time > fabric_up_time ? gpu_up_time : fabric_up_time;
    taken = longint'(up_time - released);
    if (taken > bound)
      fail(RECOVERY, $sformatf("up %0.1f ns after the later release, bound %0.1f ns", taken / 1000.0, bound / 1000.0));
    if (taken > longest) begin
      longest = taken;
      longest_episode = episode;
      longest_name = name;
    end
    $display("- episode %0d %0s: up %0.1f ns after the later release", episode, name, taken / 1000.0);
  endtask

  task automatic run_episode();
    int kind;
    int first_length;
    int second_length;
    int gap;
    kind = $urandom_range(3);
    episode_kind = kind;
    kind_count[kind]++;
    drain_cycles = $urandom_range(DRAIN_MAX_CYCLES);
    first_length = $urandom_range(200000, 10000);
    second_length = $urandom_range(200000, 10000);

    // A second reset that falls after the first has risen lands in the
    // recovery from the first. One gap in four is within 3 ns.
    if ($urandom_range(3) == 0)
      gap = $urandom_range(3000);
    else
      gap = $urandom_range(200000);
    if (kind == GPU_FIRST || kind == FABRIC_FIRST) begin
      if (gap < first_length)
        overlap_count++;
      if (gap <= 3000)
        near_count++;
    end

    if (kind == GPU_ALONE || kind == FABRIC_ALONE)
      $display("- episode %0d %0s at %0.1f ns: low %0.1f ns", episode, kind_names[kind], $realtime / 1000.0,
               first_length / 1000.0);
    else
      $display("- episode %0d %0s at %0.1f ns: first low %0.1f ns, second low %0.1f ns from %0.1f ns", episode,
               kind_names[kind], $realtime / 1000.0, first_length / 1000.0, second_length / 1000.0, gap / 1000.0);

    case (kind)
      GPU_ALONE: begin
        pulse_gpu(0, first_length);
      end
      FABRIC_ALONE: begin
        pulse_fabric(0, first_length);
      end
      GPU_FIRST: begin
        fork
          pulse_gpu(0, first_length);
          pulse_fabric(gap, second_length);
        join
      end
      default: begin
        fork
          pulse_fabric(0, first_length);
          pulse_gpu(gap, second_length);
        join
      end
    endcase
    await_recovery(kind_names[kind]);
  endtask

  // A gpu reset of 20 to 200 ns, in half of the episodes with a 10 ns fabric reset
  // inside it, and a 10 ns fabric reset that falls from 10 ns before to 60 ns after
  // gpu_rst_n rises, so that it meets the gpu side in each step of its handshake.
  task automatic run_release_episode();
    int  gpu_length;
    bit  nested;
    int  nested_at;
    int  release_at;
    episode_kind = FABRIC_AT_RELEASE;
    kind_count[FABRIC_AT_RELEASE]++;
    drain_cycles = $urandom_range(DRAIN_MAX_CYCLES);
    gpu_length = $urandom_range(200000, 20000);
    nested = $urandom_range(1);
    nested_at = $urandom_range(gpu_length - MINIMUM_RESET_PS);

    // the two fabric resets stay at least 1 ns apart
    do
      release_at = $urandom_range(70000) - 10000;
    while (nested && gpu_length + release_at < nested_at + MINIMUM_RESET_PS + 1000);

    if (nested)
      $display("- episode %0d %0s at %0.1f ns: gpu low %0.1f ns, fabric at %0.1f ns, fabric at %0.1f ns from the release",
               episode, kind_names[FABRIC_AT_RELEASE], $realtime / 1000.0, gpu_length / 1000.0, nested_at / 1000.0,
               release_at / 1000.0);
    else
      $display("- episode %0d %0s at %0.1f ns: gpu low %0.1f ns, fabric at %0.1f ns from the release", episode,
               kind_names[FABRIC_AT_RELEASE], $realtime / 1000.0, gpu_length / 1000.0, release_at / 1000.0);

    fork
      pulse_gpu(0, gpu_length);
      if (nested)
        pulse_fabric(nested_at, MINIMUM_RESET_PS);
      pulse_fabric(gpu_length + release_at, MINIMUM_RESET_PS);
    join
    await_recovery(kind_names[FABRIC_AT_RELEASE]);
  endtask

  initial begin
    if (!$value$plusargs("gpu_period=%d", gpu_period))
      gpu_period = 909;
    if (!$value$plusargs("fabric_period=%d", fabric_period))
      fabric_period = 1250;
    if (!$value$plusargs("episodes=%d", episodes))
      episodes = 2000;
    if (!$value$plusargs("release_episodes=%d", release_episodes))
      release_episodes = 4000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    failures = 0;
    drain_cycles = 0;
    overlap_count = 0;
    near_count = 0;
    longest = 0;
    longest_episode = 0;
    longest_name = "none";
    gpu_changes_seen = 0;
    fabric_changes_seen = 0;
    gpu_low_edges = 0;
    fabric_low_edges = 0;
    gpu_running = 1'b0;
    gpu_reset_due = 1'b1;
    fabric_fell_at = 0;
    gpu_edge_at = 0;
    episode_kind = GPU_ALONE;
    for (int check = 0; check < 5; check++) begin
      check_episodes[check] = 0;
      episode_failed[check] = 1'b0;
    end
    for (int kind = 0; kind < 5; kind++) begin
      kind_count[kind] = 0;
      failed_count[kind] = 0;
    end
    slower_period = gpu_period > fabric_period ? gpu_period : fabric_period;
    bound = recovery_bound();
    $display("gpu_clk %0d ps, fabric_clk %0d ps, seed %0d, %0d + %0d episodes, bound %0.1f ns after the later release",
             gpu_period, fabric_period, seed, episodes, release_episodes, bound / 1000.0);

    // clocks with a random phase between them
    gpu_clk = 1'b0;
    fabric_clk = 1'b0;
    fork
      forever begin
        #(gpu_period / 2) gpu_clk = 1'b1;
        #(gpu_period - gpu_period / 2) gpu_clk = 1'b0;
      end
      begin
        #($urandom_range(fabric_period - 1));
        forever begin
          #(fabric_period / 2) fabric_clk = 1'b1;
          #(fabric_period - fabric_period / 2) fabric_clk = 1'b0;
        end
      end
    join_none

    // Power-up with both resets low for 20 ns, or for four edges of the slower
    // clock where that is longer. The flops start from random values, and a
    // side that sees both resets is sent to HOLD only at the third edge.
    episode = 0;
    gpu_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    changes = 1;
    #(slower_period * 4 > 20000 ? slower_period * 4 : 20000);
    gpu_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    changes++;
    await_recovery("power-up");

    count_failed();
    for (episode = 1; episode <= episodes; episode++) begin
      #($urandom_range(40 * slower_period));
      run_episode();
      count_failed();
    end

    // fabric resets around the end of a gpu reset
    for (; episode <= episodes + release_episodes; episode++) begin
      #($urandom_range(40 * slower_period));
      run_release_episode();
      count_failed();
    end
    #(40 * slower_period);
    count_failed();

    $display("episodes %0d: gpu alone %0d, fabric alone %0d, gpu first %0d, fabric first %0d; %0d of the pairs overlap, %0d start within 3 ns",
             episodes, kind_count[GPU_ALONE], kind_count[FABRIC_ALONE], kind_count[GPU_FIRST], kind_count[FABRIC_FIRST],
             overlap_count, near_count);
    $display("longest recovery %0.1f ns after the later release (episode %0d, %0s), bound %0.1f ns",
             longest / 1000.0, longest_episode, longest_name, bound / 1000.0);
    $display("%0d episodes of fabric at release", kind_count[FABRIC_AT_RELEASE]);
    $display("failing episodes: %0s %0d, %0s %0d, %0s %0d, %0s %0d, %0s %0d", check_names[GPU_DOWN],
             check_episodes[GPU_DOWN], check_names[FABRIC_DOWN], check_episodes[FABRIC_DOWN], check_names[RECOVERY],
             check_episodes[RECOVERY], check_names[EARLY_RELEASE], check_episodes[EARLY_RELEASE],
             check_names[LINK_STOP], check_episodes[LINK_STOP]);
    $display("failing episodes by kind: %0s %0d, %0s %0d, %0s %0d, %0s %0d, %0s %0d", kind_names[GPU_ALONE],
             failed_count[GPU_ALONE], kind_names[FABRIC_ALONE], failed_count[FABRIC_ALONE], kind_names[GPU_FIRST],
             failed_count[GPU_FIRST], kind_names[FABRIC_FIRST], failed_count[FABRIC_FIRST],
             kind_names[FABRIC_AT_RELEASE], failed_count[FABRIC_AT_RELEASE]);
    if (failures != 0) begin
      $display("RESET OVERLAP FAIL: %0d failures", failures);
      $fatal(1, "reset overlap");
    end
    $display("RESET OVERLAP PASS");
    $finish;
  end

endmodule
