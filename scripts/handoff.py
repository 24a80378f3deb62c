#!/usr/bin/env python3
import argparse
import csv
import datetime
import filecmp
import hashlib
import os
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("ss", "tt", "ff")

# sources of each level, for the note of what changed after its database was written
LEVEL_SOURCES = {
    "binning_tile": ["rtl", "designs", "constraints/binning_tile", "flow/binning_tile", "flow/binning_tile.mk", "flow/lib"],
    "gudja_pd": ["rtl", "designs", "constraints/gudja_pd", "flow/gudja_pd", "flow/gudja_pd.mk", "flow/lib",
                 "signoff/gudja_pd.toml"],
}


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def views(arguments):
    """Every hand-off file: (level, name, view, corner, source, database). A source of None is
    written into the hand-off folder by the views sessions or the scan summary."""
    tile_views, tile_results = arguments.tile_views, arguments.tile_results
    top_results, top_views = arguments.top_results, arguments.top_views
    tile_odb = os.path.join(tile_results, "6_final.odb")
    top_odb = os.path.join(top_results, "6_final.odb")
    rows = [
        ("binning_tile", "binning_tile.lef", "abstract", "-", os.path.join(tile_views, "binning_tile.lef"), tile_odb),
        ("binning_tile", "binning_tile.v", "netlist", "-", os.path.join(tile_views, "binning_tile.v"), tile_odb),
        ("binning_tile", "binning_tile.spef", "parasitics", "rc", os.path.join(tile_views, "binning_tile.spef"), tile_odb),
        ("binning_tile", "binning_tile.gds", "layout", "-", os.path.join(tile_views, "binning_tile.gds"), tile_odb),
        ("binning_tile", "binning_tile_func.sdc", "constraints func", "-",
         os.path.join(PROJECT, "constraints", "binning_tile", "func.sdc"), None),
        ("binning_tile", "binning_tile_shift.sdc", "constraints shift", "-",
         os.path.join(PROJECT, "constraints", "binning_tile", "shift.sdc"), None),
        ("binning_tile", "binning_tile_scan_chains.csv", "scan chain map", "-",
         os.path.join(tile_views, "binning_tile_scan_chains.csv"), tile_odb),
        ("binning_tile", "pins.txt", "pin map of the abstract", "-", None, tile_odb),
    ]
    for corner in CORNERS:
        rows.append(("binning_tile", f"binning_tile_{corner}.lib", "timing model", corner,
                     os.path.join(tile_views, f"binning_tile_{corner}.lib"), tile_odb))
        rows.append(("binning_tile", f"binning_tile_{corner}.clock", "clock insertion", corner,
                     os.path.join(tile_views, f"binning_tile_{corner}.clock"), tile_odb))
    rows += [
        ("gudja_pd", "gudja_pd.gds", "layout with the tiles merged", "-", os.path.join(top_results, "6_final.gds"), top_odb),
        ("gudja_pd", "gudja_pd.v", "netlist, tiles as instances", "-", os.path.join(top_results, "6_final.v"), top_odb),
        ("gudja_pd", "gudja_pd.spef", "parasitics", "rc", os.path.join(top_results, "6_final.spef"), top_odb),
        ("gudja_pd", "gudja_pd_func.sdc", "constraints func", "-",
         os.path.join(PROJECT, "constraints", "gudja_pd", "func.sdc"), None),
        ("gudja_pd", "gudja_pd_shift.sdc", "constraints shift", "-",
         os.path.join(PROJECT, "constraints", "gudja_pd", "shift.sdc"), None),
        ("gudja_pd", "gudja_pd_scan_chains.csv", "scan chain map", "-",
         os.path.join(top_views, "gudja_pd_scan_chains.csv"), top_odb),
        ("gudja_pd", "gudja_pd.lef", "abstract", "-", None, top_odb),
        ("gudja_pd", "scan_chains.txt", "scan chain summary", "-", None, top_odb),
        ("gudja_pd", "pins.txt", "pin map of the abstract", "-", None, top_odb),
    ]
    for corner in CORNERS:
        rows.append(("gudja_pd", f"gudja_pd_{corner}.lib", "timing model", corner, None, top_odb))
        rows.append(("gudja_pd", f"gudja_pd_{corner}.clock", "register clock arrival", corner, None, top_odb))
    for name in arguments.ir_files:
        rows.append(("gudja_pd", f"ir_report/{name}", "IR report", "tt", os.path.join(arguments.ir, name), top_odb))
    return rows


def newer(path, than):
    return os.path.getmtime(path) >= os.path.getmtime(than)


