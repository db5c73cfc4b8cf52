#!/usr/bin/env python3
# =============================================================================
# signoff_match.py
# The sign-off output that the correlation reads is that of the layout
# =============================================================================

"""Check that a sign-off run's report judged the routed DEF now in the build.

Usage: signoff_match.py LEVEL REPORT_JSON DEF

The report names the checksum of each input that the run read. The check
fails on a missing report, a report without the DEF among its inputs, or
a checksum that differs from the DEF's.
"""

import hashlib
import json
import sys


def main() -> int:
    if len(sys.argv) != 4:
        sys.exit("usage: signoff_match.py LEVEL REPORT_JSON DEF")
    level, report_path, def_path = sys.argv[1:]
    try:
        with open(report_path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL  signoff_match  {level}: no readable sign-off report ({error})")
        return 1
    recorded = report.get("inputs", {}).get(def_path)
    if recorded is None:
        print(f"FAIL  signoff_match  {level}: {report_path} does not name {def_path} among its inputs")
        return 1
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        print(f"FAIL  signoff_match  {level}: {def_path} is not the layout that {report_path} judged")
        return 1
    print(f"PASS  signoff_match  {level}: {report_path} judged {def_path} as it stands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
