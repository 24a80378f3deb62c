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

    @staticmethod
    def module_name(path):
        match = re.search(r"^\s*module\s+(\w+)", open(path).read(), re.M)
        if match is None:
            raise SystemExit(f"{path}: no module")
        return match.group(1)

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


def traced_chains(netlist):
    flops = [name for name, (master, _) in netlist.cells.items() if kind(master) == "flop"]
    chains = [trace(netlist, start, end) for start, end in chain_ports(netlist)]
    stitched = sum(len(order) for order, _ in chains)
    if stitched != len(flops):
        raise SystemExit(f"{len(flops)} scan flops, {stitched} on chains")
    return chains


def write_map(arguments):
    netlist = read(arguments.netlist)
    rows = []
    for chain, ((start, end), (order, inversions)) in enumerate(zip(chain_ports(netlist), traced_chains(netlist))):
        for position, (name, parity) in enumerate(order):
            rows.append((chain, position, name, parity % 2))
        print(f"chain {chain}: {start} to {end}, {len(order)} flops, output inverted {inversions % 2}")
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "flop", "scan_in_inverted"])
        writer.writerows(rows)
    print(f"scan chain map: {arguments.out}")


class Chain:
    def __init__(self, index, length, inverted, route):
        self.index = index
        self.length = length
        self.inverted = inverted
        self.route = route


def tile_chains(path):
    chains = traced_chains(read(path))
    return [Chain(k, len(order), inversions % 2, f"chain {k}") for k, (order, inversions) in enumerate(chains)]


MAP_HEADER = ["scan_in", "position", "instance", "cell", "clock_net", "inverted", "scan_out"]


def top_chains(netlist_path, map_path, tile):
    """Lengths and polarities of the top's chains from its chain map, with the tile's own chains
    counted in where a chain passes a tile."""
    with open(map_path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != MAP_HEADER:
        raise SystemExit(f"{map_path}: header is not {','.join(MAP_HEADER)}")
    elements = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(MAP_HEADER) or not re.fullmatch(r"scan_in\[\d+\]", row[0]) \
                or not row[1].isdigit() or row[5] not in ("0", "1"):
            raise SystemExit(f"{map_path}:{number}: unread line: {','.join(row)}")
        elements.setdefault(int(row[0][8:-1]), []).append(row)

    width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", open(netlist_path).read(), re.M)
    if width is None:
        raise SystemExit(f"{netlist_path}: no scan_in bus")
    count = int(width.group(1)) + 1
    if sorted(elements) != list(range(count)):
        raise SystemExit(f"{map_path}: chains {sorted(elements)}, the netlist has scan_in[{count - 1}:0]")

    chains = []
    for index in range(count):
        rows = sorted(elements[index], key=lambda row: int(row[1]))
        if [int(row[1]) for row in rows] != list(range(1, len(rows) + 1)):
            raise SystemExit(f"{map_path}: scan_in[{index}] has gaps in its positions")
        *path, end = rows
        if end[2] or end[6] != f"scan_out[{index}]" or any(row[6] or not row[2] for row in path):
            raise SystemExit(f"{map_path}: scan_in[{index}] does not end on scan_out[{index}] alone")

        length = 0
        inverted = int(end[5])
        route = []
        for row in path:
            instance, cell = row[2], row[3]
            if cell.startswith("SDFH"):
                length += 1
                if route and isinstance(route[-1], int):
                    route[-1] += 1
                else:
                    route.append(1)
            elif cell.startswith("DLL"):
                route.append("lockup latch")
            elif cell == "binning_tile":
                # the map stops at the tile's pins; tile k takes scan_in[2k+2] on its chain 0
                number = (index - 2) // 2
                if index < 2 or instance != f"tile_{number}":
                    raise SystemExit(f"{map_path}: scan_in[{index}] passes {instance}")
                passed = tile[(index - 2) % 2]
                length += passed.length
                inverted ^= passed.inverted
                route.append(f"{instance} {passed.route}")
            elif not cell.startswith("AND2"):
                raise SystemExit(f"{map_path}: scan_in[{index}] passes {instance} ({cell})")
        route = [f"{part} flops" if isinstance(part, int) else part for part in route]
        chains.append(Chain(index, length, inverted, ", ".join(route)))

    flops = len([line for line in open(netlist_path) if re.match(r"\s*SDFH\w+\s", line)])
    mapped = sum(1 for rows in elements.values() for row in rows if row[3].startswith("SDFH"))
    if flops != mapped:
        raise SystemExit(f"{netlist_path}: {flops} scan flops, {mapped} on the map's chains")
    return chains


def liberty_files(corner="TT"):
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "RVT", "SLVT"):
            files += sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*")))
    return files


