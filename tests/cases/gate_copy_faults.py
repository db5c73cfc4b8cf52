#!/usr/bin/env python3
# =============================================================================
# gate_copy_faults.py
# Netlist with a clock gate copy on a foreign enable
# =============================================================================

"""Write a copy of a netlist with one more clock gate copy, whose enable comes
from another gate's enable net. The merge of gate copies must refuse it.

Usage: gate_copy_faults.py NETLIST OUTPUT
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "verif"))
import netlist as reader  # noqa: E402
from netlist_faults import reconnect, written  # noqa: E402

COPY = re.compile(r"_copy(\d+)$")


def main():
    source, target = sys.argv[1:]
    design = reader.Netlist(source)
    loads = design.loads()
    gates = [instance for instance in design.instances.values()
             if reader.is_clock_gate(instance.cell) and not COPY.search(instance.name)]
    enables = {gate.name: reader.source(design, gate.pins["ENA"])[0] for gate in gates}

    # A loaded gate, and a gate of another enable
    gate = next((gate for gate in gates if loads.get(design.net(gate.pins["GCLK"]))), None)
    if gate is None:
        raise SystemExit(f"{source}: no loaded clock gate")
    donor = next((other for other in gates if enables[other.name] != enables[gate.name]), None)
    if donor is None:
        raise SystemExit(f"{source}: every clock gate has the enable of {gate.name}")

    index = 1 + max([int(COPY.search(name).group(1)) for name in design.instances
                     if COPY.search(name) and name.startswith(gate.name + "_copy")], default=0)
    copy = f"{gate.name}_copy{index}"
    output = f"{gate.pins['GCLK']}_copy{index}"
    load, pin = loads[design.net(gate.pins["GCLK"])][0]

    # Edits from the end of the text back, so that earlier spans stay valid
    statement = (f" {gate.cell} {written(copy)} (.CLK({written(gate.pins['CLK'])}),\n"
                 f"    .ENA({written(donor.pins['ENA'])}),\n"
                 f"    .SE({written(gate.pins['SE'])}),\n"
                 f"    .GCLK({written(output)}));\n")
    gate_end = design.text.index("\n", gate.span[1]) + 1
    declaration = re.search(r"^[ \t]*wire\b", design.text, re.M).start()
    edits = [
        (load.span[0], lambda text: reconnect(text, load, pin, output)),
        (gate_end, lambda text: text[:gate_end] + statement + text[gate_end:]),
        (declaration, lambda text: text[:declaration] + f" wire {written(output)};\n" + text[declaration:]),
    ]
    text = design.text
    for _, edit in sorted(edits, key=lambda item: -item[0]):
        text = edit(text)
    Path(target).write_text(text)
    print(f"{copy}: ENA on {donor.pins['ENA']} (enable of {donor.name}), drives pin {pin} of {load.name}")


if __name__ == "__main__":
    main()