def check(arguments):
    """Every source is there, and the views belong to the databases that they name."""
    rows = views(arguments)
    needed = {os.path.join(arguments.tile_results, "6_final.odb"), os.path.join(arguments.top_results, "6_final.odb")}
    needed |= {source for *_, source, _ in rows if source}
    needed |= {os.path.join(arguments.top_tile_views, f"binning_tile_{corner}.{kind}") for corner in CORNERS
               for kind in ("lib", "clock")}
    needed |= {os.path.join(arguments.tile_results, f"6_final.{kind}") for kind in ("v", "spef", "gds")}
    missing = sorted(path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0)
    if missing:
        fail("missing source files:\n  " + "\n  ".join(missing))

    problems = []
    tile_odb = os.path.join(arguments.tile_results, "6_final.odb")
    top_odb = os.path.join(arguments.top_results, "6_final.odb")

    # the views of the tile were written from its final database
    for name in ("binning_tile.v", "binning_tile.spef", "binning_tile.gds"):
        stage = os.path.join(arguments.tile_results, "6_final" + os.path.splitext(name)[1])
        if not filecmp.cmp(os.path.join(arguments.tile_views, name), stage, shallow=False):
            problems.append(f"{arguments.tile_views}/{name} is not the tile's {stage}")
    for level, name, view, corner, source, database in rows:
        if source and database and source.startswith(arguments.tile_views) and not newer(source, tile_odb):
            problems.append(f"{source} is older than {tile_odb}")
        if source and database and source.startswith(arguments.top_views) and not newer(source, top_odb):
            problems.append(f"{source} is older than {top_odb}")

    # the top was built with the tile views that are handed off
    for name in ["binning_tile.lef", "binning_tile.gds"] + [f"binning_tile_{corner}.{kind}" for corner in CORNERS
                                                           for kind in ("lib", "clock")]:
        built = os.path.join(arguments.top_tile_views, name)
        shipped = os.path.join(arguments.tile_views, name)
        if not os.path.isfile(built) or not filecmp.cmp(built, shipped, shallow=False):
            problems.append(f"the top was built with {built}, which is not {shipped}")

    # the IR report ran on both final databases
    for name in arguments.ir_files:
        path = os.path.join(arguments.ir, name)
        for database in (tile_odb, top_odb):
            if not newer(path, database):
                problems.append(f"{path} is older than {database}")

    if problems:
        fail("views that do not match their databases:\n  " + "\n  ".join(problems))
    print(f"handoff: {len(needed)} source files present and consistent")


def lef_content(path):
    """A LEF's pins as a set of blocks and the rest in order, since the order of the pins
    follows the database's order of its terminals."""
    import re

    pin = re.compile(r"^\s*PIN (\S+)\n.*?^\s*END \1\s*$", re.M | re.S)
    text = open(path).read()
    return sorted(match.group(0) for match in pin.finditer(text)), pin.sub("", text)


def fingerprint(arguments):
    """The tile's views were written from its final database: the abstract and the mean clock
    arrival at SS that make handoff wrote again from that database match the copied ones."""
    fresh = os.path.join(arguments.out, "logs")
    problems = []
    lef = os.path.join(arguments.tile_views, "binning_tile.lef")
    if lef_content(os.path.join(fresh, "binning_tile.lef")) != lef_content(lef):
        problems.append(f"{lef} differs from the abstract of {arguments.tile_results}/6_final.odb")
    with open(os.path.join(fresh, "binning_tile_ss.clock"), newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["clock"] == "core_clk"]
    copied = os.path.join(arguments.tile_views, "binning_tile_ss.clock")
    if len(rows) != 1:
        fail(f"{fresh}/binning_tile_ss.clock has no core_clk row")
    mean = float(rows[0]["mean_ps"])
    shipped = float(open(copied).read())
    if abs(mean - shipped) > 0.05:
        problems.append(f"{copied} gives {shipped} ps, the final database {mean} ps at SS")
    if problems:
        fail("tile views not written from the final database:\n  " + "\n  ".join(problems))
    print(f"handoff: tile abstract and SS clock insertion ({mean} ps) match {arguments.tile_results}/6_final.odb")


