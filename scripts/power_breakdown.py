#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

GROUPS = ["clock buffers", "clock dummy loads", "clock gates", "registers", "logic"]
COLUMNS = GROUPS + ["total", "leakage"]
UNITS = {
    "tile": {"west_input": "tile_input", "filter": "binning_filter", "fifo": "record_fifo",
             "engine": "engine_port", "registers": "tile_config"},
    "top": {"front_end": "frontend_input", "transmit": "d2d_transmit", "receive": "d2d_receive",
            "queue": "local_queue", "merge": "ordered_merge", "root": "root_issue",
            "spine": "broadcast_spine", "ahb": "ahb_slave", "crossing": "config_crossing",
            "registers": "config_registers", "resets": "reset_control"},
}
LAST_ROWS = TILE_PINS, PORTS, SHARED, UNLOADED, PHYSICAL, HARDENED = (
    "tile pins", "ports", "clock root and shared", "unloaded", "physical only", "tiles (hardened)")

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
NET = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)")
CONSTANT = re.compile(r"\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}()]*\}|[^{}()]*)\)\s*(?:,|$)")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def base_name(cell):
    match = STANDARD_CELL.match(cell)
    return match.group(1) if match else None


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else re.sub(r"_?\d+$", "", name)


class Netlist:
    def __init__(self, path):
        self.path, self.ports, self.cells, alias = path, {}, {}, {}
        module = re.fullmatch(r"\s*module\s+(\S+)\s*\((.*?)\);(.*)\bendmodule\s*", open(path).read(), re.S)
        if module is None:
            raise InputError(f"{path}: not a netlist of one module")
        self.name = module.group(1)
        for statement in (text.strip() for text in module.group(3).split(";")):
            words = statement.split(None, 1) + [""]
            if not words[0]:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                high, low, names = re.fullmatch(r"(?:\[(\d+):(\d+)\])?\s*(.*)", words[1], re.S).groups()
                step = 1 if high and int(low) > int(high) else -1
                bits = range(int(high), int(low) + step, step) if high else []
                for name in (self.net(name) for name in names.split(",")):
                    if words[0] != "wire":
                        self.ports.update(dict.fromkeys([f"{name}[{bit}]" for bit in bits] or [name], words[0]))
            elif words[0] == "assign":
                left, right = (self.net(side) for side in words[1].split("="))
                alias[left] = right
            else:
                self.instance(statement)
        for _ in range(len(alias)):
            alias = {left: alias.get(right, right) for left, right in alias.items()}
        self.cells = {name: (cell, [(pin, alias.get(net, net)) for pin, net in pins])
                      for name, (cell, pins) in self.cells.items()}
        self.ports = {alias.get(port, port): direction for port, direction in self.ports.items()}

    def net(self, text):
        found = NET.fullmatch(text.strip())
        if found is None:
            raise InputError(f"{self.path}: '{text.strip()[:60]}' is not a net")
        return found.group(1) or re.sub(r"\s+", "", found.group(2))

    def instance(self, statement):
        found = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if found is None:
            raise InputError(f"{self.path}: unread statement '{statement[:60]}'")
        cell, name, body = found.groups()
        name, pins, position = name.lstrip("\\"), [], 0
        while position < len(body.rstrip()):
            pin = CONNECTION.match(body, position)
            if pin is None:
                raise InputError(f"{self.path}: {name}: unread connection '{body[position:position + 60]}'")
            position = pin.end()
            values = pin.group(2).strip()
            nets = [] if not values else values[1:-1].split(",") if values.startswith("{") else [values]
            nets = [None if CONSTANT.fullmatch(net.strip()) else self.net(net) for net in nets]
            pins += [(pin.group(1) if len(nets) == 1 else f"{pin.group(1)}[{len(nets) - 1 - index}]", net)
                     for index, net in enumerate(nets) if net is not None]
        if name in self.cells:
            raise InputError(f"{self.path}: instance {name} declared twice")
        self.cells[name] = (cell, pins)


def read_components(path):
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", open(path).read(), re.M | re.S)
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)) if section else {}
    if section is None or int(section.group(1)) != len(components):
        raise InputError(f"{path}: COMPONENTS section not read")
    return {name.replace("\\", ""): cell for name, cell in components.items()}


def read_power(path):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != TSV_HEADER:
            raise InputError(f"{path}: header is not {' '.join(TSV_HEADER)}")
        for number, row in enumerate(reader, start=2):
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unread line: {' '.join(row)}")
            if row[0] in rows:
                raise InputError(f"{path}:{number}: {row[0]} is listed twice")
            if abs(internal + switching + leakage - total) > 1e-4 * (abs(internal) + abs(switching) + abs(leakage)):
                raise InputError(f"{path}:{number}: {row[0]}: internal, switching and leakage do not add up to"
                                 " total_w")
            rows[row[0]] = (row[1], total, leakage)
    return rows


