#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAILS = ("VDD", "VSS")
WINDOWS = {"virus": "ir_virus_window", "run": "typical_power_window"}
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def fail(message):
    # a step that cannot run exits with 2, so that it is never read as a plain miss
    print(f"ir_report: {message}", file=sys.stderr)
    sys.exit(2)


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log_path}")


def saif_name(name):
    # OpenSTA matches names with their brackets escaped, and nothing else
    return re.sub(r"([\[\]])", r"\\\1", name.replace("\\", ""))


def split_saif(path, root, scopes, prune, start, out_dir):
    """Write one SAIF file for each scope below root, counted from the start of the window.

    scopes maps each scope to the name of its file and top instance. The instances inside a
    child listed in prune are left out, so the top keeps the nets at its tiles' pins only.
    Verilator counts the time before $dumpvars as T0 and the first value as a transition,
    and both are taken back out here. OpenSTA reads no name with a divider in it (cells kept
    from a module, such as the synchronizers), so those are left out and counted.
    """
    with open(path) as saif:
        lines = saif.read().splitlines()
    duration = None
    for line in lines[:12]:
        match = re.search(r"\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1))
    if duration is None or duration <= start:
        fail(f"{path}: no DURATION after the window start {start}")

    outputs = {scope: ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
                       "(TIMESCALE 1ps)", f"(DURATION {duration - start})"] for scope in scopes}
    stack = []
    skip_below = None
    nets = 0
    dropped = 0
    for line in lines:
        text = line.strip()
        instance = text.startswith("(INSTANCE ")
        if instance or text == "(NET":
            stack.append(text.split(None, 1)[1] if instance else "(NET")
            target = owner(stack, root, scopes)
            if skip_below is not None or target is None:
                continue
            relative = stack[len(root):]
            if instance and ((len(relative) == 3 and relative[1] in prune) or "/" in stack[-1]):
                skip_below = len(stack) - 1
                dropped += "/" in stack[-1]
                continue
            if instance:
                name = scopes[target] if len(relative) == 1 else saif_name(stack[-1])
                outputs[target].append(f"(INSTANCE {name}")
            else:
                outputs[target].append("(NET")
        elif text == ")":
            if not stack:
                continue
            target = owner(stack, root, scopes)
            if skip_below is None and target is not None:
                outputs[target].append(")")
            stack.pop()
            if skip_below is not None and len(stack) <= skip_below:
                skip_below = None
        else:
            match = SAIF_NET.match(line)
            target = owner(stack, root, scopes)
            if not match or skip_below is not None or target is None:
                continue
            name, low, high, toggles = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
            if "/" in name:
                dropped += 1
                continue
            low -= start
            if low < 0:
                fail(f"{path}: {name} has less T0 than the time before the window")
            if low == 0 and toggles == 1:
                toggles = 0
            outputs[target].append(f"({saif_name(name)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))")
            nets += 1

    for scope, text in outputs.items():
        if len(text) < 8:
            fail(f"{path}: no scope {'/'.join(root + [scope])}")
        with open(os.path.join(out_dir, f"{scopes[scope]}.saif"), "w") as saif:
            saif.write("\n".join(text + [")"]) + "\n")
    print(f"activity: {nets} nets over {(duration - start) / 1000:.1f} ns in {len(outputs)} files, "
          f"{dropped} names with the divider in them left out")


def owner(stack, root, scopes):
    if len(stack) <= len(root) or stack[:len(root)] != root or stack[len(root)] not in scopes:
        return None
    return stack[len(root)]