def instantiated_masters(path):
    masters = set()
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in ("module", "macromodule"):
            masters.add(match.group(1))
    return masters


def simulation_copy(path, work):
    """Verilator refuses an instance that shares its name with a net, which the clock tree scripts
    create, so such instances are renamed in a copy that only the simulation reads."""
    text = open(path).read()
    nets = set(name.lstrip("\\") for name in re.findall(r"^\s*(?:wire|input|output)\s*(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(2).strip()
        if match.group(1).strip() in ("module", "macromodule") or name.lstrip("\\") not in nets:
            return match.group(0)
        renamed += 1
        space = " " if name.startswith("\\") else ""
        return f"{match.group(1)}{name}_instance{space}{match.group(3)}"

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    if renamed:
        print(f"{path}: {renamed} instances named like nets renamed for the simulation")
    return copy


def cell_models(work, netlists, designs):
    """Verilog models of the netlists' cells: Yosys writes them from the kit's Liberty, which has
    no function for the clock gate, so that one comes from the project's own model."""
    cells = os.path.join(work, "cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files())
    subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], check=True, timeout=600)
    gate_model = os.path.join(PROJECT, "tests", "asap7_clock_gate_model.sv")
    known = set(designs)
    for path in (cells, gate_model):
        known |= set(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))

    # tap, filler and decap cells have no pins that the simulation needs
    missing = set().union(*(instantiated_masters(path) for path in netlists)) - known
    physical = sorted(name for name in missing if re.match(r"(TAPCELL|FILLER|DECAP)", name))
    if set(missing) - set(physical):
        raise SystemExit(f"no simulation model for {', '.join(sorted(set(missing) - set(physical)))}")
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as handle:
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n")
    return [gate_model, cells, stubs]


def patterns(chains, seed):
    """A walking one a chain, then random bits from the seed, each stream long enough to leave
    the longest chain twice over."""
    longest = max(chain.length for chain in chains)
    walk = longest + 8
    cycles = walk + 2 * (longest + 8)
    generator = random.Random(seed)
    streams = []
    for chain in chains:
        stream = [int(cycle == chain.index) for cycle in range(walk)]
        stream += [generator.getrandbits(1) for _ in range(cycles - walk)]
        streams.append(stream)
    return streams, walk


