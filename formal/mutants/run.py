#!/usr/bin/env python3

import argparse
import concurrent.futures
import glob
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
MACROS = ["macros/fakeram_256x64.sv", "macros/fakeregfile_128x64.sv", "macros/fakeregfile_64x64.sv"]

# the power-up reset of the specification: both inputs low together, longer than 10 ns
POWER_UP_TICKS = 48


def design_files():
    with open(os.path.join(ROOT, "design.json")) as stream:
        return json.load(stream)["files"]


def header(path):
    # '# edit FILE', then '#   old: TEXT' and '#   new: TEXT', and '# scope MODULE';
    # optional: '# wrap FILE', a module read with the RTL that the scope may name,
    # '# macros FILE', models read in place of the macros of their names, and '# miter FILE', a
    # miter of the modules gold and mutant used in place of the generated one,
    # '# clock single', clock gates turned into register enables, and '# engine scorr',
    # sby's model proved by correspond() below
    fields = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("#"):
                break
            match = re.match(r"#\s+(edit|scope|wrap|macros|miter|clock|engine)\s+(\S+)", line)
            if match:
                fields[match.group(1)] = match.group(2)
            match = re.match(r"#\s+(old|new):\s?(.*)$", line.rstrip("\n"))
            if match:
                fields[match.group(1)] = match.group(2).replace("\\n", "\n")
    missing = {"edit", "old", "new", "scope"} - set(fields)
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))} line")
    return fields


def mutate(source, target, fields):
    shutil.copytree(os.path.join(ROOT, "rtl"), target)
    path = os.path.join(target, os.path.relpath(fields["edit"], "rtl"))
    with open(path) as stream:
        text = stream.read()
    if text.count(fields["old"]) != 1:
        raise ValueError(f"{fields['edit']}: the old text occurs {text.count(fields['old'])} times, not once")
    with open(path, "w") as stream:
        stream.write(text.replace(fields["old"], fields["new"]))


def elaborate(rtl, scope, name, work, fields):
    files = [os.path.join(rtl, os.path.relpath(path, "rtl")) for path in design_files()]
    if "wrap" in fields:
        files.append(os.path.join(ROOT, fields["wrap"]))
    macros = [os.path.join(ROOT, path) for path in MACROS]
    if "macros" in fields:
        with open(os.path.join(ROOT, fields["macros"])) as stream:
            modelled = set(re.findall(r"^module\s+(\w+)", stream.read(), re.M))
        macros = [path for path in macros if os.path.splitext(os.path.basename(path))[0] not in modelled]
        macros.append(os.path.join(ROOT, fields["macros"]))
    script = os.path.join(work, f"{name}.ys")
    with open(script, "w") as stream:
        stream.write(f"read_slang --top {scope} --single-unit --ignore-timing --ignore-assertions "
                     f"-I{rtl} {os.path.join(HERE, 'icg_model.sv')} {' '.join(macros)} {' '.join(files)}\n")
        stream.write(f"hierarchy -top {scope}\nproc\nflatten\nchformal -remove\ndelete t:$print t:$scopeinfo\n")
        stream.write("memory -nomap\nmemory_map\nopt_clean\nsetundef -undriven -zero\nsetundef -zero\nsetundef -zero -init\nopt_clean\n")
        stream.write(f"rename {scope} {name}\nwrite_rtlil {os.path.join(work, name + '.il')}\n")
        stream.write(f"write_json {os.path.join(work, name + '.json')}\n")
    log = os.path.join(work, f"{name}.yosys.log")
    with open(log, "w") as stream:
        done = subprocess.run(["yosys", "-q", "-s", script], stdout=stream, stderr=subprocess.STDOUT, cwd=work)
    if done.returncode != 0:
        raise RuntimeError(f"yosys failed on {name}, see {log}")
    with open(os.path.join(work, name + ".json")) as stream:
        design = json.load(stream)
    if fields.get("clock") == "single":
        gates = single_clock(design["modules"][name])
        with open(os.path.join(work, name + ".json"), "w") as stream:
            json.dump(design, stream)
        with open(log, "a") as stream:
            stream.write(f"{gates} clock gates turned into register enables\n")
            done = subprocess.run(["yosys", "-q", "-p", f"read_json {name}.json; opt_clean; write_rtlil {name}.il"],
                                  stdout=stream, stderr=subprocess.STDOUT, cwd=work)
        if done.returncode != 0:
            raise RuntimeError(f"yosys failed on {name}, see {log}")
    return design["modules"][name]["ports"]


def single_clock(module):
    # A register below a clock gate becomes a register on the gate's input clock that
    # loads while the gate's latch holds 1. The latch is open while the clock is low, so
    # at a rising edge it holds the enable of the cycle that ends there, and the proof
    # can then run with one clock (multiclock off).
    cells = module["cells"]
    latches = {cell["connections"]["Q"][0]: cell for cell in cells.values()
               if cell["type"] == "$dlatch" and int(cell["parameters"]["EN_POLARITY"], 2) == 0}
    gated = {}
    for cell in cells.values():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        first, second = cell["connections"]["A"][0], cell["connections"]["B"][0]
        for clock, latch in ((first, second), (second, first)):
            if latch in latches and latches[latch]["connections"]["EN"] == [clock]:
                gated[cell["connections"]["Y"][0]] = (clock, latches[latch]["connections"]["D"][0])
    roots = set()
    for cell in cells.values():
        if cell["type"] not in ("$dff", "$dffe"):
            if cell["type"] not in ("$dlatch",) and cell["type"].startswith("$") and "dff" in cell["type"]:
                raise RuntimeError(f"register cell {cell['type']} is not handled")
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise RuntimeError("a register on a falling edge")
        clock = cell["connections"]["CLK"][0]
        if clock in gated:
            if cell["type"] == "$dffe":
                raise RuntimeError("a register with an enable below a clock gate")
            clock, enable = gated[clock]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
        roots.add(clock)
    if len(roots) > 1 or roots & set(gated):
        raise RuntimeError(f"registers on {len(roots)} clocks after the gates were removed")
    return len(gated)


