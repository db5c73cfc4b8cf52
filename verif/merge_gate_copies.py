#!/usr/bin/env python3
# =============================================================================
# merge_gate_copies.py
# Netlist copy with clock gate copies merged back
# =============================================================================

"""Copy a flat netlist, merging each clock gate copy NAME_copyN into its gate NAME.

A copy is merged only where its CLK, ENA and SE pins come from the same nets
as those of its gate, through buffers and inverters of the same parity. The
copy is then dropped and its loads move to the output of the gate. Any copy
that fails this stops the script, and no copy is written.

Usage: merge_gate_copies.py NETLIST COPY
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader  # noqa: E402

COPY = re.compile(r"^(.+)_copy(\d+)$")
GATE_PINS = ("CLK", "ENA", "SE")
WIRE = re.compile(r"^[ \t]*wire[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*;", re.M)
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def function(cell):
    """A cell name without its drive strength and threshold voltage."""
    return re.sub(r"x\d+(p\d+)?(DC)?_ASAP7_75t_(R|L|SL)$", "", cell)


def parity(inverters):
    return "inverted" if inverters % 2 else "not inverted"


def check_copy(design, copy, gate, assigned):
    """Reasons why a copy cannot be merged into its gate; none if it can."""
    if gate is None:
        return [f"no gate {COPY.match(copy.name).group(1)} to merge into"]
    if not reader.is_clock_gate(gate.cell) or function(gate.cell) != function(copy.cell):
        return [f"gate {gate.name} is a {gate.cell} and the copy a {copy.cell}, of another function"]
    problems = []
    for pin in GATE_PINS + ("GCLK",):
        for instance in (copy, gate):
            if not instance.pins.get(pin):
                problems.append(f"pin {pin} of {instance.name} is not connected")
    if problems:
        return problems

    for pin in GATE_PINS:
        copy_net, copy_inverters = reader.source(design, copy.pins[pin])
        gate_net, gate_inverters = reader.source(design, gate.pins[pin])
        if copy_net != gate_net or copy_inverters % 2 != gate_inverters % 2:
            problems.append(f"pin {pin} traces to {copy_net} ({parity(copy_inverters)}), "
                            f"that of {gate.name} to {gate_net} ({parity(gate_inverters)})")

    output = copy.pins["GCLK"]
    if output in design.ports or output in assigned:
        problems.append(f"output net {output} is a port or is assigned")
    elif design.drivers().get(output, (None,))[0] is not copy:
        problems.append(f"output net {output} has another driver")
    return problems


def main():
    source, target = sys.argv[1:]
    design = reader.Netlist(source)
    assigned = set(design.aliases) | set(design.aliases.values())

    # Copies and their gates
    merges = {}
    failures = []
    for copy in design.instances.values():
        match = COPY.match(copy.name)
        if not match:
            continue
        gate = design.instances.get(match.group(1))
        if not reader.is_clock_gate(copy.cell) and not (gate and reader.is_clock_gate(gate.cell)):
            continue
        problems = check_copy(design, copy, gate, assigned)
        if problems:
            failures.append(copy)
        for problem in problems:
            print(f"not merged: {copy.name}: {problem}")
        merges[copy] = gate
    if failures:
        raise SystemExit(f"{source}: {len(failures)} of {len(merges)} clock gate copies cannot be merged, "
                         "no copy written")

    # Output nets of the copies, renamed to those of their gates. A copy of a
    # copy ends at the first gate.
    renamed = {}
    for copy, gate in merges.items():
        while gate in merges:
            gate = merges[gate]
        renamed[copy.pins["GCLK"]] = gate.pins["GCLK"]

    # Copies and their wires dropped
    dropped = [copy.span for copy in merges]
    dropped += [match.span() for match in WIRE.finditer(design.text) if match.group(1) in renamed]
    kept = []
    position = 0
    for start, end in sorted(dropped):
        kept.append(design.text[position:start])
        position = end + 1 if design.text.startswith("\n", end) else end
    kept.append(design.text[position:])

    def rename(match):
        net = renamed.get(match.group(0))
        if net is None:
            return match.group(0)
        return net + " " if net.startswith("\\") else net

    with open(target, "w") as handle:
        handle.write(NAME.sub(rename, "".join(kept)))
    gates = len({renamed[copy.pins["GCLK"]] for copy in merges})
    print(f"merged {len(merges)} clock gate copies into {gates} gates")


if __name__ == "__main__":
    main()
