#!/usr/bin/env python3
# =============================================================================
# netlist_faults.py
# Faulty stitched netlists for the netlist checks
# =============================================================================

"""Write faulty copies of a stitched netlist, each of which one netlist check must fail.

Usage: netlist_faults.py NETLIST OUTPUT_DIR --control PORT
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "verif"))
import netlist as reader  # noqa: E402


def written(net):
    """A net as the netlist writes it: escaped names end in a space."""
    return net + " " if net.startswith("\\") else net


def reconnect(text, instance, pin, net):
    start, end = instance.span
    statement, count = re.subn(rf"\.{pin}\(\s*{re.escape(written(instance.pins[pin]))}\s*\)",
                               lambda _: f".{pin}({written(net)})", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance.name} not found")
    return text[:start] + statement + text[end:]


def gate_function(design):
    """The first NAND2 becomes an AND2, for the equivalence check."""
    for instance in design.instances.values():
        match = re.match(r"NAND2x\w+_ASAP7_75t_(S?L)$", instance.cell)
        if match:
            start, end = instance.span
            statement = design.text[start:end].replace(instance.cell, f"AND2x2_ASAP7_75t_{match.group(1)}", 1)
            return design.text[:start] + statement + design.text[end:]
    raise SystemExit("no NAND2 found")


def chain_swap(design):
    """Links 100 and 200 of the first chain swap their scan inputs, which cuts
    the chain short by 100 flops and closes the rest into a loop."""
    flops, _ = reader.chain(design, "scan_in[0]")
    if len(flops) <= 200:
        raise SystemExit(f"chain scan_in[0] holds only {len(flops)} flops")
    first, second = flops[100], flops[200]
    first_net, second_net = first.pins["SI"], second.pins["SI"]
    # Edit the later statement first, so that the earlier span stays valid
    for instance, net in sorted([(first, second_net), (second, first_net)], key=lambda item: -item[0].span[0]):
        design.text = reconnect(design.text, instance, "SI", net)
    return design.text


def scan_in_tied(design):
    """Link 50 of the second chain reads 0 on its scan input."""
    flops, _ = reader.chain(design, "scan_in[1]")
    if len(flops) <= 50:
        raise SystemExit(f"chain scan_in[1] holds only {len(flops)} flops")
    return reconnect(design.text, flops[50], "SI", "1'b0")


def lost_reset(design, port):
    """The scan flop nearest the control output loads its own output, so that
    no reset reaches it. Found breadth-first back from the port."""
    drivers = design.drivers()
    pending = [design.net(port)]
    seen = set()
    while pending:
        following = []
        for net in pending:
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            instance, _ = drivers[net]
            if reader.is_scan_flop(instance.cell):
                print(f"lost_reset: {instance.name} drives {port}")
                return reconnect(design.text, instance, "D", instance.pins["QN"])
            following += [design.net(value) for pin, value in instance.pins.items() if pin not in reader.OUTPUT_PINS]
        pending = following
    raise SystemExit(f"no flop drives {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output_dir", type=Path)
    parser.add_argument("--control", required=True)
    args = parser.parse_args()
    args.output_dir.mkdir(parents=True, exist_ok=True)

    faults = {
        "gate_function": gate_function,
        "chain_swap": chain_swap,
        "scan_in_tied": scan_in_tied,
        "lost_reset": lambda design: lost_reset(design, args.control),
    }
    for name, fault in faults.items():
        design = reader.Netlist(args.netlist)
        (args.output_dir / f"{name}.v").write_text(fault(design))
        print(f"{name}: {args.output_dir / (name + '.v')}")


if __name__ == "__main__":
    main()