def miter_top(ports, scope, path):
    lines = ["module miter_top ("]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    lines.append(",\n".join(f"  input logic [{len(ports[name]['bits']) - 1}:0] {name}" for name in inputs))
    lines.append(");\n")
    for side in ("gold", "mutant"):
        for name in outputs:
            lines.append(f"  logic [{len(ports[name]['bits']) - 1}:0] {side}_{name};")
    lines.append("")
    for side in ("gold", "mutant"):
        connections = [f".{name}({name})" for name in inputs] + [f".{name}({side}_{name})" for name in outputs]
        lines.append(f"  {side} u_{side} (" + ", ".join(connections) + ");")
    lines.append("")
    lines.append("  logic [7:0] ticks = 8'd0;\n")
    lines.append("  always @($global_clock) begin")
    lines.append("    if (ticks != 8'hFF) begin\n      ticks <= ticks + 8'd1;\n    end\n  end\n")
    lines.append("  always @* begin")
    # scan is off in func, and resets are low from power-up for longer than the minimum
    for name in inputs:
        if name in ("scan_en", "scan_mode", "scan_in"):
            lines.append(f"    assume ({name} == '0);")
    if scope == "otley_vsr":
        lines.append(f"    if (ticks < 8'd{POWER_UP_TICKS}) begin")
        lines.append("      assume (!gpu_rst_n && !fabric_rst_n);\n    end")
    else:
        resets = [name for name in inputs if name.endswith("_reset")]
        lines.append("    if (ticks < 8'd4) begin")
        for name in resets:
            lines.append(f"      assume ({name});")
        lines.append("    end")
    for name in outputs:
        lines.append(f"    assert (gold_{name} == mutant_{name});")
    lines.append("  end\n")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def prove(sby, build, timeout):
    name = os.path.splitext(os.path.basename(sby))[0]
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()
    try:
        fields = header(sby)
        mutate(ROOT, os.path.join(work, "rtl_mutant"), fields)
        ports = elaborate(os.path.join(ROOT, "rtl"), fields["scope"], "gold", work, fields)
        elaborate(os.path.join(work, "rtl_mutant"), fields["scope"], "mutant", work, fields)
        if "miter" in fields:
            shutil.copy(os.path.join(ROOT, fields["miter"]), os.path.join(work, "miter_top.sv"))
        else:
            miter_top(ports, fields["scope"], os.path.join(work, "miter_top.sv"))
        shutil.copy(sby, os.path.join(work, name + ".sby"))
    except (ValueError, RuntimeError, OSError) as error:
        return name, "ERROR", time.time() - start, str(error)

    log = os.path.join(work, "sby.log")
    with open(log, "w") as stream:
        process = subprocess.Popen(["sby", "-f", name + ".sby"], cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return name, "TIMEOUT", time.time() - start, f"no answer within {timeout} s"
    status = "ERROR"
    with open(log) as stream:
        for line in stream:
            match = re.search(r"DONE \((\w+), rc=\d+\)", line)
            if match:
                status = match.group(1)
    if fields.get("engine") != "scorr" or status != "PASS":
        return name, status, time.time() - start, log
    return correspond(name, work, start, timeout)


def correspond(name, work, start, timeout):
    # Signal correspondence merges every register that both copies hold equal, by
    # induction over all inputs with the assumptions left out, and pdr then proves the
    # rest under them. sby's model is used as it is, with its assumptions as the last
    # outputs.
    model = os.path.join(name, "model", "design_aiger.aig")
    log = os.path.join(work, "abc.log")
    count = subprocess.run(["yosys-abc", "-c", f"read_aiger {model}; print_stats"], cwd=work, capture_output=True,
                           text=True)
    found = re.search(r"The last (\d+) outputs are interpreted as constraints", count.stdout)
    fold = f"constr -N {found.group(1)}; fold; strash; " if found else ""
    script = f"read_aiger {model}; strash; &get; &scl; &scorr -C 5000; &put; {fold}orpos; print_stats; pdr -v"
    with open(log, "w") as stream:
        stream.write(f"yosys-abc -c '{script}'\n")
        stream.flush()
        try:
            done = subprocess.run(["yosys-abc", "-c", script], cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            return name, "TIMEOUT", time.time() - start, f"no answer within {timeout} s"
    with open(log) as stream:
        text = stream.read()
    if done.returncode == 0 and re.search(r"^Property proved", text, re.M):
        return name, "PASS", time.time() - start, log
    if re.search(r"was asserted in frame", text):
        return name, "FAIL", time.time() - start, log
    return name, "ERROR", time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scripts", nargs="*", help="proofs to run; all m*.sby beside this file by default")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal_mutants"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof, elaboration included")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    scripts = args.scripts or sorted(glob.glob(os.path.join(HERE, "m*.sby")))
    if not scripts:
        print("no proofs to run")
        return 1
    os.makedirs(args.build, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda script: prove(os.path.abspath(script), args.build, args.timeout), scripts))
    failed = 0
    for name, status, seconds, detail in results:
        print(f"{name:28s} {status:8s} {seconds:8.0f} s  {detail}")
        failed += status != "PASS"
    print(f"{len(results) - failed} of {len(results)} proved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