def activity(arguments):
    """Simulate the workload on the netlists and split its activity by instance."""
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    os.makedirs(arguments.out, exist_ok=True)
    design = json.load(open(os.path.join(PROJECT, "designs", "gudja_pd.json")))
    wrapper = WINDOWS[arguments.window]
    build = os.path.join(work, "obj")

    if not arguments.compiled:
        # cell models from Liberty; the clock gate has none there
        cells = os.path.join(work, "cells.v")
        reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in arguments.liberty)
        run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], os.path.join(work, "cells.log"))

        package = [os.path.join(PROJECT, path) for path in design["files"] if path.endswith("_pkg.sv")]
        bench = [os.path.join(PROJECT, path) for path in design["bench"]["files"]]
        command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
                   "--top-module", wrapper, "-j", str(arguments.threads), "-O1", "--Mdir", build,
                   os.path.join(PROJECT, "tests", "asap7_clock_gate_model.sv"), cells,
                   arguments.tile_netlist, arguments.top_netlist] + package + bench + \
                  [os.path.join(PROJECT, "scripts", f"{wrapper}.sv")]
        run(command, os.path.join(work, "compile.log"))
    simulation = os.path.join(build, f"V{wrapper}")
    if not os.path.exists(simulation):
        fail(f"no compiled simulation {simulation}")
    seed = [] if arguments.seed is None else [f"+seed={arguments.seed}"]

    if arguments.window == "virus":
        saif = os.path.join(work, "virus.saif")
        simulation_log = os.path.join(work, "simulation.log")
        run([simulation, f"+test={arguments.test}", f"+saif={saif}"] + seed +
            [f"+skip_cycles={arguments.skip_cycles}", f"+window_cycles={arguments.window_cycles}"], simulation_log)
        text = open(simulation_log).read()
        start = re.search(r"^WINDOW start_ps (\d+) cycle (\d+) measured (\d+)", text, re.M)
        end = re.search(r"^WINDOW end_ps (\d+) cycles (\d+) open (\d+) errors (\d+) cycle (\d+)", text, re.M)
        if not start or not end:
            fail(f"{simulation_log}: the workload did not reach the end of its window")
        if "BENCH FAIL" in text or int(end.group(4)) != 0:
            fail(f"{simulation_log}: the testbench failed on the netlists")
        if int(end.group(3)) != 1:
            fail(f"{simulation_log}: the window ran past the workload's measurement window")
        window_line = f"{start.group(1)} {end.group(1)} {end.group(2)} {start.group(2)} {end.group(5)} {start.group(3)}"
        cycles = end.group(2)
    else:
        # the whole run of one test after power-up, ended by the bench itself
        saif = os.path.join(work, f"{arguments.test}.saif")
        simulation_log = os.path.join(work, f"simulation.{arguments.test}.log")
        run([simulation, f"+test={arguments.test}", f"+saif={saif}"] + seed, simulation_log)
        text = open(simulation_log).read()
        header = re.search(r"^gudja_pd_tb: test (\S+) seed (-?\d+)", text, re.M)
        start = re.search(r"^WINDOW start_ps (\d+) cycle (\d+)$", text, re.M)
        end = re.search(r"^WINDOW end_ps (\d+) cycle (\d+) finished (\d+) errors (\d+)$", text, re.M)
        if not header or header.group(1) != arguments.test or not start or not end or int(end.group(3)) != 1:
            fail(f"{simulation_log}: the test {arguments.test} did not run to its end after power-up")
        if "BENCH FAIL" in text or "BENCH PASS" not in text or int(end.group(4)) != 0:
            fail(f"{simulation_log}: the testbench failed on the netlists")
        cycles = str(int(end.group(2)) - int(start.group(2)))
        window_line = f"{start.group(1)} {end.group(1)} {cycles} {start.group(2)} {end.group(2)}"
    print(f"activity: window {int(start.group(1)) / 1000:.1f} to {int(end.group(1)) / 1000:.1f} ns, "
          f"{cycles} cycles, no testbench error")

    window_start = int(start.group(1))
    tiles = {tile: tile for tile in arguments.tile_instances}
    split_saif(saif, [wrapper, "bench", "dut"], tiles, set(), window_start, arguments.out)
    split_saif(saif, [wrapper, "bench"], {"dut": arguments.top_scope}, set(tiles), window_start, arguments.out)
    with open(os.path.join(arguments.out, "window.txt"), "w") as window:
        window.write(window_line + "\n")