def simulate(arguments, sources, testbench, streams):
    build = os.path.join(arguments.work, "obj")
    top = os.path.splitext(os.path.basename(testbench))[0]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", top, "-j", str(arguments.threads), "-O1", "--Mdir", build] + sources + [testbench]
    with open(os.path.join(arguments.work, "compile.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=4 * 3600)

    pattern = os.path.join(arguments.work, "pattern.txt")
    observed = os.path.join(arguments.work, "observed.txt")
    with open(pattern, "w") as handle:
        for cycle in range(len(streams[0])):
            handle.write("".join(str(stream[cycle]) for stream in reversed(streams)) + "\n")
    if os.path.exists(observed):
        os.remove(observed)
    result = subprocess.run([os.path.join(build, f"V{top}"), f"+pattern={pattern}", f"+observed={observed}"],
                            capture_output=True, text=True, timeout=3600)
    with open(os.path.join(arguments.work, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or f"SCAN DONE {len(streams[0])} cycles" not in result.stdout.splitlines():
        raise SystemExit(f"simulation did not finish (exit {result.returncode}), see {arguments.work}/simulation.log")

    lines = open(observed).read().split()
    if len(lines) != len(streams[0]) + 1:
        raise SystemExit(f"{observed}: {len(lines)} samples for {len(streams[0])} cycles")
    outputs = [[] for _ in streams]
    for line in lines:
        if len(line) != len(streams):
            raise SystemExit(f"{observed}: unread sample {line}")
        for chain, value in enumerate(reversed(line)):
            outputs[chain].append(int(value) if value in "01" else None)
    return outputs


def best_delay(stream, output, start):
    """The delay and polarity under which output best follows the random part of stream."""
    applied = sum(bit << cycle for cycle, bit in enumerate(stream))
    seen = sum((bit or 0) << cycle for cycle, bit in enumerate(output))
    best = (0, 0, 0.0)
    for delay in range(len(output) - start):
        window = ((1 << (len(output) - delay)) - 1) & ~((1 << start) - 1) & ((1 << len(stream)) - 1)
        bits = bin(window).count("1")
        if bits < 16:
            break
        differ = bin(((seen >> delay) ^ applied) & window).count("1")
        for inverted, agree in ((0, bits - differ), (1, differ)):
            if agree / bits > best[2]:
                best = (delay, inverted, agree / bits)
    return best


def diagnose(chain, stream, output, wrong, walk):
    tail = output[chain.length:]
    if len(set(tail)) == 1:
        return f"first wrong bit at cycle {wrong[0]}, the output stays at {tail[0]}"
    delay, inverted, agree = best_delay(stream, output, walk)
    if agree < 0.9:
        return f"first wrong bit at cycle {wrong[0]}, the output follows scan_in[{chain.index}] at no delay"
    return (f"first wrong bit at cycle {wrong[0]}, the output follows scan_in[{chain.index}] {delay} cycles later"
            f"{', inverted' if inverted else ''} ({100 * agree:.1f}% of bits)")


def check(chains, streams, outputs, walk):
    failures = 0
    print(f"{'chain':<28} {'flops':>6} {'inverted':>8} {'bits':>6} {'wrong':>6}  result  route")
    for chain, stream, output in zip(chains, streams, outputs):
        wrong = []
        for cycle in range(chain.length, len(output)):
            if output[cycle] != stream[cycle - chain.length] ^ chain.inverted:
                wrong.append(cycle)
        compared = len(output) - chain.length
        verdict = "PASS" if not wrong and compared > chain.length else "FAIL"
        name = f"scan_in[{chain.index}] to scan_out[{chain.index}]"
        print(f"{name:<28} {chain.length:>6} {chain.inverted:>8} {compared:>6} {len(wrong):>6}  {verdict:<6}  {chain.route}")
        if wrong:
            print(f"  {diagnose(chain, stream, output, wrong, walk)}")
        failures += verdict == "FAIL"
    return failures


def flush(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    design = Netlist.module_name(arguments.netlist)
    if design == "binning_tile":
        chains = tile_chains(arguments.netlist)
        netlists = [arguments.netlist]
        designs = ["binning_tile"]
    elif design == "gudja_pd":
        if arguments.tile is None or arguments.map is None:
            raise SystemExit("the top's flush needs --tile and --map")
        tile = tile_chains(arguments.tile)
        print(f"tile chains: {', '.join(f'{chain.length} flops' for chain in tile)}")
        chains = top_chains(arguments.netlist, arguments.map, tile)
        netlists = [arguments.tile, arguments.netlist]
        designs = ["binning_tile", "gudja_pd"]
    else:
        raise SystemExit(f"{arguments.netlist}: no scan flush for module {design}")
    if any(chain.length == 0 for chain in chains):
        raise SystemExit("a chain without flops")

    netlists = [simulation_copy(path, os.path.join(arguments.work, design)) for path, design in zip(netlists, designs)]
    sources = cell_models(arguments.work, netlists, designs) + netlists
    testbench = os.path.join(PROJECT, "tests", f"{design}_scan_tb.sv")
    streams, walk = patterns(chains, arguments.seed)
    outputs = simulate(arguments, sources, testbench, streams)
    failures = check(chains, streams, outputs, walk)

    summary = f"{len(chains)} chains, {len(streams[0])} shift cycles, seed {arguments.seed}"
    if failures:
        print(f"scan flush {design}: FAIL ({failures} of {summary})")
        return 1
    print(f"scan flush {design}: PASS ({summary})")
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
    simulation.add_argument("--tile", help="the tile's netlist, for the top")
    simulation.add_argument("--map", help="the top's chain map")
    simulation.add_argument("--seed", type=int, default=1)
    simulation.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.command == "map":
        write_map(arguments)
        return 0
    try:
        return flush(arguments)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan flush: FAIL ({error})")
        return 1
    except SystemExit as error:
        print(f"scan flush: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
