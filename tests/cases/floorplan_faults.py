#!/usr/bin/env python3
# =============================================================================
# floorplan_faults.py
# Faulty copies of a placed DEF for the floorplan check
# =============================================================================

"""Write faulty copies of a placed DEF, each of which the floorplan check must fail.

Usage: floorplan_faults.py GOOD.def OUTPUT_DIR
"""

import re
import sys
from pathlib import Path


def rotate_macro(lines):
    """Turn the first SRAM or bank group by 90 degrees (DEF orientation W)."""
    pattern = re.compile(r"^(\s*- \S+ (?:fakeram_256x64|bank_group) .*\( -?\d+ -?\d+ \) )(\S+)( ;.*)$")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = match.group(1) + "W" + match.group(3)
            return lines
    raise SystemExit("no macro found")


def move_pin_north(lines):
    """Move the first request pin from the south edge to the north edge."""
    die_top = None
    for line in lines:
        match = re.match(r"^DIEAREA .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            die_top = max(int(value) for value in re.findall(r"-?\d+", line)[1::2])
            break
    in_pin = False
    for index, line in enumerate(lines):
        if re.match(r"^\s*- req_data\[0\] ", line):
            in_pin = True
        if in_pin:
            match = re.match(r"^(\s*\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \) )N( ;.*)$", line)
            if match:
                y = die_top - int(match.group(2))
                lines[index] = f"{match.group(1)}{y}{match.group(3)}S{match.group(4)}"
                return lines
    raise SystemExit("no south pin req_data[0] found")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    good = Path(sys.argv[1]).read_text().splitlines()
    out_dir = Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    faults = {"rotated_macro": rotate_macro, "north_pin": move_pin_north}
    for name, fault in faults.items():
        lines = fault(list(good))
        (out_dir / f"{name}.def").write_text("\n".join(lines) + "\n")
        print(f"wrote {out_dir / name}.def")


if __name__ == "__main__":
    main()
