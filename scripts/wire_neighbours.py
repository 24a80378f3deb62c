#!/usr/bin/env python3
"""List the signal wires that run beside a set of nets on one routing layer.

Reads the routed NETS section of a DEF (the sign-off run writes routing/nets.def), takes
every straight segment on the layer, and for each net whose name matches the pattern sums,
per neighbour net and centre distance, the length over which a neighbour's segment runs
parallel within the given distance. A report for reading a clock net's coupling, not a check.

    scripts/wire_neighbours.py build/signoff/gudja_pd/routing/nets.def --layer M7 \
        --nets 'core_clk_trunk_*' --within 0.2
"""
import argparse
import collections
import fnmatch
import re
import sys

POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)')
WIRE = re.compile(r'(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?(.*)')


def read_segments(path, layer):
    """Return [(net, x1, y1, x2, y2)] in microns for the layer's straight segments."""
    dbu = None
    segments = []
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            elif line.startswith('NETS') or line.startswith('SPECIALNETS'):
                in_nets = line.startswith('NETS')
            elif line.startswith('END '):
                in_nets = False
            if not in_nets:
                continue
            if line.lstrip().startswith('- '):
                net = line.split()[1]
            match = WIRE.search(line)
            if not match or net is None or match.group(1) != layer:
                continue
            points = []
            last_x = last_y = None
            for x, y in POINT.findall(match.group(2)):
                last_x = last_x if x == '*' else int(x)
                last_y = last_y if y == '*' else int(y)
                points.append((last_x, last_y))
            for start, end in zip(points, points[1:]):
                if start != end:
                    segments.append((net,) + start + end)
    if dbu is None:
        sys.exit(f'{path}: no UNITS DISTANCE MICRONS line')
    if not segments:
        sys.exit(f'{path}: no routed segment on {layer}')
    return [(n, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu) for n, x1, y1, x2, y2 in segments]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--layer', required=True)
    parser.add_argument('--nets', required=True, help='glob on the net name')
    parser.add_argument('--within', type=float, default=0.2, help='centre distance in um')
    args = parser.parse_args()
    segments = read_segments(args.def_file, args.layer)
    chosen = [s for s in segments if fnmatch.fnmatch(s[0], args.nets)]
    if not chosen:
        sys.exit(f'no net matching {args.nets} on {args.layer}')
    others = [s for s in segments if not fnmatch.fnmatch(s[0], args.nets)]
    for name in sorted({s[0] for s in chosen}):
        own = [s for s in chosen if s[0] == name]
        length = sum(abs(s[3] - s[1]) + abs(s[4] - s[2]) for s in own)
        beside = collections.defaultdict(float)
        for net, x1, y1, x2, y2 in own:
            upright = x1 == x2
            for other in others:
                if (other[1] == other[3]) != upright:
                    continue
                if upright:
                    gap = abs(other[1] - x1)
                    low, high = max(min(y1, y2), min(other[2], other[4])), min(max(y1, y2), max(other[2], other[4]))
                else:
                    gap = abs(other[2] - y1)
                    low, high = max(min(x1, x2), min(other[1], other[3])), min(max(x1, x2), max(other[1], other[3]))
                if gap <= args.within + 1e-9 and high > low:
                    beside[(other[0], round(gap, 3))] += high - low
        total = sum(beside.values())
        print(f'{name}: {length:.1f} um on {args.layer}, {total:.1f} um of neighbours within {args.within} um')
        for (other, gap), run in sorted(beside.items(), key=lambda item: -item[1]):
            print(f'    {other:45s} {gap:.3f} um apart over {run:.1f} um')


if __name__ == '__main__':
    main()
