#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ICG_MODEL = os.path.join(ROOT, "formal", "mutants", "icg_model.sv")


def elaborate(proof, work):
    sources = [os.path.join(ROOT, path) for path in proof["rtl"]] + [os.path.join(HERE, path) for path in proof["formal"]]
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as stream:
        stream.write(f"read_slang --top {proof['top']} --single-unit --ignore-timing {ICG_MODEL} {' '.join(sources)}\n")
        stream.write(f"hierarchy -top {proof['top']}\nproc\nflatten\n")
        # assertions of the RTL are dropped; the proof's own come from the wrapper and helpers
        for path in proof["rtl"]:
            stream.write(f"chformal -remove t:$check a:src=*/{os.path.basename(path)}:* %i\n")
        stream.write("delete t:$print t:$scopeinfo\nmemory -nomap\nmemory_map\nopt_clean\n")
        if proof.get("clock"):
            stream.write(f"write_json {os.path.join(work, 'elaborated.json')}\n")
        else:
            stream.write(f"write_rtlil {os.path.join(work, proof['top'] + '.il')}\n")
    return run_yosys(script, work, "elaborate")


def run_yosys(script, work, name):
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as stream:
        done = subprocess.run(["yosys", "-q", "-s", script], stdout=stream, stderr=subprocess.STDOUT, cwd=work)
    if done.returncode != 0:
        raise RuntimeError(f"yosys failed, see {log}")


def fresh_bit(module):
    bits = [bit for net in module["netnames"].values() for bit in net["bits"]]
    bits += [bit for cell in module["cells"].values() for port in cell["connections"].values() for bit in port]
    return 1 + max(bit for bit in bits if isinstance(bit, int))