def classify(netlist, power, physical):
    # drivers and loads
    drivers, loads, outputs = {}, defaultdict(list), defaultdict(list)
    for port, direction in netlist.ports.items():
        (drivers if direction == "input" else loads).setdefault(port, []).append((None, port))
    kinds = {None: "port"}
    for name, (cell, pins) in netlist.cells.items():
        base = base_name(cell)
        kinds[name] = "hardened" if base is None else "sequential" if SEQUENTIAL.match(cell) else "combinational"
        for pin, net in pins if base else []:
            if pin in OUTPUTS or (base.startswith("TIE") and pin in ("H", "L")):
                drivers.setdefault(net, []).append((name, pin))
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))

    # The flat netlist gives no directions for a hardened block's pins, so a pin drives its net
    # where nothing else does.
    for name in (name for name, kind in kinds.items() if kind == "hardened"):
        for pin, net in netlist.cells[name][1]:
            if net in drivers:
                loads[net].append((name, pin))
            else:
                drivers[net] = [(name, pin)]
                outputs[name].append(net)
    for net in sorted(set(loads) | set(drivers)):
        if len(drivers.get(net, [])) != 1:
            raise InputError(f"{netlist.path}: net {net} has {len(drivers.get(net, []))} drivers "
                             f"{drivers.get(net, [])[:3]} and loads {loads[net][:3]}")
        drivers[net] = drivers[net][0]

    # clock network, from the roots of the clock pins forward through buffers and gates
    roots = set()
    for name, (cell, pins) in netlist.cells.items():
        net = next((net for pin, net in pins if pin == "CLK"), None) if kinds[name] == "sequential" else None
        for _ in range(1000 if net else 0):
            source = netlist.cells.get(drivers[net][0], ("",))
            follow = "CLK" if source[0].startswith("ICG") else "A" if BUFFER.match(source[0]) else None
            root, net = net, next((net for pin, net in source[1] if pin == follow), None) if follow else None
            if net is None:
                roots.add(root)
                break
    clock_cells, pending = set(), list(roots)
    while pending:
        for name, pin in loads[pending.pop()]:
            cell = netlist.cells[name][0] if kinds[name] in ("sequential", "combinational") else ""
            if name not in clock_cells and (BUFFER.match(cell) or (cell.startswith("ICG") and pin == "CLK")):
                clock_cells.add(name)
                pending += outputs[name]

    # units reached from each net through combinational cells
    reach = {}

    def reached(net):
        if net not in reach:
            reach[net] = None
            found = set()
            for name, pin in loads[net]:
                if kinds[name] != "combinational":
                    found.add({"port": PORTS, "hardened": TILE_PINS}.get(kinds[name]) or unit_of(name))
                for out in outputs[name] if kinds[name] == "combinational" else []:
                    found |= reached(out)
            reach[net] = frozenset(found)
        if reach[net] is None:
            raise InputError(f"{netlist.path}: combinational loop through net {net}")
        return reach[net]

    # Output ports and tile pins count only where no unit is reached, so that a repeater that
    # feeds both the next spine stage and tile pins stays with the spine. A tile's clock pin
    # still counts in the clock network, where the trunk serves the tiles and the spine stages.
    def row_of(nets, clock):
        found = set().union(*(reached(net) for net in nets))
        units = found - ({PORTS} if clock else {PORTS, TILE_PINS}) or found
        return UNLOADED if not units else next(iter(units)) if len(units) == 1 else SHARED

    # one row and one group for every instance
    for name in list(netlist.cells) + list(physical):
        if name not in power:
            raise InputError(f"instance {name} of the layout has no line in the power file")
    placement = {}
    for name, (cell, total, leakage) in power.items():
        listed, pins = netlist.cells.get(name) or (physical.get(name), [])
        if listed is None:
            raise InputError(f"instance {name} of the power file is not in {netlist.path} or its DEF")
        if listed != cell:
            raise InputError(f"instance {name} is {cell} in the power file and {listed} in the layout")
        if name not in netlist.cells:
            placement[name] = (PHYSICAL, None)
        elif kinds[name] == "hardened":
            placement[name] = (HARDENED, None)
        elif name.startswith("clkload"):
            placement[name] = (row_of([net for pin, net in pins], True), "clock dummy loads")
        elif kinds[name] == "sequential":
            placement[name] = (unit_of(name), "clock gates" if cell.startswith("ICG") else "registers")
        else:
            clock = name in clock_cells
            placement[name] = (row_of(outputs[name], clock), "clock buffers" if clock else "logic")
    return placement


