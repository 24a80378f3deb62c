#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

PARTS = ("internal", "switching", "leakage", "total")
GROUPS = ("clock", "sequential", "combinational")
CLOCK_GATE_OVERRIDE = 0x2
ANNOTATION_LIMIT_PCT = 95.0


def fail(message):
    print(f"typical_power: {message}", file=sys.stderr)
    sys.exit(2)


def read_file(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def read_notes(path):
    notes = {}
    for line in read_file(path).splitlines():
        key, _, value = line.partition(" ")
        notes[key] = value
    return notes


def read_groups(path, scopes):
    """Power by report_power group for each scope, in W, with the scope's annotated share."""
    found = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            entry = found.setdefault(row["scope"], {"annotated_pct": float(row["annotated_pct"])})
            entry[row["group"]] = {part: float(row[f"{part}_w"]) for part in PARTS}
    for scope in scopes:
        if scope not in found or any(group not in found[scope] for group in ("total", "macro", "pad") + GROUPS):
            fail(f"{path}: no full set of groups for {scope}")
    return found


def read_instances(path, hardened):
    """Sums of the per-instance totals over the level's own cells and over its hardened blocks,
    and the count of instances."""
    own = 0.0
    blocks = 0.0
    count = 0
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        if next(rows, None) != ["instance", "cell"] + [f"{part}_w" for part in PARTS]:
            fail(f"{path}: unexpected header")
        for row in rows:
            if len(row) != 6:
                fail(f"{path}: unparsed line {row}")
            count += 1
            if row[1] == hardened:
                blocks += float(row[5])
            else:
                own += float(row[5])
    return own, blocks, count


def own_power(groups):
    """The level's own cells: the total less the tile models (macro) and pads."""
    return {part: groups["total"][part] - groups["macro"][part] - groups["pad"][part] for part in PARTS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--tiles", nargs="+", required=True)
    parser.add_argument("--top-scope", default="gudja_pd")
    parser.add_argument("--tile-master", default="binning_tile")
    arguments = parser.parse_args()
    work = arguments.work

    # the run that made the activity
    log_path = os.path.join(work, "simulation", f"simulation.{arguments.test}.log")
    log = read_file(log_path)
    header = re.search(r"^gudja_pd_tb: test (\S+) seed (-?\d+) core_clk ([\d.]+) ns", log, re.M)
    if not header or header.group(1) != arguments.test or int(header.group(2)) != arguments.seed:
        fail(f"{log_path}: not a run of {arguments.test} with seed {arguments.seed}")
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        fail(f"{log_path}: the testbench did not pass")
    control = re.search(r"^pattern \d+, .*control ([0-9a-fA-F]+)$", log, re.M)
    if not control:
        fail(f"{log_path}: the bench printed no control word")
    if int(control.group(1), 16) & CLOCK_GATE_OVERRIDE:
        fail(f"{log_path}: the clock-gate override was set, so the clock gates did not work")
    for level, database in (("binning_tile", arguments.tile_odb), (arguments.top_scope, arguments.top_odb)):
        source = read_file(os.path.join(work, "netlist", f"{level}.source")).strip()
        if source != os.path.realpath(database):
            fail(f"the {level} netlist was made from {source}, not {database}; remove {work} to start again")
    window = read_file(os.path.join(work, "activity", "window.txt")).split()
    if len(window) != 5:
        fail(f"{work}/activity/window.txt is not start_ps end_ps cycles start_cycle end_cycle")
    start_ps, end_ps, cycles, start_cycle, end_cycle = (int(value) for value in window)

    tile_groups = read_groups(os.path.join(work, "power.binning_tile.csv"), arguments.tiles)
    top_groups = read_groups(os.path.join(work, f"power.{arguments.top_scope}.csv"), [arguments.top_scope])
    tile_notes = read_notes(os.path.join(work, "notes.binning_tile.txt"))
    top_notes = read_notes(os.path.join(work, f"notes.{arguments.top_scope}.txt"))
    scopes = [arguments.top_scope] + arguments.tiles
    instances = {scope: read_instances(os.path.join(work, f"instances.{scope}.tsv"), arguments.tile_master)
                 for scope in scopes}

    rows = [(f"{arguments.top_scope} (own cells)", top_groups[arguments.top_scope], instances[arguments.top_scope][0])]
    rows += [(tile, tile_groups[tile], instances[tile][0]) for tile in arguments.tiles]
    for name, groups, cell_sum in rows:
        if groups["annotated_pct"] < ANNOTATION_LIMIT_PCT:
            fail(f"{name}: only {groups['annotated_pct']:.2f}% of the pins have the workload's activity")
        own = own_power(groups)["total"]
        split = sum(groups[group]["total"] for group in GROUPS)
        if abs(split - own) > 1e-3 * own or abs(cell_sum - own) > 1e-3 * own:
            fail(f"{name}: groups {split:.6e} W and cells {cell_sum:.6e} W do not add up to {own:.6e} W")

    # rows in mW, and their sum over the strip
    columns = PARTS + GROUPS
    table = []
    strip = dict.fromkeys(columns, 0.0)
    for name, groups, _ in rows:
        own = own_power(groups)
        values = {part: own[part] for part in PARTS} | {group: groups[group]["total"] for group in GROUPS}
        for key in columns:
            strip[key] += values[key]
        table.append([name] + [f"{values[key] * 1e3:.3f}" for key in columns] + [f"{groups['annotated_pct']:.2f}"])
    table.append(["strip"] + [f"{strip[key] * 1e3:.3f}" for key in columns] + [""])
    header_row = ["placement"] + list(columns) + ["annotated_pct"]

    top = top_groups[arguments.top_scope]
    tile_totals = [own_power(tile_groups[tile])["total"] * 1e3 for tile in arguments.tiles]
    tile_shares = [tile_groups[tile]["annotated_pct"] for tile in arguments.tiles]
    tile_counts = sorted({instances[tile][2] for tile in arguments.tiles})
    lines = [
        "Power of the typical workload at the typical corner, from one gate-level run of the whole strip",
        "",
        f"workload: test {arguments.test}, seed {arguments.seed}, of the testbench on the final netlists of both "
        f"levels; the bench wrote control {control.group(1)}, so the clock-gate override was off",
        "window: the whole run after power-up, from the first core_clk edge after the ready levels are up to the "
        "bench's own end of the test (BENCH PASS)",
        f"  core_clk cycles {start_cycle} to {end_cycle} of the run: {cycles} cycles at {float(header.group(3)):.3f} ns, "
        f"{start_ps / 1000:.1f} to {end_ps / 1000:.1f} ns ({(end_ps - start_ps) / 1000:.1f} ns)",
        f"top database: {arguments.top_odb} (parasitics: {top_notes['parasitics']})",
        f"tile database: {arguments.tile_odb} (parasitics: {tile_notes['parasitics']})",
        f"pins with the workload's activity: top {top['annotated_pct']:.2f}%, tiles {min(tile_shares):.2f} to "
        f"{max(tile_shares):.2f}% (the run stops below {ANNOTATION_LIMIT_PCT:g}%)",
        f"power: top's own cells {own_power(top)['total'] * 1e3:.3f} mW, tiles {min(tile_totals):.3f} to "
        f"{max(tile_totals):.3f} mW, strip {strip['total'] * 1e3:.3f} mW",
        "",
        "Power in mW with OpenSTA and the TT libraries. clock, sequential and combinational are the groups of",
        "report_power and add up to the total, as internal, switching and leakage do. The top's row holds its",
        "own cells alone, since each tile has its own row.",
        "",
    ]
    widths = [max(len(row[index]) for row in [header_row] + table) for index in range(len(header_row))]
    for row in [header_row] + table:
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines += [
        "",
        "per-instance powers in W, every instance of the layout (instance, cell, internal_w, switching_w, "
        "leakage_w, total_w):",
        f"  instances.{arguments.top_scope}.tsv: {instances[arguments.top_scope][2]} instances, the tiles' views "
        f"carry {instances[arguments.top_scope][1] * 1e3:.3f} mW",
        f"  instances.{arguments.tiles[0]}.tsv to instances.{arguments.tiles[-1]}.tsv: "
        f"{' or '.join(str(count) for count in tile_counts)} instances each, named as in the tile",
        "",
        "written by make typical-power (scripts/typical_power.py)",
    ]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(work, "typical_power.txt"), "w") as report:
        report.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
