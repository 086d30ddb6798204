#!/usr/bin/env python3
"""Compare the flow's hold slacks at FF with sign-off's, endpoint by endpoint.

The flow writes one table per stage (flow/slack.tcl, write_hold_endpoints).
Sign-off's sta.tsv of each mode at FF gives its own slack at every endpoint.
The 20 worst endpoints of each mode and the worst path from each named input
port are compared, and a difference beyond the tolerance fails.
"""

import argparse
import sys
from pathlib import Path


def clean(name):
    return name.replace("\\", "")


def read_flow(path):
    slacks = {}
    starts = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["endpoint", "startpoint", "slack_ns"]:
        raise SystemExit(f"hold_view: FAIL {path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"hold_view: FAIL {path}:{number} unparsed: {line}")
        endpoint, start, slack = clean(fields[0]), clean(fields[1]), float(fields[2])
        if endpoint not in slacks or slack < slacks[endpoint]:
            slacks[endpoint] = slack
            starts[endpoint] = start
    return slacks, starts


def read_signoff(path):
    ends = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            if len(fields) != 7:
                raise SystemExit(f"hold_view: FAIL {path} unparsed: {line}")
            ends.append((float(fields[4]), clean(fields[5]), clean(fields[6])))
    if not ends:
        raise SystemExit(f"hold_view: FAIL {path} has no hold slacks")
    return sorted(ends)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's table of hold endpoints at FF")
    parser.add_argument("--bound", type=float, default=0.1, help="slack bound of the flow's table, ns")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (MODE/FF/sta.tsv)")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--ports", default="scan_in[5] rast_data[76] scan_in[3]")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--label", default="flow")
    args = parser.parse_args()

    flow, _ = read_flow(args.flow)
    rows = []
    for mode in args.modes.split():
        ends = read_signoff(Path(args.signoff) / mode / "FF" / "sta.tsv")
        picked = [(f"{mode} worst {index + 1}", end) for index, end in enumerate(ends[: args.count])]
        for port in args.ports.split():
            from_port = [end for end in ends if end[2] == port]
            if not from_port:
                raise SystemExit(f"hold_view: FAIL no hold path from {port} in sign-off's {mode} table")
            picked.append((f"{mode} from {port}", from_port[0]))
        for label, (slack, endpoint, start) in picked:
            mine = flow.get(endpoint)
            rows.append((label, endpoint, start, slack, mine))

    failed = 0
    print(f"hold_view: {args.label} against sign-off at FF, tolerance {args.tolerance_ps:.1f} ps")
    for label, endpoint, start, slack, mine in rows:
        if mine is None:
            verdict = "FAIL" if slack < args.bound else "pass"
            shown = f"above {args.bound * 1000:.0f}"
            difference = ""
        else:
            delta = (mine - slack) * 1000.0
            verdict = "FAIL" if abs(delta) > args.tolerance_ps else "pass"
            shown = f"{mine * 1000:.1f}"
            difference = f"{delta:+.1f}"
        failed += verdict == "FAIL"
        print(f"hold_view: {verdict} {label}: {start} to {endpoint}: sign-off {slack * 1000:.1f} ps, "
              f"{args.label} {shown} ps {difference}")
    print(f"hold_view: {len(rows) - failed} of {len(rows)} endpoints within {args.tolerance_ps:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
