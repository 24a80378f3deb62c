#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import MAP_HEADER, Netlist  # noqa: E402

TILE_HEADER = ["chain", "position", "flop", "scan_in_inverted"]

# clock tree cells and the input that their output follows
CLOCK_INPUTS = (("ICG", "CLK"), ("BUF", "A"), ("HB", "A"), ("INV", "A"), ("CKINV", "A"))
CLOCK_OUTPUTS = ("Y", "GCLK")


def fail(message):
    print(f"scan_summary: {message}", file=sys.stderr)
    sys.exit(1)


class ClockTracer:
    """Follows a clock net back through buffers, inverters and clock gates to an input port."""

    def __init__(self, path):
        self.netlist = Netlist(path)
        self.drivers = {}
        for instance, (master, pins) in self.netlist.cells.items():
            for pin in CLOCK_OUTPUTS:
                if pin in pins:
                    self.drivers[self.netlist.resolve(pins[pin])] = (instance, master, pins)
        self.inputs = {self.netlist.resolve(name): name for name, direction in self.netlist.ports.items()
                       if direction == "input"}
        self.cache = {}

    def root(self, net):
        start = net = self.netlist.resolve(net)
        if start in self.cache:
            return self.cache[start]
        for _ in range(200):
            if net in self.inputs:
                self.cache[start] = self.inputs[net]
                return self.inputs[net]
            if net not in self.drivers:
                fail(f"clock net {start}: {net} has no driver that the trace knows")
            instance, master, pins = self.drivers[net]
            follow = next((pin for prefix, pin in CLOCK_INPUTS if master.startswith(prefix)), None)
            if follow is None or follow not in pins:
                fail(f"clock net {start}: driven by {instance} ({master}), not a clock buffer or gate")
            net = self.netlist.resolve(pins[follow])
        fail(f"clock net {start}: no input port within 200 cells")

    def pin_net(self, instance, pin):
        cell = self.netlist.cells.get(instance)
        if cell is None or pin not in cell[1]:
            fail(f"no pin {instance}/{pin} in {self.netlist.name}")
        return cell[1][pin]


def read_rows(path, header):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != header:
        fail(f"{path}: header is not {','.join(header)}")
    return rows[1:]


def tile_lengths(path, tracer=None):
    """Flops of each tile chain, with the clock ports that they reach when the tile's netlist is given."""
    lengths = {}
    domains = {}
    for number, row in enumerate(read_rows(path, TILE_HEADER), start=2):
        if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
            fail(f"{path}:{number}: unread line: {','.join(row)}")
        chain = int(row[0])
        lengths[chain] = lengths.get(chain, 0) + 1
        if tracer:
            port = tracer.root(tracer.pin_net(row[2], "CLK"))
            domains.setdefault(chain, set()).add(port)
    if sorted(lengths) != [0, 1]:
        fail(f"{path}: chains {sorted(lengths)}, the tile has two")
    return lengths, domains


def summarize(arguments):
    tracer = ClockTracer(arguments.top_netlist)
    tile_tracer = ClockTracer(arguments.tile_netlist) if arguments.tile_netlist else None
    tile_length, tile_domains = tile_lengths(arguments.tile_map, tile_tracer)
    for chain, ports in tile_domains.items():
        if ports != {"core_clk"}:
            fail(f"{arguments.tile_map}: tile chain {chain} reaches the clock ports {sorted(ports)}")

    chains = {}
    for number, row in enumerate(read_rows(arguments.top_map, MAP_HEADER), start=2):
        match = re.fullmatch(r"scan_in\[(\d+)\]", row[0]) if len(row) == len(MAP_HEADER) else None
        if match is None or not row[1].isdigit():
            fail(f"{arguments.top_map}:{number}: unread line: {','.join(row)}")
        chains.setdefault(int(match.group(1)), []).append(row)
    if sorted(chains) != list(range(arguments.chains)):
        fail(f"{arguments.top_map}: chains {sorted(chains)}, expected scan_in[{arguments.chains - 1}:0]")

    table = []
    misses = []
    for index in sorted(chains):
        rows = sorted(chains[index], key=lambda row: int(row[1]))
        *path, end = rows
        if end[6] != f"scan_out[{index}]" or end[2]:
            fail(f"{arguments.top_map}: scan_in[{index}] does not end on scan_out[{index}]")

        # runs of flops by clock port, with the latches and tiles between them
        segments = []
        latches = []
        length = 0
        for row in path:
            instance, cell, clock_net = row[2], row[3], row[4]
            if cell.startswith("SDFH"):
                domain = tracer.root(clock_net)
                length += 1
                if segments and segments[-1][0] == domain and segments[-1][2] is None:
                    segments[-1][1] += 1
                else:
                    segments.append([domain, 1, None])
            elif cell.startswith("DLL") or cell.startswith("DHL"):
                latches.append(instance)
                segments.append([tracer.root(clock_net), 0, f"lockup latch {instance}"])
            elif cell == "binning_tile":
                bit = int(re.search(r"\d+$", instance).group()) if re.search(r"\d+$", instance) else None
                tile_chain = (index - 2) % 2
                if bit is None or index < 2 or bit != (index - 2) // 2:
                    fail(f"{arguments.top_map}: scan_in[{index}] passes {instance}")
                domain = tracer.root(tracer.pin_net(instance, "core_clk"))
                length += tile_length[tile_chain]
                segments.append([domain, tile_length[tile_chain], f"{instance} chain {tile_chain}"])
            elif not cell.startswith("AND2"):
                fail(f"{arguments.top_map}: scan_in[{index}] passes {instance} ({cell})")

        # a change of clock between two flop runs needs a lockup latch between them
        previous = None
        for domain, count, what in segments:
            if what and what.startswith("lockup latch"):
                previous = None
                continue
            if previous is not None and previous != domain:
                misses.append(f"scan_in[{index}]: {previous} to {domain} without a lockup latch")
            previous = domain

        words = []
        for domain, count, what in segments:
            if what and what.startswith("lockup latch"):
                words.append(f"latch ({domain})")
            elif what:
                words.append(f"{domain} {count} ({what})")
            else:
                words.append(f"{domain} {count}")
        table.append((f"scan_in[{index}]", f"scan_out[{index}]", length, " > ".join(words),
                      ", ".join(latches) if latches else "none"))

    header = ("scan in", "scan out", "flops", "clock domains in order (flops)", "lockup latches")
    widths = [max(len(str(row[column])) for row in table + [header]) for column in range(5)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + table]
    lines.append("")
    lines.append(f"{len(table)} chains, {sum(row[2] for row in table)} flops, longest {max(row[2] for row in table)}")
    lines += [f"FAIL: {miss}" for miss in misses]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-map", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-map", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--chains", type=int, default=18)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    for path in (arguments.top_map, arguments.top_netlist, arguments.tile_map, arguments.tile_netlist):
        if path and not os.path.isfile(path):
            fail(f"missing input {path}")
    sys.exit(summarize(arguments))


if __name__ == "__main__":
    main()
