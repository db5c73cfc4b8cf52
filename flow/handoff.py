#!/usr/bin/env python3
# =============================================================================
# handoff.py
# Small views and manifest of a level's hand-off
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import tomllib

COMMENTS = {".lib": ("/* ", " */"), ".lef": ("# ", ""), ".sdc": ("# ", "")}

KINDS = [
    ("_logic.v", "netlist without physical cells"),
    (".v", "netlist with physical cells"),
    (".gds", "stream"),
    (".def", "routed DEF"),
    (".lef", "abstract"),
    (".lib", "timing view"),
    (".spef", "parasitics"),
    (".sdc", "constraints"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def kind(name):
    for suffix, text in KINDS:
        if name.endswith(suffix):
            return text
    sys.exit(f"handoff: no kind for {name}")


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def read_manifest(path):
    if not path or not os.path.exists(path):
        return None
    with open(path, "rb") as file:
        return tomllib.load(file)


# -----------------------------------------------------------------------------
# Small views
# -----------------------------------------------------------------------------

# The layout tool's header line names the tool and its build, so it gives way
# to the generator line. Any other file gets the line on top.
def view(args):
    opening, closing = COMMENTS[os.path.splitext(args.source)[1]]
    with open(args.source) as source:
        lines = source.readlines()
    if lines and args.tool_header and args.tool_header in lines[0]:
        lines = lines[1:]
    with open(args.output, "w") as output:
        output.write(f"{opening}{args.generator}{closing}\n")
        output.writelines(lines)


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

def manifest(args):
    with open(args.stamp) as file:
        stamp = file.read().split()[0]

    # Run names follow the layout: a committed manifest of the same route
    # stamp lends its names to a rebuild that gives none.
    committed = read_manifest(args.committed)
    same_layout = committed is not None and committed.get("route_stamp") == stamp
    layout_run = args.layout_run or (committed["layout_run"] if same_layout else "unnamed")
    signoff_run = args.signoff_run or (committed.get("signoff_run", "") if same_layout else "")

    small = set(args.small)
    files = []
    for path in sorted(args.files, key=os.path.basename):
        name = os.path.basename(path)
        files.append({"name": name, "kind": kind(name), "bytes": os.path.getsize(path),
                      "sha256": sha256(path), "committed": name in small})
    missing = small - {entry["name"] for entry in files}
    if missing:
        sys.exit(f"handoff: small views not among the files: {' '.join(sorted(missing))}")

    # A rebuild that changes nothing keeps the commit that made the files
    previous = read_manifest(args.output)
    unchanged = (previous is not None and previous.get("file") == files
                 and previous.get("layout_run") == layout_run
                 and previous.get("signoff_run") == signoff_run)
    if unchanged:
        commit, dirty = previous["commit"], previous["dirty"]
    else:
        commit = git("rev-parse", "HEAD").strip()
        dirty = git("status", "--porcelain") != ""

    lines = [
        f"# {args.generator}",
        f'level       = "{args.level}"',
        f'layout_run  = "{layout_run}"',
        f'signoff_run = "{signoff_run}"',
        f'commit      = "{commit}"',
        f"dirty       = {'true' if dirty else 'false'}",
        f'route_stamp = "{stamp}"',
    ]
    for entry in files:
        lines += [
            "",
            "[[file]]",
            f'name      = "{entry["name"]}"',
            f'kind      = "{entry["kind"]}"',
            f'bytes     = {entry["bytes"]}',
            f'sha256    = "{entry["sha256"]}"',
            f'committed = {"true" if entry["committed"] else "false"}',
        ]
    with open(args.output + ".new", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(args.output + ".new", args.output)

    state = "dirty" if dirty else "clean"
    print(f"manifest: {args.level}, {len(files)} files, layout run {layout_run}, "
          f"sign-off run {signoff_run or 'not given'}, commit {commit[:7]} ({state})")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("view")
command.add_argument("source")
command.add_argument("output")
command.add_argument("--generator", required=True)
command.add_argument("--tool-header", default="")
command.set_defaults(run=view)

command = commands.add_parser("manifest")
command.add_argument("files", nargs="+")
command.add_argument("--output", required=True)
command.add_argument("--level", required=True)
command.add_argument("--stamp", required=True)
command.add_argument("--generator", required=True)
command.add_argument("--layout-run", default="")
command.add_argument("--signoff-run", default="")
command.add_argument("--committed", default="")
command.add_argument("--small", nargs="*", default=[])
command.set_defaults(run=manifest)

arguments = parser.parse_args()
arguments.run(arguments)
