#!/usr/bin/env python3
# =============================================================================
# cell_shim.py
# LVT and SLVT names for the kit's RVT models
# =============================================================================

"""Write a module for each LVT and SLVT cell that instantiates the RVT model.

The kit's simulation models exist in the RVT flavour only, and the three
flavours share function and pins.

Usage: cell_shim.py OUTPUT MODEL_FILE..
"""

import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def main():
    output, *models = sys.argv[1:]
    cells = {}
    for path in models:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in MODULE.findall(text):
            ports = [port.strip() for port in ports.split(",")] if ports.strip() else []
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            cells[name] = (ports, directions)

    with open(output, "w") as handle:
        for name, (ports, directions) in sorted(cells.items()):
            for flavour in ("L", "SL"):
                handle.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});\n")
                for port in ports:
                    handle.write(f"  {directions[port]} {port};\n")
                if ports:
                    handle.write(f"  {name}_ASAP7_75t_R u_cell ({', '.join(ports)});\n")
                handle.write("endmodule\n\n")
    print(f"{len(cells)} cells in two flavours")


if __name__ == "__main__":
    main()
