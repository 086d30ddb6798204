#!/usr/bin/env python3
import argparse
import os
import random
import re

from netlist_sim import SimulationError, fail, simulate

CHAINS = 8
MARGIN = 64

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains", help="scan_chains.txt written by the stitch stage")
parser.add_argument("work")
parser.add_argument("--top", default="otley_vsr")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
if not os.path.isfile(args.netlist):
    fail(f"netlist {args.netlist} does not exist")

# chain description
header = re.compile(r"chain (\d+) clock (\w+) length (\d+) scan_in scan_in\[(\d+)\] "
                    r"scan_out scan_out\[(\d+)\] output_inverter (yes|no)$")
chains = {}
current = None
try:
    lines = open(args.chains).read().splitlines()
except OSError as error:
    fail(f"cannot read the chain description: {error}")
for number, line in enumerate(lines, 1):
    if match := header.match(line):
        index = int(match[1])
        if match[4] != match[1] or match[5] != match[1] or index in chains:
            fail(f"{args.chains}:{number}: chain {index} has other ports or appears twice")
        current = chains[index] = {"clock": match[2], "length": int(match[3]),
                                   "output_inverter": match[6] == "yes", "flops": [], "inverted": []}
    elif line == "position inverted flop" or not line.strip():
        continue
    elif current is not None and (match := re.match(r"(\d+) ([01]) (\S+)$", line)):
        if int(match[1]) != len(current["flops"]):
            fail(f"{args.chains}:{number}: position {match[1]} out of order")
        current["flops"].append(match[3].replace("\\", ""))
        current["inverted"].append(int(match[2]))
    else:
        fail(f"{args.chains}:{number}: unparsed line: {line[:80]}")
if sorted(chains) != list(range(CHAINS)):
    fail(f"expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
for index, chain in chains.items():
    if len(chain["flops"]) != chain["length"] or chain["length"] < 2:
        fail(f"chain {index} states length {chain['length']} and lists {len(chain['flops'])} flops")

# every scan flop of the netlist is on exactly one chain
scan_flops = set()
with open(args.netlist) as stream:
    for line in stream:
        if match := re.match(r"\s*SDFH\w+_ASAP7_75t_\w+\s+\\?(\S+)", line):
            scan_flops.add(match[1])
listed = [flop for chain in chains.values() for flop in chain["flops"]]
if len(set(listed)) != len(listed):
    fail("a flop is listed on more than one chain or twice")
if missing := set(listed) - scan_flops:
    fail(f"{len(missing)} listed flops are no scan flops of the netlist, e.g. {sorted(missing)[0]}")
if unlisted := scan_flops - set(listed):
    fail(f"{len(unlisted)} scan flops of the netlist are on no chain, e.g. {sorted(unlisted)[0]}")

# Each SDFH drives the next SI from QN, so the bit that reaches scan_out has
# passed the last flop's stored inversion, its QN and the optional inverter.
cycles = max(2 * chain["length"] - 1 + MARGIN for chain in chains.values())
stimulus = [[0] * CHAINS for _ in range(cycles)]
expected = [[0] * CHAINS for _ in range(cycles)]
compared = [[0] * CHAINS for _ in range(cycles)]
for index, chain in chains.items():
    length = chain["length"]
    parity = (chain["inverted"][-1] + 1 + chain["output_inverter"]) % 2
    draw = random.Random(index)
    pattern = [0, 0, 1, 1] * 4 + [1] * 8 + [0] * 8 + [draw.randint(0, 1) for _ in range(length + MARGIN - 32)]
    for cycle, bit in enumerate(pattern):
        stimulus[cycle][index] = bit
        expected[cycle + length - 1][index] = bit ^ parity
        compared[cycle + length - 1][index] = 1
for name, table in (("stimulus", stimulus), ("expected", expected), ("compared", compared)):
    with open(os.path.join(args.work, f"{name}.mem"), "w") as stream:
        stream.writelines("".join(str(bit) for bit in reversed(row)) + "\n" for row in table)

bench = f"""`timescale 1ns/1ps
module bench;
  reg gpu_clk = 0;
  reg fabric_clk = 0;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;
  reg [7:0] stimulus [0:{cycles - 1}];
  reg [7:0] expected [0:{cycles - 1}];
  reg [7:0] compared [0:{cycles - 1}];
  integer checked [0:7];
  integer wrong [0:7];
  integer first [0:7];
  integer cycle;
  integer chain;

  {args.top} dut (
    .gpu_clk(gpu_clk), .fabric_clk(fabric_clk), .gpu_rst_n(1'b1), .fabric_rst_n(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .rast_valid(1'b0), .rast_data(128'b0), .shd_ready(1'b0),
    .axi_awready(1'b0), .axi_wready(1'b0), .axi_bvalid(1'b0), .axi_bresp(2'b0),
    .axi_arready(1'b0), .axi_rvalid(1'b0), .axi_rdata(128'b0), .axi_rresp(2'b0), .axi_rlast(1'b0));

  always #5 gpu_clk = ~gpu_clk;
  always #5 fabric_clk = ~fabric_clk;

  task automatic check(input integer at);
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (compared[at][chain]) begin
        checked[chain] = checked[chain] + 1;
        if (scan_out[chain] !== expected[at][chain]) begin
          if (wrong[chain] == 0) first[chain] = at;
          wrong[chain] = wrong[chain] + 1;
        end
      end
    end
  endtask

  initial begin
    $readmemb("{args.work}/stimulus.mem", stimulus);
    $readmemb("{args.work}/expected.mem", expected);
    $readmemb("{args.work}/compared.mem", compared);
    for (chain = 0; chain < 8; chain = chain + 1) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first[chain] = -1;
    end
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge gpu_clk);
      if (cycle > 0) check(cycle - 1);
      scan_in = stimulus[cycle];
    end
    @(negedge gpu_clk);
    check({cycles - 1});
    for (chain = 0; chain < 8; chain = chain + 1)
      $display("chain %0d checked %0d wrong %0d first %0d", chain, checked[chain], wrong[chain], first[chain]);
    $display("shift done");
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

results = {int(match[1]): (int(match[2]), int(match[3]), int(match[4]))
           for line in output if (match := re.match(r"chain (\d+) checked (\d+) wrong (\d+) first (-?\d+)$", line))}
if "shift done" not in output or sorted(results) != list(range(CHAINS)):
    fail(f"the simulation ended without every chain's result; see {args.work}")
failed = False
for index, (checked, wrong, first) in sorted(results.items()):
    chain = chains[index]
    state = "ok" if wrong == 0 and checked == chain["length"] + MARGIN else "FAIL"
    failed |= state != "ok"
    print(f"chain {index} {chain['clock']} length {chain['length']}: {checked} bits compared, "
          f"{wrong} wrong" + (f", first at cycle {first}" if wrong else "") + f" {state}")
if failed:
    fail("scan shift")
print(f"PASS scan shift through {CHAINS} chains, {cycles} shift cycles")
