#!/usr/bin/env python3
"""Write a SPEF that takes the named nets from a donor SPEF and every other
net from a base SPEF, in the base's units and with names written out.

The estimate that estimate_parasitics writes has no name map and counts in fF
and kohm, while the extraction maps names and counts in pF and ohm, so every
name and value of a donor net is rewritten.
"""

import argparse
import sys

SCALE = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def clean(name):
    return name.replace("\\", "")


def units(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                key, value, unit = line.split()[:3]
                found[key] = float(value) * SCALE[unit.upper()]
            if line.startswith("*D_NET"):
                break
    if len(found) != 2:
        raise SystemExit(f"merge_spef_nets: FAIL {path} has no units")
    return found["*C_UNIT"], found["*R_UNIT"]


def rename(token, names):
    if not token.startswith("*") or not token[1:2].isdigit():
        return token
    owner, colon, rest = token.partition(":")
    return names.get(owner, owner) + colon + rest


def donor_nets(path, wanted, cap_factor, res_factor):
    names = {}
    sections = {}
    current = None
    mode = None
    with open(path) as stream:
        for line in stream:
            if current is None and line.startswith("*") and line[1:2].isdigit() and "D_NET" not in line:
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                if clean(name) in wanted:
                    current = [f"*D_NET {name} {float(total) * cap_factor:g}\n"]
                    sections[clean(name)] = current
                else:
                    current = None
                mode = None
                continue
            if current is None:
                continue
            fields = line.split()
            if line.startswith("*CONN"):
                mode = "conn"
            elif line.startswith("*CAP"):
                mode = "cap"
            elif line.startswith("*RES"):
                mode = "res"
            elif line.startswith("*END"):
                current.append(line)
                current = None
                continue
            elif mode == "conn" and fields and fields[0] in ("*I", "*P"):
                fields[1] = rename(fields[1], names)
                line = " ".join(fields) + "\n"
            elif mode == "cap" and len(fields) in (3, 4):
                fields[1:-1] = [rename(token, names) for token in fields[1:-1]]
                fields[-1] = f"{float(fields[-1]) * cap_factor:g}"
                line = " ".join(fields) + "\n"
            elif mode == "res" and len(fields) == 4:
                fields[1:3] = [rename(token, names) for token in fields[1:3]]
                fields[3] = f"{float(fields[3]) * res_factor:g}"
                line = " ".join(fields) + "\n"
            current.append(line)
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--donor", required=True)
    parser.add_argument("--nets", required=True, help="nets taken from the donor, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {clean(line.strip()) for line in open(args.nets) if line.strip()}
    base_cap, base_res = units(args.base)
    donor_cap, donor_res = units(args.donor)
    sections = donor_nets(args.donor, wanted, donor_cap / base_cap, donor_res / base_res)
    missing = wanted - set(sections)
    if missing:
        raise SystemExit(f"merge_spef_nets: FAIL {len(missing)} nets not in {args.donor}, first {sorted(missing)[0]}")

    replaced = 0
    skipping = False
    with open(args.base) as stream, open(args.out, "w") as sink:
        for line in stream:
            if line.startswith("*D_NET"):
                name = clean(line.split()[1])
                skipping = name in sections
                if skipping:
                    sink.writelines(sections[name])
                    replaced += 1
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            sink.write(line)
    if replaced != len(sections):
        raise SystemExit(f"merge_spef_nets: FAIL {len(sections) - replaced} donor nets not in {args.base}")
    print(f"merge_spef_nets: {replaced} nets from {args.donor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
