#!/usr/bin/env python3
"""Reads back the hand-off files that the OpenROAD sessions of make
handoff-check do not: the GDS, the netlist against the scan chain
description, the SPEF headers, the reports, and the pin map of the
integration notes. Also gathers the sessions' port differences by
interface."""
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_map  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--check", required=True, help="the sessions' output folder")
parser.add_argument("--doc", required=True, help="the integration notes")
parser.add_argument("--reports", required=True, help="the report files handed off, under reports/")
parser.add_argument("--sessions", required=True, help="MODE_CORNER of every timing session")
parser.add_argument("--top", default="otley_vsr")
args = parser.parse_args()

failures = []
lines = []


def note(text):
    lines.append(text)
    print(f"handoff_check: {text}")


def fail(text):
    failures.append(text)
    note(f"FAIL {text}")


def path(name):
    return os.path.join(args.handoff, name)


# abstract: size for the GDS comparison
lef_pins, lef_size = pin_map.read_lef(path(f"{args.top}.lef"))

# GDS
try:
    import klayout.db as kdb
except ImportError as error:
    fail(f"GDS not read: no klayout module ({error})")
else:
    layout = kdb.Layout()
    layout.read(path(f"{args.top}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"GDS top cells {tops}, expected {args.top} alone")
    else:
        box = layout.top_cell().dbbox()
        note(f"GDS: top cell {args.top}, {layout.cells()} cells, extent {box.left:.3f} {box.bottom:.3f} "
             f"{box.right:.3f} {box.top:.3f} um")
        if box.left < -0.001 or box.bottom < -0.001 or box.right > lef_size[0] + 0.001 or box.top > lef_size[1] + 0.001:
            fail(f"GDS extent exceeds the abstract's {lef_size[0]} x {lef_size[1]} um")
        empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name.startswith("fake")]
        if empty:
            note(f"GDS: {len(empty)} macro cells without layout ({', '.join(sorted(empty))}), as the kit ships them")

# netlist and scan chains
instances = {}
with open(path(f"{args.top}.v")) as stream:
    text = stream.read()
if not re.search(rf"^module {args.top}\s*\(", text, re.M):
    fail(f"netlist has no module {args.top}")
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
    cell, name = match.groups()
    if cell not in ("module", "input", "output", "wire", "inout"):
        instances[name.lstrip("\\")] = cell
scan_flops = {name for name, cell in instances.items() if cell.startswith("SDFH")}
chains = {}
current = None
with open(path("scan_chains.txt")) as stream:
    for line in stream:
        words = line.split()
        if not words or words[0] == "position":
            continue
        if words[0] == "chain":
            fields = dict(zip(words[0::2], words[1::2]))
            current = fields["chain"]
            chains[current] = {"fields": fields, "flops": []}
        else:
            chains[current]["flops"].append((int(words[0]), int(words[1]), words[2], words[3]))
listed = set()
for index, chain in sorted(chains.items()):
    flops = chain["flops"]
    fields = chain["fields"]
    if int(fields["length"]) != len(flops) or [flop[0] for flop in flops] != list(range(len(flops))):
        fail(f"scan chain {index}: length {fields['length']} against {len(flops)} rows")
    for _, _, cell, name in flops:
        if instances.get(name) != cell:
            fail(f"scan chain {index}: {name} ({cell}) is not in the netlist as such")
            break
        listed.add(name)
    for port in (fields["scan_in"], fields["scan_out"]):
        if not re.search(rf"\b{re.escape(port.split('[')[0])}\b", text):
            fail(f"scan chain {index}: no port {port} in the netlist")
if listed != scan_flops:
    fail(f"scan chains list {len(listed)} flops, the netlist has {len(scan_flops)} scan flops")
note(f"netlist: {len(instances)} instances, {len(scan_flops)} scan flops, all on the {len(chains)} chains "
     f"of the description ({', '.join(c['fields']['length'] for _, c in sorted(chains.items()))})")

# parasitics
for spef in sorted(glob.glob(path("spef/*.spef"))):
    with open(spef) as stream:
        head = stream.read(400)
    if f'*DESIGN "{args.top}"' not in head:
        fail(f"{spef}: not a SPEF of {args.top}")
note(f"SPEF: {len(glob.glob(path('spef/*.spef')))} files with the design's header; read in full by the flat timing sessions")

# stand-alone constraints
for sdc in sorted(glob.glob(path("constraints/*.sdc"))):
    with open(sdc) as stream:
        body = stream.read()
    for word in ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff"):
        if word in body:
            fail(f"{sdc} still needs {word}")

# reports and tables: exactly the listed files, each with its content
reports = args.reports.split()
found = sorted(os.path.relpath(os.path.join(folder, name), path("reports"))
               for folder, _, names in os.walk(path("reports")) for name in names)
for name in sorted(set(found) - set(reports)):
    fail(f"reports/{name} is not on the list of hand-off reports")
for name in reports:
    report = path(f"reports/{name}")
    if not os.path.isfile(report) or not os.path.getsize(report):
        fail(f"reports/{name}: missing or empty")
        continue
    with open(report) as stream:
        text = stream.read()
    if name.endswith("instances.tsv"):
        rows = text.splitlines()
        if rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"] or len(rows) < 2:
            fail(f"reports/{name}: not a table of instance power")
            continue
        total = sum(float(row.split("\t")[5]) for row in rows[1:])
        note(f"reports/{name}: {len(rows) - 1} instances, {total * 1e3:.2f} mW in all")
    elif name.endswith(".voltage.csv") or name.endswith(".current.csv"):
        rows = text.count("\n") - 1
        if not text.startswith(("Instance,Terminal,Layer", "Node0 Layer")) or rows <= 0:
            fail(f"reports/{name}: not a table of the IR analysis")
        else:
            note(f"reports/{name}: {rows} rows")
    elif name.endswith(".log"):
        drop = re.search(r"Percentage drop\s*:\s*([0-9.]+) %", text)
        if not drop or "SCRIPT FINISHED" not in text:
            fail(f"reports/{name}: no finished IR report")
        else:
            note(f"reports/{name}: worst drop {drop.group(1)}%")
    elif name.endswith(".json"):
        verdict = json.loads(text).get("verdict")
        note(f"reports/{name}: verdict {verdict}")
    else:
        fail(f"reports/{name}: no reader for this kind of file")
with open(args.doc) as stream:
    listed = set(re.findall(r"``reports/([^`]+)``", stream.read()))
for name in sorted(set(reports) - listed):
    fail(f"reports/{name} is handed off but has no line in {args.doc}")
for name in sorted(listed - set(reports)):
    fail(f"reports/{name} is described in {args.doc} but not handed off")

# the OpenROAD sessions' records
sessions = args.sessions.split()
for log in sorted(glob.glob(os.path.join(args.check, "flat_*.log"))):
    with open(log) as stream:
        text = stream.read()
    found = re.search(r"Found (\d+) unannotated drivers\.\n((?:\s+\S+\n)*)", text)
    if not found:
        fail(f"{os.path.basename(log)}: no annotation report")
    else:
        drivers = found.group(2).split()
        note(f"{os.path.basename(log)}: {found.group(1)} unannotated drivers {' '.join(drivers)}")

# worst differences by mode, corner and interface
table = []
for session in sessions:
    differences = os.path.join(args.check, f"differences_{session}.tsv")
    if not os.path.exists(differences):
        fail(f"{session}: no port differences in {args.check}")
        continue
    by_interface = {}
    with open(differences) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            entry = by_interface.setdefault(row["interface"], {"model": [], "sdc": []})
            if row["model_minus_flat"] != "none":
                entry["model"].append(float(row["model_minus_flat"]))
            if row["flat_minus_committed"] != "none":
                entry["sdc"].append(float(row["flat_minus_committed"]))
    mode, corner = session.split("_")
    for interface, entry in sorted(by_interface.items()):
        model = sorted(entry["model"])
        sdc = sorted(entry["sdc"], key=abs)
        table.append((mode, corner, interface, len(model),
                      f"{model[-1]:.1f}" if model else "none", f"{model[len(model) // 2]:.1f}" if model else "none",
                      f"{model[0]:.1f}" if model else "none", f"{sdc[-1]:.1f}" if sdc else "none"))
note("mode corner interface checks model-minus-flat(most optimistic typical most pessimistic) flat-minus-committed(largest), ps")
for row in table:
    note(" ".join(str(field) for field in row))
problems = os.path.join(args.check, "lef_problems.txt")
if not os.path.exists(problems):
    fail("the abstract was not compared with the layout")
elif open(problems).read().strip():
    fail(f"the abstract differs from the layout ({problems})")

# pin map of the integration notes
pin_table, pad_table = pin_map.tables(path(f"{args.top}.lef"))
with open(args.doc) as stream:
    document = stream.read()
for label, table in (("pin map", pin_table), ("supply pad", pad_table)):
    if table in document:
        note(f"{args.doc}: the {label} table matches the abstract")
    else:
        fail(f"{args.doc}: the {label} table differs from the abstract (scripts/pin_map.py prints it)")

with open(os.path.join(args.check, "record.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
if failures:
    print(f"handoff_check: FAIL {len(failures)} problems")
    sys.exit(1)
print("handoff_check: pass (files, reports and pin map)")
