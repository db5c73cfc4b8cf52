#!/usr/bin/env python3
# =============================================================================
# report_faults.py
# A sign-off report that judged another layout, for the correlation's faults
# =============================================================================

"""Write a copy of a sign-off report whose checksum of one input is changed.

Usage: report_faults.py REPORT_JSON INPUT OUTPUT
"""

import json
import sys


def main() -> int:
    if len(sys.argv) != 4:
        sys.exit("usage: report_faults.py REPORT_JSON INPUT OUTPUT")
    report_path, name, output = sys.argv[1:]
    with open(report_path, encoding="utf-8") as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    if name not in inputs:
        sys.exit(f"report_faults.py: {report_path} names no input {name}")
    inputs[name] = "0" * 64
    with open(output, "w", encoding="utf-8") as handle:
        json.dump(report, handle)
    print(f"report_faults: checksum of {name} changed in a copy of {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