def feed(arguments):
    """Feed points of the top from a sign-off configuration, as analyze_power_grid source squares."""
    with open(arguments.config, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    for rail in RAILS:
        points = sources.get(rail, [])
        if not points:
            fail(f"{arguments.config}: no feed points for {rail}")
        voltage = arguments.supply if rail == "VDD" else 0.0
        # each point feeds a square as wide as the points' spacing, so that a bump's strap
        # segment is fed along its whole length
        with open(f"{arguments.out}.{rail}.vsrc", "w") as vsrc:
            for layer, x, y in points:
                if layer != "M9":
                    fail(f"{arguments.config}: feed point on {layer}, the bumps land on M9")
                vsrc.write(f"{x:.3f}, {y:.3f}, {arguments.size:.3f}, {voltage:.3f}\n")
        print(f"feed: {len(points)} points on {rail}")


def top(arguments):
    """The top's analysis, then its drop at the tiles' landings. Runs inside openroad -python."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    script = os.path.join(PROJECT, "scripts", "ir_report.tcl")
    design.evalTclString(f"set ir_status [catch {{source {script}}} ir_message]")
    if design.evalTclString("set ir_status") != "0":
        fail(f"top: {design.evalTclString('set ir_message')}")
    block = design.getBlock()
    simulator = design.getPDNSim()
    dbu = block.getDbUnitsPerMicron()
    metal6 = block.getTech().findLayer("M6")

    landings = {}
    with open(os.path.join(arguments.work, "landings.csv")) as table:
        for row in csv.DictReader(table):
            landings.setdefault((row["instance"], row["net"]), []).append(row)

    # analyze_power_grid draws a block's current at the middle of each of its pin shapes, so
    # the M6 there also carries the run that the tile's own analysis counts. The top's share
    # is read at the M6 end of each landing via instead, which puts the via in the top's share.
    rows = []
    for rail in RAILS:
        nodes = simulator.getIRDropForLayer(block.findNet(rail), metal6)
        points = [(point.getX(), point.getY(), abs(drop)) for point, drop in nodes.items()]
        for (instance, net), vias in sorted(landings.items()):
            if net != rail:
                continue
            worst = None
            for via in vias:
                x = float(via["x_um"]) * dbu
                y = float(via["y_um"]) * dbu
                half = float(via["size_um"]) * dbu / 2
                found = [entry for entry in points if abs(entry[0] - x) <= half and abs(entry[1] - y) <= half]
                if not found:
                    fail(f"top: no M6 node of {rail} at the landing {via['x_um']} {via['y_um']} over {instance}")
                drop = max(found, key=lambda entry: entry[2])
                if worst is None or drop[2] > worst[2]:
                    worst = drop
            rows.append([instance, rail, f"{worst[2]:.6e}", f"{worst[0] / dbu:.3f}", f"{worst[1] / dbu:.3f}", len(vias)])
    with open(os.path.join(arguments.out, "top_landings.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["instance", "net", "drop_v", "x_um", "y_um", "landings"])
        writer.writerows(rows)

    print(f"top: drop at {sum(len(v) for v in landings.values())} landings written")


def worst_cell(path, rail, supply, exclude=(), region=None):
    worst = None
    with open(path) as table:
        for row in csv.DictReader(table):
            y = float(row["Y location"])
            if row["Instance"] in exclude or (region and not region(y)):
                continue
            voltage = float(row["Voltage"])
            drop = voltage if rail == "VSS" else supply - voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), y)
    return worst


def read_notes(path):
    notes = {}
    for line in open(path):
        key, value = line.split(None, 1)
        notes[key] = value.strip()
    return notes


def share(level):
    with open(os.path.join(PROJECT, "signoff", f"{level}.limits.toml"), "rb") as limits:
        return tomllib.load(limits)["limits"]["ir_drop_pct"]


def feed_plan(config):
    """Bumps behind the feed points of a configuration: each rail's M9 strap segments, one per
    run of points 2 um apart, grouped into bumps by row, and the bumps into columns."""
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    plan = {}
    for rail in RAILS:
        straps = {}
        for layer, x, y in sources.get(rail, []):
            straps.setdefault(round(x, 3), []).append(y)
        segments = []
        for x, ys in straps.items():
            ys.sort()
            first = previous = ys[0]
            for y in ys[1:] + [None]:
                if y is None or y - previous > 2.5:
                    segments.append((x, first, previous))
                    first = y
                previous = y
        bumps = []
        for x, south, north in sorted(segments, key=lambda segment: ((segment[1] + segment[2]) / 2, segment[0])):
            middle = (south + north) / 2
            bump = next((bump for bump in bumps if abs(bump["y"] - middle) < 1.0 and abs(bump["x"][-1] - x) <= 16.0), None)
            if bump is None:
                bumps.append({"x": [x], "y": middle, "length": north - south})
            else:
                bump["x"].append(x)
        for bump in bumps:
            bump["center"] = sum(bump["x"]) / len(bump["x"])
        plan[rail] = {"points": len(sources.get(rail, [])), "segments": len(segments), "bumps": bumps}

    # columns across both rails, then the pitch of each rail along a column
    centers = sorted(bump["center"] for rail in RAILS for bump in plan[rail]["bumps"])
    columns = []
    for x in centers:
        if columns and x - columns[-1][-1] <= 16.0:
            columns[-1].append(x)
        else:
            columns.append([x])
    columns = [sum(column) / len(column) for column in columns]
    for rail in RAILS:
        pitches = []
        for column in columns:
            rows = sorted(bump["y"] for bump in plan[rail]["bumps"] if abs(bump["center"] - column) <= 16.0)
            pitches += [b - a for a, b in zip(rows, rows[1:])]
        plan[rail]["pitch"] = (min(pitches), max(pitches)) if pitches else None
    return plan, columns


def feed_lines(config):
    plan, columns = feed_plan(config)
    lines = [f"top feed points: {config}, bumps in {len(columns)} column{'s' * (len(columns) != 1)} at x = "
             + ", ".join(f"{x:.1f}" for x in columns) + " um"]
    for rail in RAILS:
        entry = plan[rail]
        straps = sorted({len(bump["x"]) for bump in entry["bumps"]})
        pitch = entry["pitch"]
        pitch_text = (f"{pitch[0]:.0f} um pitch along a column" if pitch and pitch[1] - pitch[0] < 1.0 else
                      f"{pitch[0]:.0f} to {pitch[1]:.0f} um apart along a column" if pitch else "one a column")
        count = len(entry["bumps"])
        lines.append(f"  {rail}: {count} bump{'s' * (count != 1)}, {pitch_text}, each on "
                     f"{' or '.join(str(count) for count in straps)} M9 straps over "
                     f"{max(bump['length'] for bump in entry['bumps']):.0f} um, {entry['points']} points")
    return lines


def landing_lines(work, tiles):
    """How the tile is fed in each placement: the top's M6-M7 vias on its M6 pins."""
    found = {}
    with open(os.path.join(work, "landings.csv")) as table:
        for row in csv.DictReader(table):
            found.setdefault((row["instance"], row["net"]), []).append(float(row["tile_x_um"]))
    lines = ["tile feed: the top's M7 straps land on the tile's M6 pins through M6-M7 vias, and each placement's",
             "own analysis is fed at those vias alone (landings a placement, span across the tile's width):"]
    for rail in RAILS:
        parts = []
        for tile in tiles:
            xs = found.get((tile, rail), [])
            if not xs:
                fail(f"report: no landing of {rail} on {tile}")
            parts.append(f"{tile} {len(xs)}")
        spans = [xs for (tile, net), xs in found.items() if net == rail]
        west = min(min(xs) for xs in spans)
        east = max(max(xs) for xs in spans)
        lines.append(f"  {rail}: {', '.join(parts)}; x = {west:.1f} to {east:.1f} um of the tile")
    return lines


def png(path, width, height, pixels):
    """An RGB picture without a plotting package: rows of (r, g, b) from the top row down."""
    import struct
    import zlib

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[index], stops[index + 1]))


