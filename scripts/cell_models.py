#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : kit cell models for a netlist simulation
# ----------------------------------------------------------------------------
"""cell_models.py MODELS_DIR NETLIST.v OUT.v

The kit's models name the R cells only. The copy renames them for L and SL
and keeps each primitive once. Taps, fillers and decaps get empty modules.
"""

import glob
import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_models.py MODELS_DIR NETLIST.v OUT.v")
    models, netlist, target = sys.argv[1:]
    files = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(files) != 5:
        sys.exit(f"cell_models: expected 5 model files in {models}, found {len(files)}")
    primitives, modules = {}, {}
    for name in files:
        text = open(name).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    used = set()
    for line in open(netlist):
        match = re.match(r"\s*([A-Za-z]\w*_ASAP7_75t_(?:L|SL|R))\s", line)
        if match:
            used.add(match.group(1))
    if not used:
        sys.exit(f"cell_models: no kit cell in {netlist}")
    with open(target, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            out.write(body + "\n")
        for flavor in ("L", "SL", "R"):
            for base, body in modules.items():
                out.write("`celldefine\n" + body.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavor, 1)
                          + "\n`endcelldefine\n")
        defined = {f"{base}_ASAP7_75t_{flavor}" for base in modules for flavor in ("L", "SL", "R")}
        for name in sorted(used - defined):
            if not re.match(r"(TAPCELL|FILLER|DECAP)", name):
                sys.exit(f"cell_models: no model for {name}")
            out.write(f"module {name} ();\nendmodule\n")


if __name__ == "__main__":
    main()
