#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_map.py   LVT and SLVT cell names onto the kit's RVT models
# ----------------------------------------------------------------------------

"""Writes one wrapper module for every _L or _SL cell that a netlist uses.

The kit's Verilog models exist for the _R cells only. The Vt flavours share
their logic, so each wrapper instantiates the _R model of the same name with
the same ports. A cell with no _R model ends the run with exit code 1.

Usage: cell_map.py NETLIST OUT.v MODEL.v...
"""

import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\S+\s*\(", re.M)
EMPTY_CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\S+\s*;", re.M)
MODEL = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b(.*?)endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist_path, out_path, model_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

    # cells of the netlist
    with open(netlist_path) as netlist:
        text = netlist.read()
    used = set(CELL.findall(text)) | set(EMPTY_CELL.findall(text))

    # ports of the kit models
    ports = {}
    for path in model_paths:
        with open(path) as model:
            for base, body in MODEL.findall(model.read()):
                ports[base] = [(direction, name.strip())
                               for direction, names in DECLARATION.findall(body)
                               for name in names.split(",")]

    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in used if base not in ports)
    if missing:
        print(f"cell_map: no model for {len(missing)} cells: {' '.join(missing[:10])}")
        sys.exit(1)

    with open(out_path, "w") as out:
        for base, flavour in sorted(used):
            names = [name for _, name in ports[base]]
            out.write(f"module {base}_ASAP7_75t_{flavour} ({', '.join(names)});\n")
            for direction, name in ports[base]:
                out.write(f"    {direction} {name};\n")
            if names:
                connections = ", ".join(f".{name}({name})" for name in names)
                out.write(f"    {base}_ASAP7_75t_R model ({connections});\n")
            out.write("endmodule\n\n")
    print(f"cell_map: {len(used)} cells mapped onto the RVT models")


if __name__ == "__main__":
    main()