def drop_map(path, voltage_file, rail, supply, scale_mv, marks=(), exclude=(), pixels_per_um=2.0, zoom=1):
    """Worst drop of the cells in each pixel, blue at 0 and red at scale_mv; marks are
    drawn white, and pixels without a cell dark grey. A colour bar runs up the right edge."""
    cells = []
    with open(voltage_file) as table:
        for row in csv.DictReader(table):
            if row["Instance"] in exclude:
                continue
            voltage = float(row["Voltage"])
            cells.append((float(row["X location"]), float(row["Y location"]), voltage if rail == "VSS" else supply - voltage))
    if not cells:
        fail(f"report: no cells in {voltage_file}")
    width_um = max(max(x for x, _, _ in cells), max((x for x, _ in marks), default=0.0)) + 1.0
    height_um = max(max(y for _, y, _ in cells), max((y for _, y in marks), default=0.0)) + 1.0
    width = int(width_um * pixels_per_um) + 1
    height = int(height_um * pixels_per_um) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in cells:
        column, row = int(x * pixels_per_um), height - 1 - int(y * pixels_per_um)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    bar = 12
    pixels = []
    for row in range(height):
        line = [(40, 40, 40) if value is None else colour(value * 1e3 / scale_mv) for value in worst[row]]
        line += [(255, 255, 255)] * 2 + [colour(1.0 - row / max(1, height - 1))] * bar
        pixels.append(line)
    for x, y in marks:
        column, row = int(x * pixels_per_um), height - 1 - int(y * pixels_per_um)
        for dx, dy in ((0, 0), (1, 0), (0, 1), (-1, 0), (0, -1)):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                pixels[row + dy][column + dx] = (255, 255, 255)
    pixels = [[pixel for pixel in line for _ in range(zoom)] for line in pixels for _ in range(zoom)]
    png(path, (width + 2 + bar) * zoom, height * zoom, pixels)
    return width_um, height_um


