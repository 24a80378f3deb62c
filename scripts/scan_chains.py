#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import random
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if match is None:
            raise SystemExit(f"{path}: no module")
        self.name = match.group(1)
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        alias = {}
        for statement in split_statements(match.group(3)):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                for name in port_names(words[1]):
                    self.ports[name] = words[0]
                continue
            if words[0] in ("wire", "inout", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                left, right = (side.strip() for side in words[1].split("=", 1))
                alias[net_name(left)] = net_name(right)
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if cell is None:
                raise SystemExit(f"{path}: unread statement: {statement[:80]}")
            master, instance, body = cell.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
                if net:
                    pins[pin] = net_name(net)
            self.cells[instance.lstrip("\\")] = (master, pins)
        self.alias = alias

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self, output_pins):
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin in output_pins.get(kind(master), ()):
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_nets = {}
        for name in self.ports:
            self.port_nets.setdefault(self.resolve(name), []).append(name)
        for left, right in self.alias.items():
            if left in self.ports and self.ports[left] == "output":
                self.port_nets.setdefault(self.resolve(right), []).append(left)


def kind(master):
    if SCAN_FLOP.match(master):
        return "flop"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return "other"


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            escaped = not character.isspace()
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
            continue
        current.append(character)
    return statements


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def port_names(declaration):
    declaration = re.sub(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", lambda m: f"[{m.group(1)}:{m.group(2)}] ", declaration)
    bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration)
    names = [name.strip() for name in (bus.group(3) if bus else declaration).split(",")]
    if not bus:
        return names
    high, low = int(bus.group(1)), int(bus.group(2))
    return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


def trace(netlist, start_port, end_port):
    """Follow one chain from its input port through buffers and inverters to each scan input."""
    order = []
    net = netlist.resolve(start_port)
    inversions = 0
    visited = set()
    while True:
        found = []
        frontier = [(net, inversions)]
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if end_port in netlist.port_nets.get(current, []):
                found.append(("port", end_port, parity))
            for instance, pin in netlist.loads.get(current, []):
                master, pins = netlist.cells[instance]
                if kind(master) == "flop" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif kind(master) in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                    frontier.append((netlist.resolve(pins["Y"]), parity + (kind(master) == "inverter")))
        if len(found) != 1:
            names = ", ".join(name for _, name, _ in found) or "nothing"
            where = order[-1][0] if order else start_port
            raise SystemExit(f"chain {start_port}: after {where}, the scan path reaches {names}")
        what, name, inversions = found[0]
        if what == "port":
            return order, inversions
        order.append((name, inversions))
        if name in (entry for entry, _ in order[:-1]):
            raise SystemExit(f"chain {start_port}: loop at {name}")
        master, pins = netlist.cells[name]
        if "QN" not in pins:
            raise SystemExit(f"chain {start_port}: {name} drives nothing")
        net = netlist.resolve(pins["QN"])
        inversions += 1


def read(path):
    netlist = Netlist(path)
    netlist.index({"flop": ("QN",), "buffer": ("Y",), "inverter": ("Y",), "other": ()})
    return netlist


def chain_ports(netlist):
    count = len([name for name in netlist.ports if name.startswith("scan_in[")])
    return [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(count)]


def write_map(arguments):
    netlist = read(arguments.netlist)
    flops = [name for name, (master, _) in netlist.cells.items() if kind(master) == "flop"]
    rows = []
    stitched = 0
    for chain, (start, end) in enumerate(chain_ports(netlist)):
        order, inversions = trace(netlist, start, end)
        stitched += len(order)
        for position, (name, parity) in enumerate(order):
            rows.append((chain, position, name, parity % 2))
        print(f"chain {chain}: {start} to {end}, {len(order)} flops, output inverted {inversions % 2}")
    if stitched != len(flops):
        raise SystemExit(f"{len(flops)} scan flops, {stitched} on chains")
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "flop", "scan_in_inverted"])
        writer.writerows(rows)
    print(f"scan chain map: {arguments.out}")


def liberty_files(corner="TT"):
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "RVT", "SLVT"):
            files += sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*")))
    return files


def flush(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    flops = len([line for line in open(arguments.netlist) if re.match(r"\s*SDFH\w+\s", line)])
    if flops == 0:
        raise SystemExit(f"{arguments.netlist}: no scan flops")

    # cell models from Liberty; the clock gate has none there
    cells = os.path.join(arguments.work, "cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files())
    subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], check=True)

    build = os.path.join(arguments.work, "obj")
    seed = random.randrange(1 << 30) if arguments.seed is None else arguments.seed
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "binning_tile_scan_tb", "-j", str(arguments.threads), "-O1",
               "--Mdir", build, f"-GFLOPS={flops}",
               os.path.join(PROJECT, "tests", "asap7_clock_gate_model.sv"), cells, arguments.netlist,
               os.path.join(PROJECT, "tests", "binning_tile_scan_tb.sv")]
    compile_log = open(os.path.join(arguments.work, "compile.log"), "w")
    subprocess.run(command, check=True, stdout=compile_log, stderr=subprocess.STDOUT)
    result = subprocess.run([os.path.join(build, "Vbinning_tile_scan_tb"), f"+seed={seed}"],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "SCAN PASS" not in lines or "SCAN FAIL" in lines:
        print(f"scan flush: FAIL ({flops} flops, seed {seed})")
        return 1
    print(f"scan flush: PASS ({flops} flops, seed {seed})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("map")
    chains.add_argument("netlist")
    chains.add_argument("--out", required=True)
    simulation = commands.add_parser("flush")
    simulation.add_argument("netlist")
    simulation.add_argument("--work", required=True)
    simulation.add_argument("--seed", type=int)
    simulation.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    if arguments.command == "map":
        write_map(arguments)
        return 0
    return flush(arguments)


if __name__ == "__main__":
    sys.exit(main())
