#!/usr/bin/env python3
# =============================================================================
# check_cells.py
# Cell lists held on a final netlist
# =============================================================================

"""Usage: check_cells.py NETLIST CELLS

NETLIST is a level's flat routed netlist, CELLS the cells.txt of the
technology hand-off.
"""

import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "verif"))
import netlist as reader  # noqa: E402

KIT_CELL = re.compile(r"\w+_ASAP7_75t_[A-Z]+$")
BUFFER_OR_INVERTER = re.compile(r"(BUFx|HB\d|INVx|CKINVDCx)\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_[A-Z]+$")
MACRO_CLOCK_PIN = re.compile(r"\w*clk$", re.I)
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# Same names as the layout measures check leaves out of its SLVT share
EXCLUDED_NAMES = ("TAPCELL_*", "FILLER*", "DECAP*")

# Names the clock tree stage gives, for a cross-check only
TREE_NAMES = re.compile(r"(clkbuf_|clkload|clock_trunk_|clock_group_delay_|macro_clock_)")
REQUIRED_LISTS = ("xp33", "clock_buffers", "clock_inverters", "slvt_cells", "physical_only")


# -----------------------------------------------------------------------------
# Hand-off lists
# -----------------------------------------------------------------------------

class Lists:
    def __init__(self, path):
        self.lists = {}
        self.limits = {}
        self.cells = {}
        lines = [line.strip() for line in open(path)]
        index = 0
        while index < len(lines):
            number = index + 1
            words = lines[index].split()
            index += 1
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "list" and len(words) == 3 and words[2].isdigit():
                items = lines[index:index + int(words[2])]
                if len(items) != int(words[2]) or any(not item or " " in item or item.startswith("#")
                                                     for item in items):
                    raise ValueError(f"{path}:{number}: list {words[1]} is not {words[2]} names long")
                self.lists[words[1]] = items
                index += len(items)
            elif words[0] == "limit" and len(words) == 4:
                self.limits[words[1]] = float(words[2])
            elif words[0] == "cell" and len(words) >= 3:
                self.cells[words[1]] = words[2:]
            else:
                raise ValueError(f"{path}:{number}: line not understood: {lines[number - 1]}")
        missing = [name for name in REQUIRED_LISTS if name not in self.lists]
        if missing or "slvt_limit_pct" not in self.limits:
            raise ValueError(f"{path} lacks {' '.join(missing) or 'the limit slvt_limit_pct'}")
        self.physical_only = set(self.lists["physical_only"])
        self.slvt_cells = set(self.lists["slvt_cells"])
        self.xp33 = set(self.lists["xp33"])
        self.clock_cells = set(self.lists["clock_buffers"]) | set(self.lists["clock_inverters"])


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

# Macros and hardened blocks are no kit cells
def is_standard_cell(cell, lists):
    if not KIT_CELL.match(cell) or cell in lists.physical_only:
        return False
    return not any(fnmatchcase(cell, pattern) for pattern in EXCLUDED_NAMES)


def is_slvt(cell, lists):
    return cell in lists.slvt_cells or cell.endswith("_ASAP7_75t_SL")


def is_xp33(cell, lists):
    return cell in lists.xp33 or "xp33_" in cell


def is_lvt(cell):
    return cell.endswith("_ASAP7_75t_L")


def is_clock_pin(instance, pin):
    if KIT_CELL.match(instance.cell):
        return pin == "CLK"
    return MACRO_CLOCK_PIN.match(pin) is not None


# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

def clock_network(design):
    drivers = design.drivers()
    loads = design.loads()

    # Back from the register clock pins
    pending = [design.net(net) for instance in design.instances.values()
               for pin, net in instance.pins.items() if is_clock_pin(instance, pin)]
    seen = set()
    sources = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        instance, pin = drivers.get(net, (None, None))
        if instance is not None and BUFFER_OR_INVERTER.match(instance.cell) and pin == "Y":
            pending.append(design.net(instance.pins["A"]))
        elif instance is not None and CLOCK_GATE.match(instance.cell) and pin == "GCLK":
            pending.append(design.net(instance.pins["CLK"]))
        else:
            sources.add(net)

    # Forward from the sources, because a branch whose loads were moved away
    # reaches no register pin
    tree = {}
    gates = {}
    pending = list(sources)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if BUFFER_OR_INVERTER.match(instance.cell) and pin == "A" and "Y" in instance.pins:
                tree[instance.name] = instance
                pending.append(design.net(instance.pins["Y"]))
            elif CLOCK_GATE.match(instance.cell) and pin == "CLK" and "GCLK" in instance.pins:
                gates[instance.name] = instance
                pending.append(design.net(instance.pins["GCLK"]))

    # A source with no tree below it drives register pins directly
    sources = sorted(net for net in sources if any(
        BUFFER_OR_INVERTER.match(instance.cell) or CLOCK_GATE.match(instance.cell)
        for instance, _ in loads.get(net, [])))
    return tree, gates, sources


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