def report(arguments):
    """Combine both levels per placement and judge them at the scaled power."""
    work, out = arguments.work, arguments.out
    need = [os.path.join(work, "tile_power.csv"), os.path.join(out, "top_landings.csv"),
            os.path.join(work, "notes.tile.txt"), os.path.join(out, "notes.top.txt"),
            os.path.join(work, "activity", "window.txt"), os.path.join(work, "landings.csv"), arguments.feed]
    need += [os.path.join(work, "voltage", f"{tile}.{rail}.csv") for tile in arguments.tile_instances for rail in RAILS]
    need += [os.path.join(out, "voltage", f"{arguments.top_scope}.{rail}.csv") for rail in RAILS]
    missing = [path for path in need if not os.path.exists(path)]
    if missing:
        fail("report: missing " + ", ".join(missing))

    powers = {row["instance"]: row for row in csv.DictReader(open(need[0]))}
    landings = {(row["instance"], row["net"]): row for row in csv.DictReader(open(need[1]))}
    tile_notes = read_notes(need[2])
    top_notes = read_notes(need[3])
    window = [int(value) for value in open(need[4]).read().split()]
    if len(window) != 6:
        fail(f"report: {need[4]} is not start_ps end_ps cycles start_cycle end_cycle measured")
    root_height = float(top_notes["root_height_um"])

    table = []
    for rail in RAILS:
        for tile in arguments.tile_instances:
            if tile not in powers or (tile, rail) not in landings:
                fail(f"report: no result for {tile} {rail}")
            top_drop = float(landings[(tile, rail)]["drop_v"])
            own_drop, cell, x, y = worst_cell(os.path.join(work, "voltage", f"{tile}.{rail}.csv"), rail,
                                              arguments.supply)
            table.append([rail, tile, top_drop, own_drop, cell, x, y])
        top_file = os.path.join(out, "voltage", f"{arguments.top_scope}.{rail}.csv")
        for name, region in (("root region", lambda y: y < root_height), ("columns", lambda y: y >= root_height)):
            found = worst_cell(top_file, rail, arguments.supply, set(arguments.tile_instances), region)
            if found is None:
                fail(f"report: no cell of the {name} in {top_file}")
            drop, cell, x, y = found
            table.append([rail, name, drop, 0.0, cell, x, y])

    header = ["rail", "placement", "top_mv", "top_pct", "own_mv", "own_pct", "sum_pct", "scaled_pct", "limit_pct",
              "result", "worst_cell", "x_um", "y_um"]
    rows = []
    misses = 0
    for rail, placement, top_drop, own_drop, cell, x, y in table:
        total = top_drop + own_drop
        percent = 100.0 * total / arguments.supply
        scaled = percent * arguments.scale
        result = "pass" if scaled <= arguments.limit else "FAIL"
        misses += result == "FAIL"
        rows.append([rail, placement, f"{top_drop * 1e3:.2f}", f"{100.0 * top_drop / arguments.supply:.3f}",
                     f"{own_drop * 1e3:.2f}", f"{100.0 * own_drop / arguments.supply:.3f}", f"{percent:.3f}",
                     f"{scaled:.3f}", f"{arguments.limit:.1f}", result, cell, f"{x:.2f}", f"{y:.2f}"])
    with open(os.path.join(out, "ir_report.csv"), "w", newline="") as csv_file:
        writer = csv.writer(csv_file)
        writer.writerow(header)
        writer.writerows(rows)

    # maps of the worst placement and of the top's own cells, one per rail
    tiles = [row for row in table if row[1] in arguments.tile_instances]
    worst_tile = max(tiles, key=lambda row: row[2] + row[3])[1]
    scale_mv = 1e3 * arguments.supply * arguments.limit / 100.0 / arguments.scale
    feed_points = {}
    with open(arguments.feed, "rb") as handle:
        for rail, points in tomllib.load(handle).get("power", {}).get("sources", {}).items():
            feed_points[rail] = [(x, y) for _, x, y in points]
    tile_marks = {rail: [] for rail in RAILS}
    with open(os.path.join(work, "landings.csv")) as landing_table:
        for row in csv.DictReader(landing_table):
            if row["instance"] == worst_tile:
                tile_marks[row["net"]].append((float(row["tile_x_um"]), float(row["tile_y_um"])))
    pictures = []
    for rail in RAILS:
        top_offset = float(landings[(worst_tile, rail)]["drop_v"])
        name = f"ir_map_worst_tile_{rail}.png"
        drop_map(os.path.join(out, name), os.path.join(work, "voltage", f"{worst_tile}.{rail}.csv"), rail,
                 arguments.supply, scale_mv - 1e3 * top_offset, tile_marks[rail], zoom=3)
        pictures.append(f"{name}: {worst_tile}'s own drop, red at {scale_mv - 1e3 * top_offset:.2f} mV "
                        f"(the share left above the top's {1e3 * top_offset:.2f} mV), landings white")
        name = f"ir_map_top_{rail}.png"
        drop_map(os.path.join(out, name), os.path.join(out, "voltage", f"{arguments.top_scope}.{rail}.csv"), rail,
                 arguments.supply, scale_mv, feed_points.get(rail, []), set(arguments.tile_instances))
        pictures.append(f"{name}: the top's own cells, red at {scale_mv:.2f} mV, feed points white, tiles dark")

    top_worst = 100.0 * max(row[2] for row in tiles) / arguments.supply
    own_worst = 100.0 * max(row[3] for row in tiles) / arguments.supply
    tile_power = [float(powers[tile]["power_w"]) for tile in arguments.tile_instances]
    annotated = [float(powers[tile]["annotated_pct"]) for tile in arguments.tile_instances]
    start_ps, end_ps, cycles, start_cycle, end_cycle, measured = window
    lines = [
        f"Static IR drop of each placement at {arguments.scale:g} times the power-virus power, "
        f"against {arguments.limit:g}% of {arguments.supply:.2f} V per rail",
        "",
        f"top database: {arguments.top_odb} (parasitics: {top_notes['parasitics']})",
        f"tile database: {arguments.tile_odb} (parasitics: {tile_notes['parasitics']})",
        f"workload: power_virus_workload of the testbench on the final netlists of both levels, core_clk cycles "
        f"{start_cycle} to {end_cycle} of the run ({cycles} cycles, {start_ps / 1000:.1f} to {end_ps / 1000:.1f} ns), "
        f"starting {measured} cycles into the bench's delivery-rate window",
        f"pins with the workload's activity: tiles {min(annotated):.2f} to {max(annotated):.2f}%, "
        f"top {float(top_notes['annotated_pct']):.2f}% (the analysis stops below 95%)",
        f"power at the typical corner: top's own cells {float(top_notes['power_w']) * 1e3:.2f} mW, "
        f"tiles {min(tile_power) * 1e3:.2f} to {max(tile_power) * 1e3:.2f} mW each, "
        f"{(float(top_notes['power_w']) + sum(tile_power)) * 1e3:.1f} mW in all",
    ]
    lines += feed_lines(arguments.feed)
    lines += landing_lines(work, arguments.tile_instances)
    lines += [
        "ohm per square, M6 to M9: " + ", ".join(top_notes[f"resistance_M{index}"] for index in (6, 7, 8, 9)),
        f"supply pins connected in the session: top {top_notes['supply_pins_connected']}, "
        f"tile {tile_notes['supply_pins_connected']}",
        f"shares at the virus power (not judged here): top at the landings {top_worst:.3f}% "
        f"(locked {share('gudja_pd')}%), tile's own {own_worst:.3f}% (locked {share('binning_tile')}%)",
        "",
        "top_mv is the top's drop at the tile's M6 landings, or at the top's own cells. own_mv is the tile's",
        "own drop with the tile fed at those landings. Both percentages and sum_pct are at the virus power,",
        "and scaled_pct is sum_pct times the scale.",
        "",
    ]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(10)]
    for row in [header] + rows:
        lines.append("  ".join(str(value).rjust(width) for value, width in zip(row[:10], widths)))
    lines.append("")
    worst = max(rows, key=lambda row: float(row[7]))
    lines.append(f"worst: {worst[0]} {worst[1]} {worst[7]}% at {worst[10]} ({worst[11]}, {worst[12]} um)")
    lines += [f"map {line}" for line in pictures]
    lines.append("")
    lines.append(f"IR REPORT {'FAIL' if misses else 'PASS'}: {misses} of {len(rows)} rows above the limit")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "ir_report.txt"), "w") as report_file:
        report_file.write(text)
    print(text, end="")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    simulation = commands.add_parser("activity")
    simulation.add_argument("--top-netlist", required=True)
    simulation.add_argument("--tile-netlist", required=True)
    simulation.add_argument("--liberty", nargs="+", required=True)
    simulation.add_argument("--work", required=True)
    simulation.add_argument("--out", required=True)
    simulation.add_argument("--skip-cycles", type=int, default=500)
    simulation.add_argument("--window-cycles", type=int, default=4000)
    simulation.add_argument("--threads", type=int, default=2)
    simulation.add_argument("--test", default="power_virus_workload")
    simulation.add_argument("--seed", type=int)
    simulation.add_argument("--window", choices=sorted(WINDOWS), default="virus")
    simulation.add_argument("--compiled", action="store_true")

    sources = commands.add_parser("feed")
    sources.add_argument("--config", required=True)
    sources.add_argument("--out", required=True)
    sources.add_argument("--supply", type=float, required=True)
    sources.add_argument("--size", type=float, default=2.0)

    level = commands.add_parser("top")
    level.add_argument("--work", required=True)
    level.add_argument("--out", required=True)

    judge = commands.add_parser("report")
    judge.add_argument("--work", required=True)
    judge.add_argument("--out", required=True)
    judge.add_argument("--supply", type=float, required=True)
    judge.add_argument("--scale", type=float, required=True)
    judge.add_argument("--limit", type=float, required=True)
    judge.add_argument("--top-odb", required=True)
    judge.add_argument("--tile-odb", required=True)
    judge.add_argument("--feed", required=True)

    for command in (simulation, judge):
        command.add_argument("--tile-instances", nargs="+", default=[f"tile_{index}" for index in range(8)])
        command.add_argument("--top-scope", default="gudja_pd")

    arguments = parser.parse_args()
    if arguments.command == "activity":
        activity(arguments)
    elif arguments.command == "feed":
        feed(arguments)
    elif arguments.command == "top":
        top(arguments)
    else:
        return report(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
