#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_size.py : cells, flip-flops and area of a netlist by unit
# ----------------------------------------------------------------------------
# scripts/unit_size.py NETLIST FIGURES REPORT LEF..
#
# Registers, clock gates and macros keep their hierarchical names in the flat
# netlist, the logic between them does not. Each logic cell is shared out
# equally among the units whose registers or macros it feeds, found by
# walking back from their inputs through logic alone.

import re
import sys
from collections import defaultdict

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
MACRO = "fakeregfile_128x64"


class SizeError(Exception):
    pass


def read_lefs(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                elif fields[0] == "SIZE" and name:
                    sizes[name] = float(fields[1]) * float(fields[3])
                elif fields[0] == "PIN" and name:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and name and pin and fields[1] == "OUTPUT":
                    outputs[name].add(pin)
    return sizes, outputs


def read_netlist(path):
    cells = {}
    start = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\($")
    connection = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
    current = None
    with open(path) as netlist:
        for line in netlist:
            line = line.rstrip("\n")
            if current is None:
                match = start.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(2).lstrip("\\"), match.group(1))
                    cells[current[0]] = (current[1], {})
                continue
            if line.strip() == ");":
                current = None
                continue
            match = connection.match(line)
            if not match:
                raise SizeError(f"{path}: unparsed line in {current[0]}: {line.strip()}")
            cells[current[0]][1][match.group(1)] = match.group(2).strip()
    if not cells:
        raise SizeError(f"{path}: no cells")
    return cells


def unit_of(name):
    name = re.sub(r"^u_core\.", "", name)
    parts = name.split(".")
    if parts[0].startswith("g_lane"):
        inner = parts[2] if len(parts) > 2 else parts[-1]
        if re.match(r"g_(cost|forward|down)\[", inner):
            return "buffers"
        if inner.startswith("u_gate"):
            return "clock gates"
        if inner in ("u_forward", "u_backward", "u_down", "u_belief"):
            return inner[2:]
        return "lane"
    return parts[0][2:] if parts[0].startswith("u_") else parts[0]


def main(argv):
    if len(argv) < 4:
        print("usage: unit_size.py NETLIST FIGURES REPORT LEF..", file=sys.stderr)
        return 2
    netlist_path, figures_path, report_path, lef_paths = argv[0], argv[1], argv[2], argv[3:]
    sizes, outputs = read_lefs(lef_paths)
    cells = read_netlist(netlist_path)

    # named sinks: registers, clock gates and macros
    driver = {}
    kind_of = {}
    for name, (master, pins) in cells.items():
        if master not in sizes:
            raise SizeError(f"no LEF size of {master} ({name})")
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
        if master == MACRO:
            kind_of[name] = "macro"
        elif re.match(r"^(DFF|SDF)", base):
            kind_of[name] = "register"
        elif base.startswith("ICG"):
            kind_of[name] = "gate"
        else:
            kind_of[name] = "logic"
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = name

    owners = defaultdict(set)
    for name, kind in kind_of.items():
        if kind == "logic":
            continue
        unit = unit_of(name)
        master, pins = cells[name]
        stack = [net for pin, net in pins.items() if pin not in outputs[master]]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or kind_of[source] != "logic" or source in seen:
                continue
            seen.add(source)
            owners[source].add(unit)
            source_master, source_pins = cells[source]
            stack.extend(n for p, n in source_pins.items() if p not in outputs[source_master])

    table = defaultdict(lambda: {"cells": 0.0, "flops": 0, "area": 0.0, "scan_area": 0.0, "macros": 0})
    for name, (master, pins) in cells.items():
        kind = kind_of[name]
        area = sizes[master]
        base, flavor = re.match(r"^(\w+?)(_ASAP7_75t_[A-Z]+)?$", master).groups()
        scan_area = sizes.get(SCAN_TWIN[base] + flavor, area) if base in SCAN_TWIN else area
        if kind == "macro":
            table[unit_of(name)]["macros"] += 1
            continue
        units = [unit_of(name)] if kind != "logic" else sorted(owners.get(name, {"ports"}))
        for unit in units:
            share = 1.0 / len(units)
            row = table[unit]
            row["cells"] += share
            row["area"] += share * area
            row["scan_area"] += share * scan_area
            if kind == "register":
                row["flops"] += 1

    figures = {}
    with open(figures_path) as figure_file:
        for line in figure_file:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = fields[1]
    for key in ("logic_cells", "registers", "cell_area_um2"):
        if key not in figures:
            raise SizeError(f"{figures_path}: no {key}")
    total_cells = sum(row["cells"] for row in table.values())
    total_flops = sum(row["flops"] for row in table.values())
    total_area = sum(row["area"] for row in table.values())
    if round(total_cells) != int(figures["logic_cells"]) or total_flops != int(figures["registers"]):
        raise SizeError(f"totals {total_cells:.0f} cells and {total_flops} registers against "
                        f"{figures['logic_cells']} and {figures['registers']} of the synthesis")
    if abs(total_area - float(figures["cell_area_um2"])) > 0.5:
        raise SizeError(f"total area {total_area:.1f} um2 against {figures['cell_area_um2']} of the synthesis")

    with open(report_path, "w") as report:
        report.write(f"# cells, flip-flops and area by unit of {netlist_path}, made by scripts/unit_size.py\n")
        report.write(f"{'unit':<14}{'cells':>9}{'flops':>8}{'area_um2':>11}{'scan_area_um2':>15}{'macros':>8}\n")
        order = sorted(table, key=lambda unit: -table[unit]["scan_area"])
        for unit in order + ["total"]:
            if unit == "total":
                row = {key: sum(r[key] for r in table.values()) for key in ("cells", "flops", "area", "scan_area", "macros")}
            else:
                row = table[unit]
            report.write(f"{unit:<14}{row['cells']:>9.0f}{row['flops']:>8}{row['area']:>11.1f}"
                         f"{row['scan_area']:>15.1f}{row['macros']:>8}\n")
    with open(report_path) as report:
        print(report.read(), end="")
    print("unit_size: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except SizeError as error:
        print(f"unit_size: FAIL: {error}")
        sys.exit(1)