def tabulate(placement, power):
    table = defaultdict(lambda: dict.fromkeys(COLUMNS + ["apart"], 0.0))
    cells = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, (row, group) in placement.items():
        cell, total, leakage = power[name]
        table[row][group or "apart"] += total
        table[row]["total"] += total
        table[row]["leakage"] += leakage
        if group:
            cells[group][base_name(cell) or cell][0] += 1
            cells[group][base_name(cell) or cell][1] += total
    return dict(table), cells


def check_total(table, power_total):
    rows = math.fsum(values["total"] for values in table.values())
    groups = math.fsum(values[group] for values in table.values() for group in GROUPS + ["apart"])
    for found in (rows, groups):
        if abs(found - power_total) > 1e-4 * abs(power_total):
            raise InputError(f"breakdown of {found * 1e3:.4f} mW is not the power file's {power_total * 1e3:.4f} mW"
                             " within 0.01%")
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :stub-columns: 1", ""]
    for row in [header] + rows:
        lines += [f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row)]
    return lines + [""]


def report(arguments, netlist, table, cells, power, total):
    labels = UNITS[arguments.level]
    order = [unit for unit in labels if unit in table]
    order += sorted(unit for unit in table if unit not in labels and unit not in LAST_ROWS)
    order += [unit for unit in LAST_ROWS if unit in table]
    table["total"] = {column: math.fsum(table[row][column] for row in order) for column in COLUMNS}
    rows = []
    for unit in order + ["total"]:
        figures = [f"{table[unit][column] * 1e3:.{4 if column == 'leakage' else 3}f}" for column in COLUMNS]
        if unit in (HARDENED, PHYSICAL):
            figures[:len(GROUPS)] = [""] * len(GROUPS)
        rows.append([f"{labels[unit]} ({unit})" if unit in labels else unit] + figures)
    lines = [f".. generated by scripts/power_breakdown.py from {arguments.instances}, {arguments.netlist}"
             f" and {arguments.def_file or 'no DEF'}", ""]
    lines += list_table(f"{netlist.name} power by unit and group (mW)", ["unit"] + COLUMNS, rows)
    physical = sum(1 for name in power if name not in netlist.cells)
    lines.append(f"The {len(power):,} instances of the power file add up to {total * 1e3:.3f} mW, and the table"
                 " equals that sum within 0.01%. Leakage is included in the other columns. The rows ports and tile"
                 " pins hold cells that reach only output ports or pins of hardened blocks, and the shared row those"
                 " that serve several units.")
    if physical:
        lines.append(f"The DEF gives {physical:,} physical-only cells, which the netlist leaves out.")
    if HARDENED in table:
        lines.append(f"The hardened instances carry {table[HARDENED]['total'] * 1e3:.3f} mW in this power"
                     " file, and their own power is that of their level's run.")
    rows = []
    for group in GROUPS:
        counts = sorted(cells[group].items(), key=lambda item: -item[1][1])
        largest = ", ".join(f"{count:,} {cell} {watts * 1e3:.2f} mW" for cell, (count, watts) in counts[:5])
        rows.append([group, f"{sum(count for _, (count, _) in counts):,}", f"{table['total'][group] * 1e3:.2f}",
                     largest or "none"])
    lines += [""] + list_table(f"{netlist.name} cells by group", ["group", "cells", "mW", "largest cell types"], rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of a routed level by unit and cell group.")
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same database")
    parser.add_argument("--def", dest="def_file", help="DEF of the same database (default: the netlist's .def)")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    beside = os.path.splitext(arguments.netlist)[0] + ".def"
    arguments.def_file = arguments.def_file or (beside if os.path.exists(beside) else None)
    try:
        power = read_power(arguments.instances)
        netlist = Netlist(arguments.netlist)
        components = read_components(arguments.def_file) if arguments.def_file else {}
        physical = {name: cell for name, cell in components.items() if name not in netlist.cells}
        placement = classify(netlist, power, physical)
        table, cells = tabulate(placement, power)
        total = check_total(table, math.fsum(total for _, total, _ in power.values()))
    except (InputError, OSError, ValueError, RecursionError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    with open(arguments.out, "w") as stream:
        stream.write(report(arguments, netlist, table, cells, power, total) + "\n")
    print(f"power_breakdown: {netlist.name} {total * 1e3:.3f} mW over {len(power):,} instances, {arguments.out}")


if __name__ == "__main__":
    main()
