#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import read_def

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def count_flavours(components, macro=None):
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    unknown = []
    for name, master, _ in components:
        if master == macro or PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match is None:
            unknown.append(master)
            continue
        counts[match.group(1)] += 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    parser.add_argument("--macro", default=None)
    arguments = parser.parse_args()

    _, _, components, _, _ = read_def(arguments.def_path)
    counts, unknown = count_flavours(components, arguments.macro)
    total = sum(counts.values())
    if unknown:
        print(f"FAIL: {len(unknown)} cells of no known flavour, e.g. {unknown[0]}")
        return 1
    if total == 0:
        print("FAIL: no standard cells found")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"slvt share {share:.1f}% against {arguments.limit_pct:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
