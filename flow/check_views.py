#!/usr/bin/env python3
# =============================================================================
# check_views.py
# Hand-off views held to their manifests
# =============================================================================

import argparse
import hashlib
import os
import sys
import tomllib

FIELDS = {"name": str, "kind": str, "bytes": int, "sha256": str, "committed": bool}

digests = {}
failed = 0


def report(passed, label, text):
    global failed
    if not passed:
        failed += 1
    print(f"{'PASS' if passed else 'FAIL'} {label:<26} {text}")


def sha256(path):
    if path not in digests:
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        digests[path] = digest.hexdigest()
    return digests[path]


def load(path, label, level):
    try:
        with open(path, "rb") as file:
            manifest = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        report(False, label, f"manifest {path} not read: {error}")
        return None
    entries = manifest.get("file", [])
    problems = [f"no {key}" for key in ("level", "layout_run", "commit", "dirty", "route_stamp")
                if key not in manifest]
    if manifest.get("level", level) != level:
        problems.append(f"level {manifest['level']}, not {level}")
    if not entries:
        problems.append("no files")
    for number, entry in enumerate(entries, 1):
        for key, kind in FIELDS.items():
            if not isinstance(entry.get(key), kind):
                problems.append(f"file {number} has no {kind.__name__} {key}")
        if set(entry) - set(FIELDS):
            problems.append(f"file {number} has unknown keys {sorted(set(entry) - set(FIELDS))}")
    if problems:
        report(False, label, f"manifest {path}: {', '.join(problems)}")
        return None
    return manifest


# Every file that the manifest names (or its committed ones) is in the folder
# with the size and checksum given, and the folder holds nothing else.
def hold(manifest, folder, label, committed_only=False):
    entries = [entry for entry in manifest["file"] if entry["committed"] or not committed_only]
    if not entries:
        report(False, label, "the manifest marks no file as committed")
        return
    bad = 0
    for entry in entries:
        path = os.path.join(folder, entry["name"])
        if not os.path.isfile(path):
            report(False, label, f"{entry['name']} missing from {folder}")
            bad += 1
            continue
        size = os.path.getsize(path)
        digest = sha256(path)
        if size != entry["bytes"] or digest != entry["sha256"]:
            report(False, label, f"{entry['name']} is {size} bytes, sha256 {digest[:12]}, "
                                 f"where the manifest gives {entry['bytes']} bytes, sha256 {entry['sha256'][:12]}")
            bad += 1
    names = {entry["name"] for entry in entries} | {"manifest.toml"}
    extra = sorted(name for name in os.listdir(folder) if name not in names) if os.path.isdir(folder) else []
    for name in extra:
        report(False, label, f"{name} in {folder} is not in the manifest")
    if not bad and not extra:
        kind = "committed views" if committed_only else "files"
        report(True, label, f"{len(entries)} {kind} in {folder} as the manifest gives "
                            f"(layout run {manifest['layout_run']}, commit {manifest['commit'][:7]})")


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--committed", default="")
args = parser.parse_args()

# The hand-off against its own manifest
built = load(os.path.join(args.handoff, "manifest.toml"), f"handoff/{args.level}", args.level)
if built:
    hold(built, args.handoff, f"handoff/{args.level}")

# The committed manifest names the hand-off that was built, and the
# committed views are those it lists
if args.committed:
    committed = load(os.path.join(args.committed, "manifest.toml"), f"committed/{args.level}", args.level)
    if committed:
        hold(committed, args.handoff, f"as_committed/{args.level}")
        hold(committed, args.committed, f"committed/{args.level}", committed_only=True)

print(f"checks failed: {failed}")
sys.exit(1 if failed else 0)
