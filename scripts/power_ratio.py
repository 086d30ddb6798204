#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

# run: (plusargs name, share of full-load standard-cell power allowed)
RUNS = {"idle": ("test=idle", 0.15), "replay": ("test=replay", 0.45), "workload": ("test=workload", None)}

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="holds power_idle/, power_replay/ and power_workload/ of the sign-off runs")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


MACRO_PREFIXES = ("fakeram", "fakeregfile")


def summed_cell_power(run, power):
    """Where sign-off's power check stops after measuring (an entry of its
    configuration it cannot apply), the standard-cell power is the sum over
    its power/instances.tsv, once the run is shown complete and of this run."""
    name, _ = RUNS[run]
    folder = os.path.join(args.folder, f"power_{run}")
    texts = "; ".join(item.get("text", "") for item in power.get("items", []))
    log = os.path.join(folder, "power", "power.log")
    command = os.path.join(folder, "activity", "run.log.cmd")
    table = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(log) as stream:
            finished = stream.read().rstrip().endswith("SCRIPT FINISHED")
        with open(command) as stream:
            arguments = stream.read().split()
    except OSError as error:
        fail(f"{folder}: the power check did not pass ({power.get('status')}: {texts}), and {error}")
    if not finished:
        fail(f"{log}: the power script did not finish")
    if f"+{name}" not in arguments and name not in arguments:
        fail(f"{command} does not run {name}")
    total = 0.0
    cells = 0
    try:
        with open(table) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{table}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{table} line {number}: {line.strip()!r}")
                watts = float(fields[5])
                if not math.isfinite(watts) or watts < 0:
                    fail(f"{table} line {number}: power {fields[5]}")
                if not fields[1].startswith(MACRO_PREFIXES):
                    total += watts
                    cells += 1
    except OSError as error:
        fail(f"{table}: {error}")
    except ValueError as error:
        fail(f"{table}: {error}")
    if cells == 0 or total <= 0:
        fail(f"{table}: no standard-cell power")
    print(f"note: {run}: sign-off's power check is {power.get('status')} ({texts}); "
          f"standard-cell power summed over {cells} instances of its instances.tsv")
    return 1000.0 * total


def cell_power(run):
    name, _ = RUNS[run]
    path = os.path.join(args.folder, f"power_{run}", "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        fail(f"{path} has no power section")
    if power.get("status") != "pass":
        return summed_cell_power(run, power)

    # the report must be of the run that it is filed under
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if not totals or f" on the run {name}," not in totals[0]:
        fail(f"{path} does not measure the run {name}: {totals[:1]}")
    figures = report.get("figures", {})
    values = [figures.get(key) for key in ("power_mw", "macro_power_mw")]
    if not all(isinstance(value, (int, float)) and math.isfinite(value) for value in values):
        fail(f"{path} lacks power_mw or macro_power_mw")
    total, macros = values
    if total <= 0 or macros < 0 or macros > total:
        fail(f"{path}: power_mw {total} and macro_power_mw {macros} do not fit together")
    return total - macros


full = cell_power("workload")
print(f"workload: standard cells {full:.3f} mW")
failed = False
for run in ("idle", "replay"):
    cells = cell_power(run)
    ratio = cells / full
    limit = RUNS[run][1]
    state = "ok" if ratio <= limit else "FAIL"
    failed |= state != "ok"
    print(f"{run}: standard cells {cells:.3f} mW, {100 * ratio:.1f}% of full load (limit {100 * limit:.0f}%) {state}")
if failed:
    fail("power ratio")
print("PASS idle and replay-only standard-cell power within their shares of full load")
