#!/usr/bin/env python3
"""Write the SRAM timing views that sign-off reads, without their power groups.

The specification gives each macro's full-load power for power and IR analysis
(signoff/otley_vsr.limits.toml, [power.macro_mw]), and sign-off adds that
figure to whatever power the macro's Liberty states. The kit's fake SRAM views
state a clock-pin energy of their own, so each view is written again here with
every internal_power group and the cell leakage taken out. Timing, pins and
limits are left exactly as they are.
"""
import argparse
import pathlib
import re
import sys

MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x256"]


def strip_power(text):
    out = []
    removed = 0
    position = 0
    pattern = re.compile(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if index >= len(text):
                raise ValueError("unbalanced internal_power group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        position = len(text) if end < 0 else end + 1
        removed += 1
    result = "".join(out)
    result, leakage = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", "", result, flags=re.M)
    return result, removed, leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        source = pathlib.Path(args.lib_dir) / f"{name}.lib"
        text = source.read_text()
        result, groups, leakage = strip_power(text)
        if groups == 0 or leakage != 1 or "internal_power" in result:
            print(f"macro_views: {name}: {groups} power groups and {leakage} leakage lines found", file=sys.stderr)
            return 1
        (out / f"{name}.lib").write_text(result)
        print(f"macro_views: {name}: {groups} internal_power groups and the cell leakage removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