def gates_to_enables(module, clock):
    # A register below one or more clock gates becomes a register on the free
    # clock that loads while every gate's latch holds 1. The latch is open while
    # the clock is low, so at a rising edge it holds the enable of the cycle
    # that ends there, and the proof runs on one clock.
    cells = module["cells"]
    next_bit = fresh_bit(module)
    latches = {}
    for cell in cells.values():
        if cell["type"] == "$dlatch":
            if int(cell["parameters"]["EN_POLARITY"], 2) != 0:
                raise RuntimeError("a latch open while its enable is 1")
            latches[cell["connections"]["Q"][0]] = cell
    # proc writes the latch as D = clock ? x : enable
    drivers = {cell["connections"]["Y"][0]: (name, cell) for name, cell in cells.items()
               if cell["type"] == "$mux" and len(cell["connections"]["Y"]) == 1}
    gated = {}
    holds = set()
    for cell in cells.values():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        first, second = cell["connections"]["A"][0], cell["connections"]["B"][0]
        for source, latch in ((first, second), (second, first)):
            if latch in latches and latches[latch]["connections"]["EN"] == [source]:
                enable = latches[latch]["connections"]["D"][0]
                if enable in drivers:
                    name, mux = drivers[enable]
                    if mux["connections"]["S"] != [source] or mux["connections"]["B"] != ["x"]:
                        raise RuntimeError(f"latch input {name} is not the expected hold mux")
                    holds.add(name)
                    enable = mux["connections"]["A"][0]
                gated[cell["connections"]["Y"][0]] = (source, enable)

    added = {}
    count = 0

    def conjunction(bits):
        nonlocal next_bit, count
        result = bits[0]
        for bit in bits[1:]:
            name = f"$gate_enable${count}"
            count += 1
            added[name] = {
                "hide_name": 1, "type": "$and", "parameters": {
                    "A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [result], "B": [bit], "Y": [next_bit]}}
            result = next_bit
            next_bit += 1
        return result

    converted = 0
    for cell in list(cells.values()):
        kind = cell["type"]
        if kind == "$dlatch":
            continue
        if kind not in ("$dff", "$dffe"):
            if "dff" in kind or "latch" in kind or kind.startswith("$sr") or kind.startswith("$aldff"):
                raise RuntimeError(f"register cell {kind} is not handled")
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise RuntimeError("a register on a falling edge")
        source = cell["connections"]["CLK"][0]
        enables = []
        while source in gated:
            source, enable = gated[source]
            enables.append(enable)
        if source != clock:
            raise RuntimeError(f"a register on clock bit {source}, not the free clock")
        if not enables:
            continue
        if kind == "$dffe":
            enable = cell["connections"]["EN"][0]
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                raise RuntimeError("a register enable active low")
            enables.append(enable)
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [conjunction(enables)]
        cell["port_directions"]["EN"] = "input"
        converted += 1
    cells.update(added)

    # the gates themselves are left with no register below them
    gate_cells = {name for name, cell in cells.items()
                  if cell["type"] == "$dlatch" or (cell["type"] == "$and" and cell["connections"]["Y"][0] in gated)}
    gate_cells |= holds
    gate_bits = set(gated) | set(latches)
    for name, cell in cells.items():
        if name in gate_cells:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and gate_bits & set(bits):
                raise RuntimeError(f"{cell['type']} {name} reads a gated clock")
    for name in gate_cells:
        del cells[name]
    return converted


def single_clock(proof, work):
    with open(os.path.join(work, "elaborated.json")) as stream:
        design = json.load(stream)
    module = design["modules"][proof["top"]]
    clock = module["ports"][proof["clock"]]["bits"][0]
    converted = gates_to_enables(module, clock)
    with open(os.path.join(work, "single_clock.json"), "w") as stream:
        json.dump(design, stream)
    script = os.path.join(work, "single_clock.ys")
    with open(script, "w") as stream:
        # opt drops the x constants of dead mux branches first; every x left
        # is then a free input, which covers any value synthesis gives it
        stream.write("read_json single_clock.json\nopt_clean\nopt\nsetundef -undriven -anyseq\n")
        stream.write("select -assert-none t:$dlatch\n")
        stream.write(f"write_rtlil {os.path.join(work, 'model.il')}\n")
    run_yosys(script, work, "single_clock")
    return converted


def prove(proof, build, timeout):
    work = os.path.join(build, proof["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()
    try:
        elaborate(proof, work)
        converted = 0
        if proof.get("clock"):
            converted = single_clock(proof, work)
        for path in [proof["sby"]] + proof.get("copy", []):
            shutil.copy(os.path.join(HERE, path), os.path.join(work, path))
    except (RuntimeError, OSError, KeyError) as error:
        return "ERROR", time.time() - start, str(error)

    log = os.path.join(work, "sby.log")
    with open(log, "w") as stream:
        stream.write(f"{converted} registers moved from gated clocks to enables\n")
        stream.flush()
        process = subprocess.Popen(["sby", "-f", proof["sby"]], cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "TIMEOUT", time.time() - start, f"no answer within {timeout} s"
    status = "ERROR"
    with open(log) as stream:
        for line in stream:
            match = re.search(r"DONE \((\w+), rc=\d+\)", line)
            if match:
                status = match.group(1)
            if "conflicting drivers" in line:
                return "ERROR", time.time() - start, f"conflicting drivers in the model, see {log}"
    return status, time.time() - start, log


PROOFS = {
    "replay_cover": {
        "name": "replay_cover",
        "top": "replay_cover",
        "clock": "gpu_clk",
        "sby": "replay_cover.sby",
        "rtl": ["rtl/vsr_pkg.sv", "rtl/vsr_clock_gate.sv", "rtl/vsr_ingress.sv", "rtl/vsr_rank.sv",
                "rtl/vsr_replay.sv"],
        "formal": ["replay_cover.sv", "replay_helpers.sv"],
    },
    "replay_reach": {
        "name": "replay_reach",
        "top": "replay_cover",
        "clock": "gpu_clk",
        "sby": "replay_reach.sby",
        "rtl": ["rtl/vsr_pkg.sv", "rtl/vsr_clock_gate.sv", "rtl/vsr_ingress.sv", "rtl/vsr_rank.sv",
                "rtl/vsr_replay.sv"],
        "formal": ["replay_cover.sv", "replay_helpers.sv"],
    },
    "reset_rule": {
        "name": "reset_rule",
        "top": "read_return_core",
        "sby": "reset_rule.sby",
        "copy": ["read_return.sv"],
        "rtl": ["rtl/vsr_clock_gate.sv", "rtl/vsr_sync.sv", "rtl/vsr_reset_sync.sv", "rtl/vsr_reset_ctrl.sv",
                "rtl/vsr_async_fifo.sv", "rtl/vsr_axi_manager.sv"],
        "formal": ["read_return_core.sv"],
    },
    "reset_reach": {
        "name": "reset_reach",
        "top": "read_return_core",
        "sby": "reset_reach.sby",
        "copy": ["read_return.sv"],
        "rtl": ["rtl/vsr_clock_gate.sv", "rtl/vsr_sync.sv", "rtl/vsr_reset_sync.sv", "rtl/vsr_reset_ctrl.sv",
                "rtl/vsr_async_fifo.sv", "rtl/vsr_axi_manager.sv"],
        "formal": ["read_return_core.sv"],
    },
    # The fabric-side rule that the gpu-side proof assumes; pdr has not decided
    # it, so it is left out of the default run and is run by name.
    "read_return": {
        "name": "read_return",
        "default": False,
        "top": "read_return_core",
        "sby": "read_return.sby",
        "copy": ["read_return.sv"],
        "rtl": ["rtl/vsr_clock_gate.sv", "rtl/vsr_sync.sv", "rtl/vsr_reset_sync.sv", "rtl/vsr_reset_ctrl.sv",
                "rtl/vsr_async_fifo.sv", "rtl/vsr_axi_manager.sv"],
        "formal": ["read_return_core.sv"],
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*", help="proofs to run; all but read_return by default")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal_root_gate"))
    parser.add_argument("--rtl", default=None, help="RTL folder read in place of rtl/")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each proof, elaboration included")
    args = parser.parse_args()
    names = args.proofs or [name for name, proof in PROOFS.items() if proof.get("default", True)]
    os.makedirs(args.build, exist_ok=True)
    failed = 0
    for name in names:
        proof = dict(PROOFS[name])
        if args.rtl:
            proof["rtl"] = [os.path.join(os.path.abspath(args.rtl), os.path.relpath(path, "rtl")) for path in proof["rtl"]]
        status, seconds, detail = prove(proof, args.build, args.timeout)
        print(f"{name:20s} {status:8s} {seconds:8.0f} s  {detail}")
        failed += status != "PASS"
    print(f"{len(names) - failed} of {len(names)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
