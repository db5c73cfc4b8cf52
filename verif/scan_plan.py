#!/usr/bin/env python3
# =============================================================================
# scan_plan.py
# Expected scan chain lengths of a stitched netlist
# =============================================================================

"""Write the length that each scan chain must have, as hex lines for $readmemh.

The flops of each clock are cut into chains of nearly equal length, as the
stitching does. A hardened block adds its own chains once for each copy.

Usage: scan_plan.py -o PLAN --netlist N --chains CLOCK=COUNT[,CLOCK=COUNT..]
                    [--block N --block-chains CLOCK=COUNT --copies K]
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader  # noqa: E402


def balanced(total, chains):
    return [(chain + 1) * total // chains - chain * total // chains for chain in range(chains)]


def plan(path, spec, label):
    design = reader.Netlist(path)
    flops = {instance.name for instance in design.cells("SDF")}
    lengths = []
    reached = set()
    for item in spec.split(","):
        clock, count = item.split("=")
        sinks = {instance.name for instance in reader.clock_sinks(design, clock)}
        reached |= sinks
        lengths += balanced(len(sinks), int(count))
        print(f"{label}: {len(sinks)} scan flops on {clock} in {count} chains")
    if reached != flops:
        raise SystemExit(f"{label}: {len(flops - reached)} scan flops on no listed clock")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", dest="output", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block")
    parser.add_argument("--block-chains")
    parser.add_argument("--copies", type=int, default=1)
    args = parser.parse_args()

    lengths = plan(args.netlist, args.chains, "level")
    names = [f"scan_in[{chain}]" for chain in range(len(lengths))]
    if args.block:
        block = plan(args.block, args.block_chains, "block")
        lengths += block * args.copies
        names += [f"scan_part_in[{chain}]" for chain in range(len(block) * args.copies)]

    with open(args.output, "w") as handle:
        for name, length in zip(names, lengths):
            handle.write(f"{length:08x} // {name}\n")
    print(f"{len(lengths)} chains, longest {max(lengths)}")


if __name__ == "__main__":
    main()
