#!/usr/bin/env python3
# =============================================================================
# strip_ports.py
# Netlist copy without the named output ports
# =============================================================================

"""Copy a flat netlist, turning the named output ports into inner wires.

Usage: strip_ports.py NETLIST COPY PORT..
"""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(rf",\s*{re.escape(port)}\b", "", header)
        if count == 0:
            header, count = re.subn(rf"\b{re.escape(port)}\s*,\s*", "", header, count=1)
        if count == 0:
            raise SystemExit(f"{source}: no port {port}")
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2",
                              body, count=1, flags=re.M)
        if count == 0:
            raise SystemExit(f"{source}: no output declaration of {port}")

    with open(target, "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()
