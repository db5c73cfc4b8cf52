#!/usr/bin/env python3
# =============================================================================
# cell_faults.py
# Faulty copies of a final netlist for the cell-list check
# =============================================================================

"""Usage: cell_faults.py NETLIST CELLS OUTPUT_DIR

Writes LEVEL_xp33.v, LEVEL_clock_slvt.v and LEVEL_slvt.v from NETLIST, each
of which the cell-list check must fail on one measure. CELLS is the
technology hand-off's cells.txt.
"""

import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import check_cells as check  # noqa: E402


# Swaps are (instance, new cell)
def swapped(design, swaps):
    pieces = []
    last = 0
    for instance, cell in sorted(swaps, key=lambda item: item[0].span[0]):
        start, end = instance.span
        statement = design.text[start:end]
        if not statement.lstrip().startswith(instance.cell):
            raise SystemExit(f"statement of {instance.name} does not begin with {instance.cell}")
        pieces.append(design.text[last:start])
        pieces.append(statement.replace(instance.cell, cell, 1))
        last = end
    pieces.append(design.text[last:])
    return "".join(pieces)


# A function's pins are the same at every drive
def xp33_fault(design, lists, tree):
    for instance in design.instances.values():
        match = re.match(r"([A-Z0-9]+?)x(?!p33_)\w+?_ASAP7_75t_([A-Z]+)$", instance.cell)
        if not match or instance.name in tree:
            continue
        weak = f"{match.group(1)}xp33_ASAP7_75t_{match.group(2)}"
        if weak in lists.xp33:
            return [(instance, weak)]
    raise SystemExit("no cell with an xp33 drive of its function")


# Chosen by name here, so that the check must find it by its connections
def clock_slvt_fault(design, lists):
    for instance in design.instances.values():
        if instance.name.startswith("clkbuf_") and instance.cell in lists.clock_cells:
            twin = re.sub(r"_L$", "_SL", instance.cell)
            if twin in lists.slvt_cells:
                return [(instance, twin)]
    raise SystemExit("no clock tree buffer named clkbuf_ with an SLVT twin")


# One point over the limit, off the clock tree, so that no other measure fails
def slvt_fault(design, lists, tree):
    standard = [instance for instance in design.instances.values()
                if check.is_standard_cell(instance.cell, lists)]
    slvt = sum(1 for instance in standard if check.is_slvt(instance.cell, lists))
    target = math.ceil((lists.limits["slvt_limit_pct"] + 1) * len(standard) / 100.0)
    swaps = []
    for instance in standard:
        if slvt + len(swaps) >= target:
            break
        if not check.is_lvt(instance.cell) or instance.name in tree or check.is_xp33(instance.cell, lists):
            continue
        twin = re.sub(r"_L$", "_SL", instance.cell)
        if twin in lists.slvt_cells:
            swaps.append((instance, twin))
    if slvt + len(swaps) < target:
        raise SystemExit(f"only {slvt + len(swaps)} of {target} SLVT cells after swapping")
    print(f"fault: SLVT cells {slvt} to {slvt + len(swaps)} of {len(standard)} "
          f"({100.0 * (slvt + len(swaps)) / len(standard):.1f}%)")
    return swaps


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip())
    netlist_path, lists_path, out_dir = sys.argv[1:]
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    lists = check.Lists(lists_path)
    design = check.reader.Netlist(netlist_path)
    tree, _, _ = check.clock_network(design)
    level = Path(netlist_path).stem

    for name, swaps in (("xp33", xp33_fault(design, lists, tree)),
                        ("clock_slvt", clock_slvt_fault(design, lists)),
                        ("slvt", slvt_fault(design, lists, tree))):
        path = out_dir / f"{level}_{name}.v"
        path.write_text(swapped(design, swaps))
        instance, cell = swaps[0]
        print(f"fault: {path.name}: {len(swaps)} swapped, the first {instance.name} "
              f"from {instance.cell} to {cell}")


if __name__ == "__main__":
    main()
