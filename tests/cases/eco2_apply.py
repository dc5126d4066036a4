#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_apply.py : change list applied to a netlist copy
# ----------------------------------------------------------------------------
import re
import sys

INSTANCE = re.compile(r"^ (?P<master>[A-Za-z]\w*) (?P<name>\\\S+ |[A-Za-z_][\w$]*) ?\((?P<pins>.*?)\);\n",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PLAIN = re.compile(r"[A-Za-z_][\w$]*\Z")


def verilog_name(name):
    name = name.replace("\\", "")
    return name if PLAIN.match(name) else "\\" + name + " "


def main():
    changes, source, target = sys.argv[1:]
    text = open(source).read()

    # instances by their name without escapes
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group("name").strip().lstrip("\\")
        instances[name] = {"span": match.span(), "master": match.group("master"), "name": match.group("name"),
                           "pins": dict((pin, net.strip()) for pin, net in PIN.findall(match.group("pins")))}
    if not instances:
        sys.exit(f"no instance in {source}")
    first = min(instance["span"][0] for instance in instances.values())
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text[:first], re.M))
    nets.update(net for instance in instances.values() for net in instance["pins"].values())

    added = []
    new_wires = []
    touched = set()
    for number, line in enumerate(open(changes), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "add" and len(fields) in (5, 6):
            name = fields[1].replace("\\", "")
            if name in instances:
                sys.exit(f"line {number}: {name} exists")
            instances[name] = {"span": None, "master": fields[2], "name": verilog_name(name), "pins": {}}
            added.append(name)
            continue
        if fields[0] not in ("free", "cut", "connect") or len(fields) != 3 or "/" not in fields[1]:
            sys.exit(f"line {number}: not an operation: {line.strip()}")
        name, pin = fields[1].rsplit("/", 1)
        name = name.replace("\\", "")
        net = verilog_name(fields[2]).strip()
        if name not in instances:
            sys.exit(f"line {number}: no instance {name}")
        pins = instances[name]["pins"]
        if fields[0] == "connect":
            if pins.get(pin):
                sys.exit(f"line {number}: {name}/{pin} is on {pins[pin]} already")
            pins[pin] = net
            if net not in nets and net not in new_wires:
                new_wires.append(net)
        else:
            if pins.get(pin) != net:
                sys.exit(f"line {number}: {name}/{pin} is on {pins.get(pin)}, not {net}")
            del pins[pin]
        touched.add(name)

    # edits from the end of the text, so that earlier spans hold
    def render(instance):
        pins = ",\n    ".join(f".{pin}({net})" for pin, net in instance["pins"].items())
        return f" {instance['master']} {instance['name']} ({pins});\n"

    edits = sorted((instances[name]["span"], render(instances[name])) for name in touched if name not in added)
    for (start, end), body in reversed(edits):
        text = text[:start] + body + text[end:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(render(instances[name]) for name in added) + text[end:]
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in new_wires)
    text = text[:first] + declarations + text[first:]
    open(target, "w").write(text)
    print(f"eco2_apply: {len(touched)} instances changed, {len(added)} added, {len(new_wires)} wires added")


if __name__ == "__main__":
    main()
