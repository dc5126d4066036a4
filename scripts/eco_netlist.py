#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_netlist.py : change list applied to a flat netlist
# ----------------------------------------------------------------------------
"""eco_netlist.py CHANGES.txt NETLIST.v OUT.v

Applies a change list to the final netlist of the start layout, so that the
changed netlist can be proved against its RTL before the layout is touched.
The list holds one operation a line:

    add      NAME MASTER X Y       a new cell (the layout places it near X Y um)
    free     INSTANCE/PIN NET      a spare's input taken off its tie net
    cut      INSTANCE/PIN NET
    connect  INSTANCE/PIN NET

The layout stage reads the same list. A pin named in free or cut must be on
the net named, and a pin named in connect must be open.
"""

import re
import sys

OPERATION = re.compile(r"^(add)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$"
                       r"|^(free|cut|connect)\s+(\S+)/([^/\s]+)\s+(\S+)$")
INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(text):
    sys.exit(f"eco_netlist: {text}")


def read_changes(path):
    changes = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = OPERATION.match(line)
        if not match:
            fail(f"{path} line {number} is not an operation: {line}")
        if match.group(1):
            changes.append((number, "add", match.group(2), match.group(3), None))
        else:
            changes.append((number, match.group(6), match.group(7), match.group(8), match.group(9)))
    return changes


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_netlist.py CHANGES.txt NETLIST.v OUT.v")
    changes_path, netlist_path, out_path = sys.argv[1:]
    text = open(netlist_path).read()
    if text.count("endmodule") != 1:
        fail(f"{netlist_path} is not one flat module")

    # instances in order, with their pins
    cells = {}
    order = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = [master, pins, match.span()]
        order.append(name)
    nets = set(re.findall(r"^ wire (?:\[[^]]*\] )?(\S+);", text, re.M))
    nets |= set(re.findall(r"^ (?:input|output) (?:\[[^]]*\] )?(\S+);", text, re.M))
    if not cells or not nets:
        fail(f"no cells or nets read from {netlist_path}")

    # operations
    added, new_nets, touched = [], [], set()
    for number, operation, name, item, net in read_changes(changes_path):
        where = f"{changes_path} line {number}"
        if operation == "add":
            if name in cells:
                fail(f"{where}: {name} exists")
            cells[name] = [item, {}, None]
            added.append(name)
            continue
        if name not in cells:
            fail(f"{where}: no instance {name}")
        pins = cells[name][1]
        if operation in ("free", "cut"):
            if pins.get(item) != net:
                fail(f"{where}: {name}/{item} is on '{pins.get(item, '')}', not {net}")
            if operation == "free" and not (name.startswith("spare_") and re.match(r"spare_\d+_tie_", net)):
                fail(f"{where}: only a spare's tie can be freed, not {name}/{item} from {net}")
            del pins[item]
        else:
            if pins.get(item):
                fail(f"{where}: {name}/{item} is still on {pins[item]}")
            pins[item] = net
            if net not in nets:
                nets.add(net)
                new_nets.append(net)
        touched.add(name)

    # netlist with the touched cells rewritten and the new ones added
    pieces, position = [], 0
    for name in order:
        master, pins, span = cells[name]
        if name not in touched:
            continue
        pieces.append(text[position:span[0]])
        pieces.append(instance_text(master, name, pins))
        position = span[1]
    pieces.append(text[position:])
    result = "".join(pieces)
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    first_wire = re.search(r"^ wire ", result, re.M)
    if first_wire is None:
        fail("no wire declarations")
    result = result[:first_wire.start()] + declarations + result[first_wire.start():]
    body = "".join(instance_text(cells[name][0], name, cells[name][1]) for name in added)
    result = result.replace("endmodule", body + "endmodule")
    open(out_path, "w").write(result)
    print(f"eco_netlist: {len(added)} cells added, {len(touched) - len(added)} cells reconnected, "
          f"{len(new_nets)} nets added")


def instance_text(master, name, pins):
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    return f" {master} {escaped(name)} ({connections});\n"


if __name__ == "__main__":
    main()
