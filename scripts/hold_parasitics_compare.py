#!/usr/bin/env python3
"""Compare the worst hold paths at FF of one layout under two sets of parasitics,
endpoint by endpoint and net by net, from two folders of
scripts/hold_path_parasitics.tcl and the SPEF of each.
"""

import argparse
import heapq
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

DRIVER = re.compile(r"^\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
LOAD = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
VALUE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"input external delay|clock uncertainty|clock reconvergence pessimism|library hold time)\s*$")
TOTAL = re.compile(r"^\s+(-?[\d.]+)\s+(data arrival time|data required time|slack \(\w+\))\s*$")


def clean(name):
    return name.replace("\\", "")


def fail(message):
    raise SystemExit(f"hold_parasitics_compare: FAIL {message}")


def parse_paths(path):
    paths = {}
    blocks = Path(path).read_text().split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{path} holds no paths")
    for block in blocks:
        start = clean(block.split()[0])
        start_is_port = "(input port" in block.splitlines()[0]
        record = {"start": start, "launch": [], "data": [], "capture": [], "external": 0.0,
                  "crpr": 0.0, "uncertainty": 0.0}
        section = "launch"
        last_time = 0.0
        net = None
        for line in block.splitlines():
            match = VALUE.match(line)
            if match:
                delay, kind = float(match.group(1)), match.group(3)
                if kind == "input external delay":
                    record["launch_clock"] = last_time
                    record["external"] = delay
                    section = "data"
                elif kind == "clock uncertainty":
                    record["capture_clock"] = last_time
                    record["uncertainty"] = delay
                elif kind == "clock reconvergence pessimism":
                    record["crpr"] = delay
                elif kind == "library hold time":
                    record["hold"] = delay
                continue
            match = TOTAL.match(line)
            if match:
                value, kind = float(match.group(1)), match.group(2)
                if kind == "data arrival time" and section == "data":
                    record["arrival"] = value
                    section = "capture"
                elif kind.startswith("slack"):
                    record["slack"] = value
                continue
            match = NET.match(line)
            if match:
                net = clean(match.group(1))
                continue
            match = DRIVER.match(line)
            if match:
                entry = {"kind": "driver", "fanout": int(match.group(1)), "cap": float(match.group(2)),
                         "slew": float(match.group(3)), "delay": float(match.group(4)), "time": float(match.group(5)),
                         "pin": clean(match.group(7)), "cell": match.group(8), "net": None}
            else:
                match = LOAD.match(line)
                if not match:
                    continue
                entry = {"kind": "load", "slew": float(match.group(1)), "delay": float(match.group(2)),
                         "time": float(match.group(3)), "pin": clean(match.group(5)), "cell": match.group(6), "net": net}
            if section == "capture" and "capture_clock" in record:
                continue
            record[section].append(entry)
            last_time = entry["time"]
            if entry["kind"] == "driver":
                net = None
            if section == "launch" and not start_is_port and entry["kind"] == "load" \
                    and entry["pin"].startswith(start + "/"):
                record["launch_clock"] = entry["time"]
                section = "data"
        # a driver's net is named on the line after it
        for name in ("launch", "data", "capture"):
            entries = record[name]
            for index, entry in enumerate(entries):
                if entry["kind"] == "driver":
                    following = next((e for e in entries[index + 1:] if e["kind"] == "load"), None)
                    entry["net"] = following["net"] if following else None
        for key in ("launch_clock", "arrival", "capture_clock", "hold", "slack"):
            if key not in record:
                fail(f"{path}: path from {start} has no {key}")
        record["data_delay"] = record["arrival"] - record["launch_clock"] - record["external"]
        end = record["data"][-1]["pin"]
        record["end"] = end
        paths[end] = record
    return paths


def parse_lengths(path):
    lengths = {}
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    if header[:3] != ["tool", "net", "total_wl"]:
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(header):
            fail(f"{path} unparsed: {line}")
        lengths[clean(fields[1])] = {key: float(value) for key, value in zip(header[2:], fields[2:])}
    return lengths


