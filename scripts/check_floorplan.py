#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys

TARGETS = {
    "binning_tile": {
        "aspect": (1.45, 1.75),
        "utilization_pct": (50.0, 70.0),
        "top_layer": "M6",
        "pin_layers": {"M4", "M6"},
        "sides": {
            "W": ["core_clk", "reset", "test_mode", "scan_*", "record_*", "config_*", "credit_*"],
            "E": ["eng_*"],
        },
        "scan_chains": 2,
    },
    "gudja_pd": {
        "aspect": (10.0, 14.0),
        "utilization_pct": (0.0, 100.0),
        "top_layer": "M7",
        "pin_layers": None,
        "sides": {
            "S": ["core_clk", "hclk", "core_rst_n", "hresetn", "test_mode", "scan_*",
                  "fe_*", "d2d_*", "ahb_*"],
            "E": ["eng_*"],
        },
        "scan_chains": 18,
        "macro": "binning_tile",
        "macro_count": 8,
        "channel_um": 10.0,
    },
}

FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
SCAN_FLOP_PATTERN = re.compile(r"^SDF")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = read_text(path)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units))

    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise SystemExit("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        else:
            location = None
        components.append((match.group(1), match.group(2), location))

    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise SystemExit("no PINS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place is None:
            pins.append((match.group(1), layer.group(1) if layer else None, None))
            continue
        pins.append((match.group(1), layer.group(1) if layer else None,
                     (float(place.group(2)) / units, float(place.group(3)) / units)))

    chains = len(re.findall(r"^\s*-\s+\S+.*?\+\s+START", text, re.M))
    return die, rows, components, pins, chains


def pin_side(location, die, tolerance=0.5):
    x, y = location
    if abs(x - die[0]) <= tolerance:
        return "W"
    if abs(x - die[2]) <= tolerance:
        return "E"
    if abs(y - die[1]) <= tolerance:
        return "S"
    if abs(y - die[3]) <= tolerance:
        return "N"
    return None


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_setting(config_path, key):
    text = read_text(config_path)
    match = re.search(r"^\s*export\s+" + key + r"\s*[:?]?=\s*(\S+)", text, re.M)
    return match.group(1) if match else None


def check(level, def_path, config_path, lef_paths):
    target = TARGETS[level]
    failures = []
    notes = []

    die, rows, components, pins, chains = read_def(def_path)
    sizes = read_lef_sizes(lef_paths)

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = height / width
    notes.append(f"die {width:.2f} x {height:.2f} um, aspect {aspect:.2f}")
    low, high = target["aspect"]
    if not low <= aspect <= high:
        failures.append(f"aspect {aspect:.2f} outside {low} to {high}")

    # utilization over the rows
    if not rows:
        failures.append("no rows")
        core = die
    else:
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows))
    row_height = 0.27
    row_area = sum((row[2] - row[0]) * row_height for row in rows)
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    unknown = set()
    for name, master, location in components:
        if location is None:
            unplaced.append(name)
        if master == target.get("macro"):
            continue
        # filler and decap cells of a finished layout fill the rows and are not logic
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    if unknown:
        failures.append(f"cells without a LEF size: {sorted(unknown)[:5]}")
    if unplaced:
        failures.append(f"{len(unplaced)} unplaced components, first {unplaced[0]}")
    if row_area > 0:
        utilization = 100.0 * cell_area / row_area
        notes.append(f"standard-cell utilization {utilization:.1f}% of the rows")
        low, high = target["utilization_pct"]
        if not low <= utilization <= high:
            failures.append(f"utilization {utilization:.1f}% outside {low} to {high}")

    # pin sides and layers
    for pin, layer, location in pins:
        if location is None:
            failures.append(f"pin {pin} is not placed")
            continue
        side = pin_side(location, die)
        wanted = [edge for edge, patterns in target["sides"].items()
                  if any(fnmatch.fnmatch(base_name(pin), pattern) for pattern in patterns)]
        if not wanted:
            failures.append(f"pin {pin} has no side in the targets")
        elif side not in wanted:
            failures.append(f"pin {pin} on side {side}, wanted {wanted[0]}")
        if target["pin_layers"] and layer not in target["pin_layers"]:
            failures.append(f"pin {pin} on layer {layer}, wanted one of {sorted(target['pin_layers'])}")

    # hardened blocks
    if "macro" in target:
        blocks = [(name, location) for name, master, location in components if master == target["macro"]]
        if len(blocks) != target["macro_count"]:
            failures.append(f"{len(blocks)} instances of {target['macro']}, wanted {target['macro_count']}")
        orientations = {location[2] for _, location in blocks if location}
        if len(orientations) > 1:
            failures.append(f"tiles in several orientations {sorted(orientations)}")
        if target["macro"] in sizes and blocks:
            block_width, block_height = sizes[target["macro"]]
            ordered = sorted(blocks, key=lambda block: block[1][1])
            for index, (name, location) in enumerate(ordered):
                if name != f"tile_{index}":
                    failures.append(f"{name} is placed {index}th from the south")
            for lower, upper in zip(ordered, ordered[1:]):
                channel = upper[1][1] - (lower[1][1] + block_height)
                if channel > target["channel_um"] + 1e-6 or channel < 0:
                    failures.append(f"channel between {lower[0]} and {upper[0]} is {channel:.2f} um")
                for name, master, location in components:
                    if master == target["macro"] or location is None or master not in sizes:
                        continue
                    x, y = location[0], location[1]
                    overlaps_x = x < lower[1][0] + block_width and x + sizes[master][0] > lower[1][0]
                    in_channel = y + sizes[master][1] > lower[1][1] + block_height and y < upper[1][1]
                    if overlaps_x and in_channel and not master.startswith("TAPCELL"):
                        failures.append(f"cell {name} lies in the channel above {lower[0]}")
                        break

    # scan
    flops = [master for _, master, _ in components if FLOP_PATTERN.match(master)]
    plain = [master for master in flops if not SCAN_FLOP_PATTERN.match(master) and not master.startswith("DFFASRHQN")]
    notes.append(f"{len(flops)} flip-flops, {len(plain)} without scan")
    if plain:
        failures.append(f"{len(plain)} flip-flops without scan, e.g. {plain[0]}")
    if chains:
        notes.append(f"{chains} scan chains in the DEF")
        if chains != target["scan_chains"]:
            failures.append(f"{chains} scan chains, wanted {target['scan_chains']}")
    else:
        notes.append("scan chains not stitched in this DEF, so chain count is not judged")

    # flow settings
    top_layer = read_setting(config_path, "MAX_ROUTING_LAYER")
    if top_layer != target["top_layer"]:
        failures.append(f"MAX_ROUTING_LAYER is {top_layer}, wanted {target['top_layer']}")

    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_path")
    parser.add_argument("config_path")
    parser.add_argument("lef", nargs="*")
    arguments = parser.parse_args()

    lefs = list(arguments.lef)
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.startswith("asap7sc7p5t_28_")]

    failures, notes = check(arguments.level, arguments.def_path, arguments.config_path, lefs)
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"floorplan {arguments.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
