#!/usr/bin/env python3
# =============================================================================
# views_faults.py
# Faulty copies of a hand-off folder for the views check
# =============================================================================

import os
import re
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: views_faults.py HANDOFF_DIR OUTPUT_DIR")
handoff, output = sys.argv[1:]
level = os.path.basename(os.path.normpath(handoff))
removed = f"{level}_slow.spef"
changed = f"{level}_typical.lib"


# Files are linked, not copied, since the streams and parasitics run to
# hundreds of megabytes. A file that a copy changes is written anew, so
# that the hand-off itself is never touched through its link.
def copy(name, leave_out=""):
    folder = os.path.join(output, name)
    os.makedirs(folder)
    for entry in sorted(os.listdir(handoff)):
        if entry == leave_out:
            continue
        try:
            os.link(os.path.join(handoff, entry), os.path.join(folder, entry))
        except OSError:
            shutil.copy2(os.path.join(handoff, entry), os.path.join(folder, entry))
    return folder


for name in (removed, changed, "manifest.toml"):
    if not os.path.isfile(os.path.join(handoff, name)):
        sys.exit(f"views_faults: {name} missing from {handoff}")

copy("clean")
copy("missing", leave_out=removed)

# One digit of the first capacitance, so that the size stays the same and
# only the checksum tells
folder = copy("changed")
path = os.path.join(folder, changed)
with open(path) as file:
    text = file.read()
match = re.search(r"^\s*capacitance : (\d+)\.(\d)", text, re.MULTILINE)
if not match:
    sys.exit(f"views_faults: no capacitance in {changed}")
digit = str((int(match.group(2)) + 1) % 10)
text = text[:match.start(2)] + digit + text[match.end(2):]
os.remove(path)
with open(path, "w") as file:
    file.write(text)

print(f"views_faults: {output}/clean as built, {output}/missing without {removed}, "
      f"{output}/changed with one capacitance of {changed} altered")