def parse_spef(path, wanted):
    """Total and coupling capacitance (fF) and total resistance (ohm) of every
    net, and the resistance from the driver to every other pin of the wanted."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = clean(value.strip())
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = clean(names.get(name, name))
                current = {"cap": float(total) * c_scale, "coupling": 0.0, "res": 0.0,
                           "edges": defaultdict(list) if name in wanted else None, "pins": [], "driver": None}
                nets[name] = current
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "conn" and current["edges"] is not None:
                fields = line.split()
                if len(fields) >= 3 and fields[0] in ("*I", "*P"):
                    node = resolve(fields[1], names)
                    current["pins"].append(node)
                    # an input port drives its net, an instance output pin drives its own
                    drives = fields[2] == ("I" if fields[0] == "*P" else "O")
                    if drives:
                        current["driver"] = node
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    current["coupling"] += float(fields[3]) * c_scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    value = float(fields[3]) * r_scale
                    first, second = resolve(fields[1], names), resolve(fields[2], names)
                    current["res"] += value
                    if current["edges"] is not None:
                        current["edges"][first].append((second, value))
                        current["edges"][second].append((first, value))
    if c_scale is None or r_scale is None:
        fail(f"{path} has no units")
    for name, net in nets.items():
        net["to_pin"] = {}
        if net["edges"] is None or net["driver"] is None:
            continue
        distance = {net["driver"]: 0.0}
        queue = [(0.0, net["driver"])]
        while queue:
            here, node = heapq.heappop(queue)
            if here > distance.get(node, math.inf):
                continue
            for other, value in net["edges"][node]:
                if here + value < distance.get(other, math.inf):
                    distance[other] = here + value
                    heapq.heappush(queue, (here + value, other))
        for pin in net["pins"]:
            net["to_pin"][pin] = distance.get(pin, math.nan)
        del net["edges"]
    return nets


def resolve(node, names):
    node = clean(node)
    if ":" in node:
        owner, pin = node.rsplit(":", 1)
        owner = names.get(owner, owner)
        if pin.isdigit():
            return f"{owner}:{pin}"
        return f"{owner}/{pin}"
    return names.get(node, node)


def hops(entries):
    """(driver, load) pairs of one section, in path order."""
    pairs = []
    driver = None
    for entry in entries:
        if entry["kind"] == "driver":
            driver = entry
        elif driver is not None:
            pairs.append((driver, entry))
    return pairs


def total_length(fields):
    return fields.get("total_wl", math.nan)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("LABEL", "FOLDER", "SPEF"),
                        help="a view: its label, the folder of hold_path_parasitics.tcl and its SPEF")
    parser.add_argument("--endpoints", required=True, help="the endpoints, one a line, in the order of the table")
    parser.add_argument("--data-nets", help="file to take the nets of the second view's data paths, one a line")
    args = parser.parse_args()
    if len(args.view) != 2:
        fail("exactly two views are compared, the estimate first")

    # the nets of both views, since a clock path can take another branch
    wanted = set()
    for _, folder, _ in args.view:
        text = (Path(folder) / "nets.txt").read_text()
        wanted |= {clean(line.strip()) for line in text.splitlines() if line.strip()}
    views = []
    for label, folder, spef in args.view:
        folder = Path(folder)
        paths = parse_paths(folder / "paths.rpt")
        lengths = parse_lengths(folder / "lengths.csv")
        nets = parse_spef(spef, wanted)
        missing = sorted(wanted - set(nets))
        if missing:
            fail(f"{label}: {len(missing)} nets not in {spef}, first {missing[0]}")
        views.append({"label": label, "paths": paths, "lengths": lengths, "nets": nets})
    first, second = views
    endpoints = [clean(line.strip()) for line in Path(args.endpoints).read_text().splitlines() if line.strip()]
    if args.data_nets:
        data_nets = sorted({entry["net"] for path in second["paths"].values() for entry in path["data"] if entry["net"]})
        Path(args.data_nets).write_text("\n".join(data_nets) + "\n")

    print(f"# slack at FF by part of the check, {first['label']} minus {second['label']} (ps); "
          "positive is optimism of the first view")
    print("endpoint\tstart\tslack_1\tslack_2\tdelta\tlaunch_clock\tdata\tcapture_clock\tcrpr\tlibrary_hold\t"
          "data_wire\tdata_cell\tsame_path")
    for end in endpoints:
        a, b = first["paths"].get(end), second["paths"].get(end)
        if a is None or b is None:
            fail(f"no path to {end} in one view")
        same = [e["pin"] for e in a["data"]] == [e["pin"] for e in b["data"]]
        wire = sum(e["delay"] for e in a["data"] if e["kind"] == "load") - \
            sum(e["delay"] for e in b["data"] if e["kind"] == "load")
        cell = sum(e["delay"] for e in a["data"] if e["kind"] == "driver") - \
            sum(e["delay"] for e in b["data"] if e["kind"] == "driver")
        print(f"{end}\t{a['start']}\t{a['slack']:.2f}\t{b['slack']:.2f}\t{a['slack'] - b['slack']:+.2f}\t"
              f"{a['launch_clock'] + a['external'] - b['launch_clock'] - b['external']:+.2f}\t"
              f"{a['data_delay'] - b['data_delay']:+.2f}\t{-(a['capture_clock'] - b['capture_clock']):+.2f}\t"
              f"{-(a['crpr'] - b['crpr']):+.2f}\t{-(a['hold'] - b['hold']):+.2f}\t{wire:+.2f}\t"
              f"{cell:+.2f}\t{'yes' if same else 'no'}")

    print()
    print(f"# every hop of the paths: {first['label']} / {second['label']}")
    print("endpoint\tsection\tnet\tdriver\tload_pin\tlength_um\twire_cap_fF\tload_cap_fF\tcoupling_fF\t"
          "res_to_pin_ohm\tdriver_slew_ps\tcell_delay_ps\twire_delay_ps\tsink_slew_ps")
    sums = defaultdict(lambda: [0.0, 0.0])
    seen = set()
    for end in endpoints:
        for section in ("launch", "data", "capture"):
            other = {entry["pin"]: entry for entry in second["paths"][end][section]}
            for driver, load in hops(first["paths"][end][section]):
                net = load["net"]
                if net is None:
                    continue
                values = []
                for view in views:
                    parasitics = view["nets"].get(net)
                    length = total_length(view["lengths"].get(net, {}))
                    values.append((length, parasitics))
                driver_2, load_2 = other.get(driver["pin"]), other.get(load["pin"])
                (length_1, rc_1), (length_2, rc_2) = values
                row = [end, section, net, driver["pin"], load["pin"],
                       f"{length_1:.2f}/{length_2:.2f}",
                       f"{rc_1['cap']:.2f}/{rc_2['cap']:.2f}",
                       f"{driver['cap']:.2f}/{driver_2['cap'] if driver_2 else math.nan:.2f}",
                       f"{rc_1['coupling']:.2f}/{rc_2['coupling']:.2f}",
                       f"{rc_1['to_pin'].get(load['pin'], math.nan):.0f}/{rc_2['to_pin'].get(load['pin'], math.nan):.0f}",
                       f"{driver['slew']:.2f}/{driver_2['slew'] if driver_2 else math.nan:.2f}",
                       f"{driver['delay']:.2f}/{driver_2['delay'] if driver_2 else math.nan:.2f}",
                       f"{load['delay']:.2f}/{load_2['delay'] if load_2 else math.nan:.2f}",
                       f"{load['slew']:.2f}/{load_2['slew'] if load_2 else math.nan:.2f}"]
                print("\t".join(row))
                group = "clock" if section != "data" else "data"
                if (group, net) not in seen and not math.isnan(length_1) and not math.isnan(length_2):
                    seen.add((group, net))
                    sums[(group, "length")][0] += length_1
                    sums[(group, "length")][1] += length_2
                    sums[(group, "wire_cap")][0] += rc_1["cap"]
                    sums[(group, "wire_cap")][1] += rc_2["cap"]
                    sums[(group, "nets")][0] += 1

    print()
    print(f"# totals over distinct nets: {first['label']} / {second['label']}")
    for group in ("data", "clock"):
        count = int(sums[(group, "nets")][0])
        length = sums[(group, "length")]
        cap = sums[(group, "wire_cap")]
        if not count or not min(length) or not min(cap):
            print(f"{group}: no lengths in one view")
            continue
        print(f"{group}: {count} nets, length {length[0]:.1f}/{length[1]:.1f} um ({length[0] / length[1]:.2f}), "
              f"wire cap {cap[0]:.1f}/{cap[1]:.1f} fF ({cap[0] / cap[1]:.2f}), "
              f"per um {cap[0] / length[0]:.4f}/{cap[1] / length[1]:.4f} fF")

    print()
    print(f"# every net of the design in both views, by the length of the second: {first['label']} / {second['label']}")
    print("length_um	nets	length_um	cap_fF	cap_per_um_fF")
    bounds = [0, 2, 5, 10, 20, 50, 100, math.inf]
    bins = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for net, fields in second["lengths"].items():
        if net not in first["lengths"] or net not in first["nets"] or net not in second["nets"]:
            continue
        length_2 = total_length(fields)
        index = next(i for i in range(len(bounds) - 1) if length_2 < bounds[i + 1])
        for key in (index, "all"):
            entry = bins[key]
            entry[0] += 1
            entry[1] += total_length(first["lengths"][net])
            entry[2] += length_2
            entry[3] += first["nets"][net]["cap"]
            entry[4] += second["nets"][net]["cap"]
    for key in list(range(len(bounds) - 1)) + ["all"]:
        count, length_1, length_2, cap_1, cap_2 = bins[key]
        if not count or not length_2 or not cap_2:
            continue
        label = "all" if key == "all" else f"{bounds[key]:g} to {bounds[key + 1]:g}"
        print(f"{label}\t{count}\t{length_1:.0f}/{length_2:.0f} ({length_1 / max(length_2, 1e-9):.2f})\t"
              f"{cap_1:.0f}/{cap_2:.0f} ({cap_1 / cap_2:.2f})\t"
              f"{cap_1 / max(length_1, 1e-9):.4f}/{cap_2 / max(length_2, 1e-9):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
