#!/usr/bin/env python3
import argparse
import os
import re

from netlist_sim import SimulationError, fail, simulate

CONTROL = ["rast_ready", "shd_valid", "shd_kind", "shd_last", "shd_abort", "sts_idle", "sts_error",
           "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready"]

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("work")
parser.add_argument("--top", default="otley_vsr")
parser.add_argument("--hold-ns", type=float, default=10.0, help="both resets asserted together for this long")
parser.add_argument("--after-ns", type=float, default=2000.0, help="observed after the release")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
if not os.path.isfile(args.netlist):
    fail(f"netlist {args.netlist} does not exist")

# Flops, latches and macro rows start at x in Icarus. Both clocks run from
# time zero, so the reset acts on whatever state they power up in.
bench = f"""`timescale 1ns/1ps
module bench;
  reg gpu_clk = 0;
  reg fabric_clk = 0;
  reg gpu_rst_n = 0;
  reg fabric_rst_n = 0;
  reg observe = 0;
  {" ".join(f"wire {name};" for name in CONTROL)}
  integer unknown [0:{len(CONTROL) - 1}];
  real first [0:{len(CONTROL) - 1}];
  integer samples = 0;
  integer index;

  {args.top} dut (
    .gpu_clk(gpu_clk), .fabric_clk(fabric_clk), .gpu_rst_n(gpu_rst_n), .fabric_rst_n(fabric_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'b0), .scan_out(),
    .rast_valid(1'b0), .rast_data(128'b0), .shd_ready(1'b0), .shd_data(),
    .axi_awready(1'b0), .axi_wready(1'b0), .axi_bvalid(1'b0), .axi_bresp(2'b0),
    .axi_arready(1'b0), .axi_rvalid(1'b0), .axi_rdata(128'b0), .axi_rresp(2'b0), .axi_rlast(1'b0),
    .axi_awaddr(), .axi_awlen(), .axi_wdata(), .axi_wstrb(), .axi_araddr(), .axi_arlen(),
    {", ".join(f".{name}({name})" for name in CONTROL)});

  always #0.4545 gpu_clk = ~gpu_clk;
  always #0.625 fabric_clk = ~fabric_clk;

  wire [{len(CONTROL) - 1}:0] control = {{{", ".join(CONTROL)}}};

  task automatic sample;
    samples = samples + 1;
    for (index = 0; index < {len(CONTROL)}; index = index + 1) begin
      if (control[{len(CONTROL) - 1} - index] !== 1'b0 && control[{len(CONTROL) - 1} - index] !== 1'b1) begin
        if (unknown[index] == 0) first[index] = $realtime;
        unknown[index] = unknown[index] + 1;
      end
    end
  endtask

  always @(negedge gpu_clk) if (observe) sample;
  always @(negedge fabric_clk) if (observe) sample;

  initial begin
    for (index = 0; index < {len(CONTROL)}; index = index + 1) unknown[index] = 0;
    #{args.hold_ns};
    gpu_rst_n = 1;
    fabric_rst_n = 1;
    observe = 1;
    #{args.after_ns};
    for (index = 0; index < {len(CONTROL)}; index = index + 1)
      $display("output %0d unknown %0d first %0.3f", index, unknown[index], first[index]);
    $display("samples %0d", samples);
    $finish;
  end
endmodule
"""
path = os.path.join(args.work, "bench.v")
with open(path, "w") as stream:
    stream.write(bench)

try:
    output = simulate(path, args.netlist, args.work, args.timeout)
except SimulationError as error:
    fail(str(error))

results = {int(match[1]): (int(match[2]), float(match[3]))
           for line in output if (match := re.match(r"output (\d+) unknown (\d+) first (\S+)$", line))}
samples = [int(match[1]) for line in output if (match := re.match(r"samples (\d+)$", line))]
if sorted(results) != list(range(len(CONTROL))) or not samples or samples[0] < 100:
    fail(f"the simulation ended without its results; see {args.work}")
bad = [f"{CONTROL[index]} unknown in {count} samples from {first:.3f} ns"
       for index, (count, first) in sorted(results.items()) if count]
print(f"both resets low for {args.hold_ns:g} ns, {samples[0]} samples over {args.after_ns:g} ns after the release")
for line in bad:
    print(line)
if bad:
    fail(f"{len(bad)} control outputs unknown after reset")
print(f"PASS no control output unknown after reset ({len(CONTROL)} outputs)")
