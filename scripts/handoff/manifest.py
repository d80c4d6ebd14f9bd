#!/usr/bin/env python3
# ==============================================================================
#  manifest.py                  sums and origin of the hand-off views
# ==============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    sys.exit(f"manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, help="release that the views belong to")
parser.add_argument("--run", required=True, help="sign-off run folder")
parser.add_argument("--check", required=True, help="record of the view check")
parser.add_argument("--kit-gds", required=True, action="append", help="cell layout of the kit")
parser.add_argument("--kit-reference", required=True, help="FILE=SHA256 of a kit file as shipped")
parser.add_argument("--out", required=True)
parser.add_argument("views", nargs="+")
options = parser.parse_args()

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------
missing = [view for view in options.views if not os.path.isfile(view)]
if missing:
    fail(f"views missing: {' '.join(missing)}")
if len({os.path.basename(view) for view in options.views}) != len(options.views):
    fail("two views share a file name")

# ------------------------------------------------------------------------------
#  Sign-off run and check
# ------------------------------------------------------------------------------
report_file = os.path.join(options.run, "report.json")
try:
    with open(report_file) as stream:
        report = json.load(stream)
    verdict, release = report["verdict"], report["release"]
except (OSError, ValueError, KeyError) as error:
    fail(f"{report_file} does not give a verdict and release flag: {error}")

with open(options.check) as stream:
    check_lines = stream.read().split("\n")
check = [line for line in check_lines if line.startswith(("PASS handoff", "FAIL handoff"))]
if check != ["PASS handoff"]:
    fail(f"{options.check} does not end in a pass: {check}")

# ------------------------------------------------------------------------------
#  Commit
# ------------------------------------------------------------------------------
commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line]
modified = sum(1 for line in changes if not line.startswith("??"))
untracked = len(changes) - modified
tree = "clean" if not changes else f"not clean, {modified} changed and {untracked} untracked files"

# ------------------------------------------------------------------------------
#  Kit cell layouts
# ------------------------------------------------------------------------------
reference_name, _, reference_sum = options.kit_reference.partition("=")
if len(reference_sum) != 64:
    fail(f"--kit-reference {options.kit_reference} is not FILE=SHA256")
kit = [(path, sha256(path)) for path in options.kit_gds]
compared = [(path, value) for path, value in kit if os.path.basename(path) == reference_name]
if len(compared) != 1:
    fail(f"{reference_name} is not among the kit layouts given")

# ------------------------------------------------------------------------------
#  Manifest
# ------------------------------------------------------------------------------
width = max(len(os.path.basename(view)) for view in options.views)
lines = [
    "Bridgton-ESS hand-off manifest, written by scripts/handoff/manifest.py",
    "",
    f"Release        {options.release}",
    f"Sign-off run   {options.run}, verdict {verdict}, release {str(release).lower()}",
    f"Commit         {commit}, work tree {tree}",
    f"View check     {check[0]}",
    "",
    f"{'File':<{width}}  {'Bytes':>10}  SHA-256",
]
for view in options.views:
    lines.append(f"{os.path.basename(view):<{width}}  {os.path.getsize(view):>10}  {sha256(view)}")

lines += ["", "Kit cell layouts used by the GDS merge"]
for path, value in kit:
    lines.append(f"{path}  {value}")
path, value = compared[0]
state = "equals" if value == reference_sum else "differs from"
lines.append(f"{reference_name} {state} the kit's file as shipped ({reference_sum})")

with open(options.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"manifest: {options.out}, {len(options.views)} views, {reference_name} {state} the shipped file")