class Results:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, value, unit, detail):
        shown = f"{'-':>9}" if value is None else f"{value:9.3f}"
        print(f"{'PASS' if ok else 'FAIL':<4} {name:<12} {shown} {unit:<5} {detail}")
        if not ok:
            self.failures += 1

    def finish(self):
        print(f"checks failed: {self.failures}")
        sys.exit(1 if self.failures else 0)


def examples(instances, count=3):
    shown = ", ".join(f"{instance.name} ({instance.cell})" for instance in instances[:count])
    more = len(instances) - count
    return shown + (f" and {more} more" if more > 0 else "")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip())
    netlist_path, lists_path = sys.argv[1:]
    results = Results()
    print(f"cells: {netlist_path}")

    # Inputs
    for path, what in ((netlist_path, "netlist"), (lists_path, "cell lists")):
        if not Path(path).is_file():
            results.result("input", False, None, "-", f"no {what} {path}")
            results.finish()
    try:
        lists = Lists(lists_path)
    except ValueError as error:
        results.result("input", False, None, "-", str(error))
        results.finish()
    design = reader.Netlist(netlist_path)
    instances = list(design.instances.values())
    statements = sum(1 for match in STATEMENT.finditer(design.text) if match.group(1) not in reader.KEYWORDS)
    if not instances or statements != len(instances):
        results.result("input", False, None, "-",
                       f"{statements} instance statements, {len(instances)} read from {netlist_path}")
        results.finish()

    # Instances
    standard = [instance for instance in instances if is_standard_cell(instance.cell, lists)]
    physical = [instance for instance in instances
                if KIT_CELL.match(instance.cell) and not is_standard_cell(instance.cell, lists)]
    blocks = sorted({instance.cell for instance in instances if not KIT_CELL.match(instance.cell)})
    print(f"cells: {len(instances)} instances: {len(standard)} standard cells, {len(physical)} "
          f"fill, tap and decap, {len(instances) - len(standard) - len(physical)} macros and blocks "
          f"({', '.join(blocks) if blocks else 'none'})")

    # xp33 drives
    weak = [instance for instance in instances if is_xp33(instance.cell, lists)]
    results.result("xp33", not weak, len(weak), "count",
                   f"xp33 cells, none allowed ({examples(weak)})" if weak
                   else f"xp33 cells among {len(standard)} standard cells, none allowed")

    # Clock tree
    tree, gates, sources = clock_network(design)
    cells = sorted(tree.values(), key=lambda instance: instance.name)
    other_vt = [instance for instance in cells if not is_lvt(instance.cell)]
    off_list = [instance for instance in cells if instance.cell not in lists.clock_cells]
    named = {instance.name for instance in instances
             if TREE_NAMES.match(instance.name) and BUFFER_OR_INVERTER.match(instance.cell)}
    print(f"cells: clock network from {', '.join(sources) if sources else 'no source'}: "
          f"{len(cells)} buffers and inverters and {len(gates)} clock gates; "
          f"{len(named & set(tree))} of the buffers and inverters carry the clock tree's names, "
          f"{len(named - set(tree))} so named lie off the network, "
          f"{len(off_list)} are outside the set-up's clock lists")
    if not cells:
        results.result("clock_vt", False, None, "count", "no clock-tree buffer or inverter found")
    else:
        results.result("clock_vt", not other_vt, len(other_vt), "count",
                       f"of {len(cells)} clock-tree buffers and inverters not LVT"
                       + (f" ({examples(other_vt)})" if other_vt else ""))

    # SLVT share
    slvt = sum(1 for instance in standard if is_slvt(instance.cell, lists))
    high = lists.limits["slvt_limit_pct"]
    share = 100.0 * slvt / len(standard) if standard else None
    results.result("slvt_share", share is not None and share <= high, share, "%",
                   f"{slvt} of {len(standard)} standard cells, taps, fill and decap aside "
                   f"(limits 0 to {high:g})")
    results.finish()


if __name__ == "__main__":
    main()