def merged_tiles(gds, tile, instances):
    """The top's GDS holds the tile's layout, not an empty cell, and every placement of it."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(gds)
    cell = layout.cell(tile)
    if cell is None:
        fail(f"{gds} has no cell {tile}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = sum(1 for _ in cell.each_inst())
    if cell.bbox().empty() or shapes + children == 0:
        fail(f"{gds}: the cell {tile} is empty, so the tile's layout was not merged")
    placed = sum(1 for top in layout.top_cells() for inst in top.each_inst() if inst.cell.name == tile)
    if placed != instances:
        fail(f"{gds} places {tile} {placed} times, expected {instances}")
    print(f"handoff: {gds} holds {placed} placements of {tile} with {shapes} shapes and {children} cell instances")


def git(*command):
    result = subprocess.run(["git", "-C", PROJECT] + list(command), capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout.strip()


def provenance(level, database):
    """The last commit before the database was written, and the level's sources changed since."""
    written = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc)
    commit = git("log", "-1", "--format=%h", f"--before={written.isoformat()}")
    if not commit:
        fail(f"no commit before {database} was written")
    changed = git("diff", "--name-only", commit, "--", *LEVEL_SOURCES[level]).split()
    return commit, written.strftime("%Y-%m-%d %H:%M"), " ".join(changed) if changed else "none"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def collect(arguments):
    """Copy the views into the hand-off folder and write its manifest."""
    out = arguments.out
    merged_tiles(os.path.join(arguments.top_results, "6_final.gds"), "binning_tile", 8)
    rows = views(arguments)
    for level, name, view, corner, source, database in rows:
        if source:
            target = os.path.join(out, level, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
    pins(arguments)

    records = []
    cache = {}
    for level, name, view, corner, source, database in rows:
        target = os.path.join(out, level, name)
        if not os.path.isfile(target) or os.path.getsize(target) == 0:
            fail(f"{target} was not written")
        if database not in cache:
            cache[database] = provenance(level, database) if database else ("-", "-", "-")
        commit, written, changed = cache[database]
        if database is None:
            commit = git("log", "-1", "--format=%h", "--", source) or "-"
            changed = "uncommitted" if git("status", "--porcelain", "--", source) else "none"
        origin = os.path.relpath(source, PROJECT) if source else "written from the database by make handoff"
        records.append([f"{level}/{name}", level, view, corner, origin,
                        os.path.relpath(database, PROJECT) if database else "-", written, commit, changed,
                        sha256(target)])

    head = git("rev-parse", "--short", "HEAD")
    with open(os.path.join(out, "MANIFEST.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "view", "corner", "source", "database", "database_written_utc",
                         "commit_before_database", "sources_changed_since", "sha256"])
        writer.writerows(records)
    print(f"handoff: {len(records)} files in {out}, manifest {out}/MANIFEST.csv, checkout at {head}")
    stale = sorted({record[1] for record in records if record[8] not in ("none", "-")})
    for level in stale:
        print(f"handoff: note: sources of {level} changed after its database was written (see the manifest)")


def latency(arguments):
    """The register clock arrival of each corner, as the chip's clock tree must meet it."""
    print("corner  clock     registers  min_ps  mean_ps  max_ps")
    for corner in CORNERS:
        path = os.path.join(arguments.out, "gudja_pd", f"gudja_pd_{corner}.clock")
        if not os.path.isfile(path):
            fail(f"no {path}")
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        if {row["clock"] for row in rows} != {"core_clk", "hclk"}:
            fail(f"{path} does not hold core_clk and hclk")
        for row in rows:
            print(f"{corner:<7} {row['clock']:<9} {row['registers']:>9} {row['min_ps']:>7} {row['mean_ps']:>8} {row['max_ps']:>7}")
    for corner in CORNERS:
        path = os.path.join(arguments.out, "binning_tile", f"binning_tile_{corner}.clock")
        if not os.path.isfile(path):
            fail(f"no {path}")
        print(f"{corner:<7} binning_tile core_clk pin to its registers, mean {open(path).read().strip()} ps")


def lef_pins(path):
    """Pins of a LEF abstract by edge, layer and bus: rows of (edge, layer, bus, bits, low, high),
    with low and high the span along the edge in um."""
    import re

    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if size is None:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    groups = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if x0 <= 0.001:
                    edge, position = "west", (y0 + y1) / 2
                elif x1 >= width - 0.001:
                    edge, position = "east", (y0 + y1) / 2
                elif y0 <= 0.001:
                    edge, position = "south", (x0 + x1) / 2
                elif y1 >= height - 0.001:
                    edge, position = "north", (x0 + x1) / 2
                else:
                    edge, position = "inside", (y0 + y1) / 2
                bus = re.sub(r"\[\d+\]$", "", name)
                entry = groups.setdefault((edge, layer, bus), [set(), position, position])
                entry[0].add(name)
                entry[1] = min(entry[1], position)
                entry[2] = max(entry[2], position)
    order = {"south": 0, "west": 1, "east": 2, "north": 3, "inside": 4}
    rows = [(edge, layer, bus, len(names), low, high) for (edge, layer, bus), (names, low, high) in groups.items()]
    return width, height, sorted(rows, key=lambda row: (order[row[0]], row[4], row[2], row[1]))


def pins(arguments):
    """The pin map of each level's abstract, by edge and layer."""
    for level in ("binning_tile", "gudja_pd"):
        path = os.path.join(arguments.out, level, f"{level}.lef")
        if not os.path.isfile(path):
            fail(f"no {path}")
        width, height, rows = lef_pins(path)
        lines = [f"{level}: {width:.3f} x {height:.3f} um; span along the edge from its south or west end",
                 f"{'edge':<7} {'layer':<6} {'pin':<16} {'bits':>5} {'from_um':>9} {'to_um':>9}"]
        lines += [f"{edge:<7} {layer:<6} {bus:<16} {bits:>5} {low:>9.3f} {high:>9.3f}" for edge, layer, bus, bits, low, high in rows]
        text = "\n".join(lines) + "\n"
        with open(os.path.join(arguments.out, level, "pins.txt"), "w") as handle:
            handle.write(text)
        print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("check", "fingerprint", "collect", "latency", "pins"))
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--top-tile-views", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--ir-files", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for name in ("tile_views", "tile_results", "top_results", "top_views", "top_tile_views", "ir", "out"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    {"check": check, "fingerprint": fingerprint, "collect": collect, "latency": latency,
     "pins": pins}[arguments.command](arguments)


if __name__ == "__main__":
    main()
