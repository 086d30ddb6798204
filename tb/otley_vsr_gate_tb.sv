`timescale 1ns/1ps

// The root gates are held open by a force inside the design, which the sign-off bench
// may not do, so this bench wraps it and is run by tests/test_root_gates.py.
module otley_vsr_gate_tb;

  // closed cycles that must go before a wake transfer
  localparam int WAKE_CLOSED = 16;
  // idle cycles after which a root gate must be closed
  localparam int SLEEP_CYCLES = 32;
  localparam int REPORTS = 10;

  otley_vsr_tb bench ();

  logic hold_open;
  logic compare;
  string trace_path;
  int gpu_trace;
  int fabric_trace;
  int failures;

  task automatic fail(input string reason);
    failures++;
    if (failures <= REPORTS) begin
      $display("BENCH FAIL gates: %s at %0t", reason, $time);
      $error("gates: %s", reason);
    end
  endtask

  initial begin
    failures = 0;
    hold_open = $test$plusargs("hold_open");
    compare = $test$plusargs("compare");
    if (!$value$plusargs("trace=%s", trace_path))
      trace_path = "gate_trace";
    if (hold_open) begin
      force bench.dut.u_gpu_root_gate.enable = 1'b1;
      force bench.dut.u_fabric_root_gate.enable = 1'b1;
      gpu_trace = $fopen({trace_path, ".gpu"}, "w");
      fabric_trace = $fopen({trace_path, ".fabric"}, "w");
    end else if (compare) begin
      gpu_trace = $fopen({trace_path, ".gpu"}, "r");
      fabric_trace = $fopen({trace_path, ".fabric"}, "r");
    end
    if ((hold_open || compare) && (gpu_trace == 0 || fabric_trace == 0))
      fail({"cannot open the trace ", trace_path});
  end

  // output ports, sampled where the bench samples them

  wire [110:0] gpu_ports = {bench.rast_ready, bench.shd_valid, bench.shd_kind, bench.shd_last,
                            bench.shd_abort, bench.shd_data, bench.sts_idle, bench.sts_error,
                            bench.scan_out};

  wire [245:0] fabric_ports = {bench.axi_awvalid, bench.axi_awaddr, bench.axi_awlen, bench.axi_wvalid,
                               bench.axi_wdata, bench.axi_wstrb, bench.axi_wlast, bench.axi_bready,
                               bench.axi_arvalid, bench.axi_araddr, bench.axi_arlen, bench.axi_rready};

  function automatic string gpu_names(input logic [110:0] differ);
    string names;
    names = "";
    if (differ[110]) names = {names, " rast_ready"};
    if (differ[109]) names = {names, " shd_valid"};
    if (differ[108]) names = {names, " shd_kind"};
    if (differ[107]) names = {names, " shd_last"};
    if (differ[106]) names = {names, " shd_abort"};
    if (differ[105:10] != '0) names = {names, " shd_data"};
    if (differ[9]) names = {names, " sts_idle"};
    if (differ[8]) names = {names, " sts_error"};
    if (differ[7:0] != '0) names = {names, " scan_out"};
    return names;
  endfunction

  function automatic string fabric_names(input logic [245:0] differ);
    string names;
    names = "";
    if (differ[245]) names = {names, " axi_awvalid"};
    if (differ[244:197] != '0) names = {names, " axi_awaddr/awlen"};
    if (differ[196]) names = {names, " axi_wvalid"};
    if (differ[195:51] != '0) names = {names, " axi_wdata/wstrb/wlast"};
    if (differ[50]) names = {names, " axi_bready"};
    if (differ[49]) names = {names, " axi_arvalid"};
    if (differ[48:1] != '0) names = {names, " axi_araddr/arlen"};
    if (differ[0]) names = {names, " axi_rready"};
    return names;
  endfunction

  // trace, one line per cycle of each clock
  longint gpu_cycle;
  longint fabric_cycle;
  logic gpu_diverged;
  logic fabric_diverged;

  initial begin
    gpu_cycle = 0;
    fabric_cycle = 0;
    gpu_diverged = 1'b0;
    fabric_diverged = 1'b0;
  end

  always @(posedge bench.gpu_strobe) begin
    logic [110:0] held;
    gpu_cycle++;
    if (hold_open) begin
      $fwrite(gpu_trace, "%h\n", gpu_ports);
    end else if (compare && !gpu_diverged) begin
      if ($fscanf(gpu_trace, "%h\n", held) != 1) begin
        gpu_diverged = 1'b1;
        fail($sformatf("gpu cycle %0d: the run with the gates held open had ended", gpu_cycle));
      end else if (held !== gpu_ports) begin
        gpu_diverged = 1'b1;
        fail($sformatf("gpu cycle %0d differs from the run with the gates held open:%s", gpu_cycle,
                       gpu_names(held ^ gpu_ports)));
      end
    end
  end

  always @(posedge bench.fabric_strobe) begin
    logic [245:0] held;
    fabric_cycle++;
    if (hold_open) begin
      $fwrite(fabric_trace, "%h\n", fabric_ports);
    end else if (compare && !fabric_diverged) begin
      if ($fscanf(fabric_trace, "%h\n", held) != 1) begin
        fabric_diverged = 1'b1;
        fail($sformatf("fabric cycle %0d: the run with the gates held open had ended", fabric_cycle));
      end else if (held !== fabric_ports) begin
        fabric_diverged = 1'b1;
        fail($sformatf("fabric cycle %0d differs from the run with the gates held open:%s", fabric_cycle,
                       fabric_names(held ^ fabric_ports)));
      end
    end
  end

  // root gate state at each edge of the free clocks
  wire gpu_root_open = bench.dut.u_gpu_root_gate.enable | bench.dut.u_gpu_root_gate.reset
                       | bench.dut.u_gpu_root_gate.test_enable;
  wire fabric_root_open = bench.dut.u_fabric_root_gate.enable | bench.dut.u_fabric_root_gate.reset
                          | bench.dut.u_fabric_root_gate.test_enable;

  int gpu_closed;
  int fabric_closed;
  int gpu_quiet;
  int fabric_quiet;
  int wakes [1:3];
  logic [1:0] wake_seen;

  initial begin
    gpu_closed = 0;
    fabric_closed = 0;
    gpu_quiet = 0;
    fabric_quiet = 0;
    wakes = '{0, 0, 0};
    wake_seen = 2'd0;
  end

  // A wake episode must hold a transfer of its kind at an edge that follows at least
  // WAKE_CLOSED closed ones, or the gates never slept and the episode proved nothing.
  // The gate at the transfer edge itself may still be closed where the port register
  // runs on the free clock and wakes the root gate one edge later.
  always @(posedge bench.gpu_clk) begin
    if (!hold_open && bench.wake_kind == 2'd1 && bench.rast_valid && bench.rast_ready && gpu_closed >= WAKE_CLOSED)
      wakes[1]++;
    gpu_closed = gpu_root_open ? 0 : gpu_closed + 1;
  end

  always @(posedge bench.fabric_clk) begin
    if (!hold_open && bench.wake_kind == 2'd2 && bench.axi_bvalid && bench.axi_bready && fabric_closed >= WAKE_CLOSED)
      wakes[2]++;
    if (!hold_open && bench.wake_kind == 2'd3 && bench.axi_rvalid && bench.axi_rready && fabric_closed >= WAKE_CLOSED)
      wakes[3]++;
    fabric_closed = fabric_root_open ? 0 : fabric_closed + 1;
  end

  always @(bench.wake_kind) begin
    if (wake_seen != 2'd0 && !hold_open && wakes[wake_seen] == 0)
      fail($sformatf("wake episode %0d ended without a transfer after %0d closed cycles", wake_seen, WAKE_CLOSED));
    if (wake_seen != 2'd0 && !hold_open)
      $display("WAKE %0d: %0d transfers after %0d or more closed cycles", wake_seen, wakes[wake_seen], WAKE_CLOSED);
    wake_seen = bench.wake_kind;
    if (wake_seen != 2'd0)
      wakes[wake_seen] = 0;
  end

  // A domain with nothing to do for SLEEP_CYCLES cycles must have its root gate closed.
  // sts_idle falls up to 20 cycles after a fabric reset starts the handshake, so the
  // count waits for both reset inputs.
  wire resets_off = bench.gpu_rst_n && bench.fabric_rst_n;

  always @(posedge bench.gpu_strobe) begin
    gpu_quiet = resets_off && bench.sts_idle && !bench.rast_valid ? gpu_quiet + 1 : 0;
    if (!hold_open && gpu_quiet > SLEEP_CYCLES && gpu_root_open)
      fail($sformatf("gpu root gate open after %0d idle cycles", SLEEP_CYCLES));
  end

  always @(posedge bench.fabric_strobe) begin
    fabric_quiet = resets_off && bench.sts_idle && !bench.axi_awvalid && !bench.axi_wvalid
                   && !bench.axi_arvalid && !bench.axi_bvalid && !bench.axi_rvalid ? fabric_quiet + 1 : 0;
    if (!hold_open && fabric_quiet > SLEEP_CYCLES && fabric_root_open)
      fail($sformatf("fabric root gate open after %0d idle cycles", SLEEP_CYCLES));
  end

  // Each root-gate term is loaded at every edge with the next value of what it stands
  // for, so it holds that value in every cycle, reset cycles included. Checked between
  // the edges of the free clocks.
  int gpu_edges;
  int fabric_edges;
  logic fabric_signal;

  initial begin
    gpu_edges = 0;
    fabric_edges = 0;
  end

  always @(negedge bench.gpu_clk) begin
    gpu_edges++;
    if (gpu_edges > 2) begin
      if (bench.dut.u_record.busy !== !bench.dut.u_record.record_idle)
        fail($sformatf("u_record.busy is %b with record_idle at %b", bench.dut.u_record.busy,
                       bench.dut.u_record.record_idle));
      if (bench.dut.u_id_store.busy !== bench.dut.u_id_store.write_valid)
        fail($sformatf("u_id_store.busy is %b with write_valid at %b", bench.dut.u_id_store.busy,
                       bench.dut.u_id_store.write_valid));
      if (bench.dut.u_bitmap.busy !== (bench.dut.u_bitmap.set_any_q | bench.dut.u_bitmap.clear_q))
        fail($sformatf("u_bitmap.busy is %b with set_any_q | clear_q at %b", bench.dut.u_bitmap.busy,
                       bench.dut.u_bitmap.set_any_q | bench.dut.u_bitmap.clear_q));
    end
  end

  always @(negedge bench.fabric_clk) begin
    fabric_edges++;
    fabric_signal = bench.dut.u_axi_manager.awvalid || bench.dut.u_axi_manager.wvalid
                    || bench.dut.u_axi_manager.arvalid || bench.dut.u_axi_manager.b_count != 2'd0
                    || bench.dut.u_axi_manager.r_count != 2'd0 || !bench.dut.u_axi_manager.bready
                    || !bench.dut.u_axi_manager.rready;
    if (fabric_edges > 2 && bench.dut.u_axi_manager.manager_busy !== fabric_signal)
      fail($sformatf("u_axi_manager.manager_busy is %b while its registers give %b",
                     bench.dut.u_axi_manager.manager_busy, fabric_signal));
  end

  final begin
    logic [245:0] rest;
    if (compare && !gpu_diverged && $fscanf(gpu_trace, "%h\n", rest) == 1)
      fail("the gpu trace of the run with the gates held open went on longer");
    if (compare && !fabric_diverged && $fscanf(fabric_trace, "%h\n", rest) == 1)
      fail("the fabric trace of the run with the gates held open went on longer");
    if (gpu_units == 0 || fabric_units == 0)
      fail("no unit clock gate found in one of the domains");
    if (hold_open || compare) begin
      $fclose(gpu_trace);
      $fclose(fabric_trace);
    end
    $display("GATES %0d unit gates on gpu_clk, %0d on fabric_clk, %0d failures", gpu_units, fabric_units, failures);
  end

  // unit gates, counted by the checker bound into every vsr_clock_gate
  int gpu_units;
  int fabric_units;

  initial begin
    gpu_units = 0;
    fabric_units = 0;
  end

endmodule

bind vsr_clock_gate vsr_tb_gate_watch u_gate_watch (
  .clk    (clk),
  .reset  (reset),
  .enable (enable)
);
