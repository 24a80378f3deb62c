#!/usr/bin/env python3
import argparse
import csv
import sys


def fail(message):
    print(f"tile feed points: {message}", file=sys.stderr)
    sys.exit(1)


def read_landings(path):
    placements = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        need = {"instance", "net", "tile_x_um", "tile_y_um"}
        if reader.fieldnames is None or not need <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(need)}")
        for line, row in enumerate(reader, start=2):
            try:
                point = (round(float(row["tile_x_um"]), 3), round(float(row["tile_y_um"]), 3))
            except (TypeError, ValueError):
                fail(f"{path} line {line}: unreadable coordinates")
            if row["net"] not in ("VDD", "VSS"):
                fail(f"{path} line {line}: net {row['net']} is not a supply of the tile")
            placements.setdefault(row["instance"], {"VDD": set(), "VSS": set()})[row["net"]].add(point)
    return placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--landings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--check", action="store_true", help="fail if the configuration holds other points")
    arguments = parser.parse_args()

    placements = read_landings(arguments.landings)
    if sorted(placements) != sorted(arguments.instances):
        fail(f"landings hold {sorted(placements)}, expected {sorted(arguments.instances)}")

    # The tile has one configuration, so its feed must be the same under every placement.
    first = arguments.instances[0]
    for name in arguments.instances:
        for net in ("VDD", "VSS"):
            if not placements[name][net]:
                fail(f"{name} has no landing on {net}")
            if placements[name][net] != placements[first][net]:
                fail(f"the landings on {net} of {name} differ from those of {first}")

    with open(arguments.config) as toml:
        text = toml.read()
    start = text.find("\n[power]")
    if start >= 0:
        end = text.find("\n[", start + 1)
        tail = text[end:] if end >= 0 else "\n"
        text = text[:start] + tail
    text = text.rstrip("\n") + "\n\n[power]\n"
    text += "# feed points written by scripts/tile_feed_points.py, where the top's M7 straps land on the M6 pins\n"
    for net in ("VDD", "VSS"):
        points = sorted(placements[first][net])
        text += f"sources.{net} = [\n" + "".join(f'  ["M6", {x:.3f}, {y:.3f}],\n' for x, y in points) + "]\n"
    if arguments.check:
        with open(arguments.config) as toml:
            if toml.read() != text:
                fail(f"{arguments.config} holds other feed points than the landings: write them again")
        print("tile feed points: the configuration holds the landings")
        return
    with open(arguments.config, "w") as toml:
        toml.write(text)
    for net in ("VDD", "VSS"):
        print(f"tile feed points: {len(placements[first][net])} on {net}, the same under {len(placements)} placements")


if __name__ == "__main__":
    main()
