#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fold_gate_copies.py : clock gate copies folded back into their gates
# ----------------------------------------------------------------------------
"""fold_gate_copies.py NETLIST.v OUT.v

The layout copies a buffer group's clock gate, so that the copy clocks the
registers and the gate the SRAMs ahead of them. Each copy must be a clock
gate with the gate's pins, an enable and a test enable from the same nets
through buffers, and a clock that reaches clk through buffers alone, as the
gate's does. The copy is
then taken out and its registers put on the gate's output, as in the RTL.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def fail(message):
    print(f"fold_gate_copies: FAIL: {message}")
    sys.exit(1)


def label_of(name):
    return name.lstrip("\\").translate(str.maketrans({"[": "_", "]": "_", ".": "_"}))


def main():
    if len(sys.argv) != 3:
        fail("usage: fold_gate_copies.py NETLIST.v OUT.v")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"no netlist {sys.argv[1]}: {error}")

    cells, spans, drivers = {}, {}, {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        spans[name] = match.span()
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    if not cells:
        fail(f"no cell instance in {sys.argv[1]}")

    # net through buffers and pairs of inverters, and the parity left over
    def source(net):
        inverted = False
        for _ in range(64):
            name = drivers.get(net)
            if name is None:
                return net, inverted
            cell, pins = cells[name]
            if re.match(r"(BUF|HB)", cell):
                net = pins["A"]
            elif re.match(r"(INV|CKINV)", cell):
                net, inverted = pins["A"], not inverted
            else:
                return net, inverted
        fail(f"net {net} traced through more than 64 buffers")

    gates = {label_of(name): name for name, (cell, _) in cells.items()
             if cell.startswith("ICG") and not name.startswith("clkgate_")}
    copies = [name for name, (cell, _) in cells.items()
              if cell.startswith("ICG") and name.startswith("clkgate_")]

    renames, removed = {}, []
    for copy in sorted(copies):
        label = copy[len("clkgate_"):]
        gate = gates.get(label)
        if gate is None:
            fail(f"{copy} copies no gate of the netlist")
        copy_cell, copy_pins = cells[copy]
        gate_cell, gate_pins = cells[gate]
        if sorted(copy_pins) != sorted(gate_pins):
            fail(f"{copy} ({copy_cell}) has other pins than its gate {gate} ({gate_cell})")
        for pin in ("ENA", "SE"):
            if pin not in copy_pins or pin not in gate_pins:
                fail(f"{copy} or {gate} has no {pin}")
            if source(copy_pins[pin]) != source(gate_pins[pin]):
                fail(f"{copy} {pin} comes from {source(copy_pins[pin])[0]}, "
                     f"its gate's from {source(gate_pins[pin])[0]}")
        for name in (copy, gate):
            net, inverted = source(cells[name][1]["CLK"])
            if net != "clk" or inverted:
                fail(f"{name} CLK comes from {net}{' inverted' if inverted else ''}, not clk through buffers")
        renames[copy_pins["GCLK"]] = gate_pins["GCLK"]
        removed.append(copy)
        print(f"fold_gate_copies: {copy} folded into {gate}")

    # copies out, their output nets renamed to the gates' outputs
    pieces, last = [], 0
    for start, end in sorted(spans[name] for name in removed):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    for old, new in renames.items():
        pattern = re.escape(old) if old.startswith("\\") else r"(?<![\w\\$])" + re.escape(old) + r"(?![\w$])"
        text = re.sub(r"(\.\w+\s*\(\s*)" + pattern, lambda m: m.group(1) + new, text)
    open(sys.argv[2], "w").write(text)
    print(f"fold_gate_copies: PASS ({len(removed)} gate copies folded)")


if __name__ == "__main__":
    main()
