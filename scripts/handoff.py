#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff.py: hand-off file checks and manifest
# ------------------------------------------------------------------
"""Check the hand-off files, then copy them into one folder with a manifest.

Usage: scripts/handoff.py check --out DIR --run RUN SOURCE...
       scripts/handoff.py write --out DIR --run RUN [--same ABSTRACT NEW]
                                --file NAME LEVEL KIND CORNER MODE SOURCE ...
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

MANIFEST = "MANIFEST.tsv"
COLUMNS = ["file", "level", "kind", "corner", "mode", "sha256", "bytes", "source", "run", "commit"]
RUN_NAME = re.compile(r"^[A-Za-z0-9_.-]+$")
HEAD_BYTES = 1 << 22


def fail(faults):
    for fault in faults:
        print(f"handoff: FAIL, {fault}")
    sys.exit(1)


def check_run(run):
    if not run:
        return ["RUN is required, for example RUN=ninth_pass"]
    if not RUN_NAME.match(run):
        return [f"RUN '{run}' holds characters other than letters, digits, '_', '.' and '-'"]
    return []


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail([f"no git commit: {error}"])
    marker = "-uncommitted" if status.stdout.strip() else ""
    return head.stdout.strip() + marker


# The old hand-off is removed only when it is one: a folder holding its
# manifest, or an empty one.
def remove_folder(folder):
    if not os.path.lexists(folder):
        return
    if not os.path.isdir(folder) or os.path.islink(folder):
        fail([f"{folder} is not a folder of its own"])
    if os.listdir(folder) and not os.path.isfile(os.path.join(folder, MANIFEST)):
        fail([f"{folder} holds files but no {MANIFEST}, so it is left alone"])
    shutil.rmtree(folder)


def missing(path):
    if not os.path.isfile(path):
        return f"no file {path}"
    if os.path.getsize(path) == 0:
        return f"{path} is empty"
    return None


# ------------------------------------------------------------------
# Content of each kind
# ------------------------------------------------------------------

def head(path):
    with open(path, "rb") as handle:
        return handle.read(HEAD_BYTES)


def wrong_content(path, level, kind):
    text = head(path)
    name = re.escape(level.encode())
    if kind == "gds":
        found = text.startswith(b"\x00\x06\x00\x02")
        expected = "a GDSII header record"
    elif kind == "lef":
        found = re.search(rb"^MACRO\s+" + name + rb"\s*$", text, re.M)
        expected = f"MACRO {level}"
    elif kind == "liberty":
        found = re.search(rb"^\s*cell\s*\(\s*\"?" + name + rb"\"?\s*\)", text, re.M)
        expected = f"cell ({level})"
    elif kind == "netlist":
        found = re.search(rb"^module\s+" + name + rb"\s*\(", text, re.M)
        expected = f"module {level}"
    elif kind == "spef":
        found = text.startswith(b"*SPEF") and re.search(rb"^\*DESIGN\s+\"" + name + rb"\"", text, re.M)
        expected = f"a SPEF header of design {level}"
    elif kind == "sdc":
        found = re.search(rb"^\s*create_clock\b", text, re.M)
        expected = "a create_clock command"
    else:
        return f"{path} has an unknown kind {kind}"
    if not found:
        return f"{path} is not a {kind} view of {level}: no {expected} in its first {HEAD_BYTES} bytes"
    return None


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

def check(arguments):
    faults = check_run(arguments.run)
    faults += [fault for fault in map(missing, arguments.sources) if fault]
    if faults:
        remove_folder(arguments.out)
        fail(faults)
    remove_folder(arguments.out)
    print(f"handoff: {len(arguments.sources)} sources found")


def write(arguments):
    faults = check_run(arguments.run)
    names = [entry[0] for entry in arguments.file]
    faults += [f"{name} is named twice" for name in sorted(set(names)) if names.count(name) > 1]
    for name, level, kind, corner, mode, source in arguments.file:
        fault = missing(source) or wrong_content(source, level, kind)
        if fault:
            faults.append(f"{level} {kind} {corner} {mode}: {fault}")

    # The abstract that the top was built on must be the one that the
    # slice's own database gives.
    if arguments.same:
        abstract, new = arguments.same
        if missing(new):
            faults.append(f"slice abstract unchecked: {missing(new)}")
        elif not missing(abstract) and checksum(abstract) != checksum(new):
            faults.append(f"{abstract}, on which the top was built, differs from {new}, "
                          f"which the slice's database gives")
    if faults:
        remove_folder(arguments.out)
        fail(faults)

    source_commit = commit()
    staging = arguments.out.rstrip("/") + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    rows = []
    for name, level, kind, corner, mode, source in arguments.file:
        target = os.path.join(staging, name)
        shutil.copyfile(source, target)
        rows.append([name, level, kind, corner, mode, checksum(target), str(os.path.getsize(target)),
                     source, arguments.run, source_commit])
    with open(os.path.join(staging, MANIFEST), "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    remove_folder(arguments.out)
    os.rename(staging, arguments.out)
    levels = sorted({row[1] for row in rows})
    print(f"handoff: PASS, {len(rows)} files of {', '.join(levels)} from run {arguments.run} "
          f"at {source_commit} in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    checking = steps.add_parser("check", help="sources exist, and the old hand-off is removed")
    checking.add_argument("--out", required=True)
    checking.add_argument("--run", default="")
    checking.add_argument("sources", nargs="+")
    writing = steps.add_parser("write", help="files checked and copied, manifest written")
    writing.add_argument("--out", required=True)
    writing.add_argument("--run", default="")
    writing.add_argument("--same", nargs=2, metavar=("ABSTRACT", "NEW"))
    writing.add_argument("--file", nargs=6, action="append", required=True,
                         metavar=("NAME", "LEVEL", "KIND", "CORNER", "MODE", "SOURCE"))
    arguments = parser.parse_args()
    if arguments.step == "check":
        check(arguments)
    else:
        write(arguments)


if __name__ == "__main__":
    main()
