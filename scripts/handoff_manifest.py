#!/usr/bin/env python3
import hashlib
import json
import os
import subprocess
import sys

if len(sys.argv) != 5:
    sys.exit("usage: handoff_manifest.py HANDOFF_DIR DESIGN RUN DATABASE")
folder, design, run, database = sys.argv[1:]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


failures = []
try:
    with open(f"{folder}/ir_func_checks.json") as handle:
        checks = json.load(handle)["checks"]
    rails = [item["name"].split("/", 1)[1] for item in checks["ir"]["items"] if item["name"].startswith("drop/")]
except (OSError, ValueError, KeyError) as error:
    failures.append(f"ir_func_checks.json: {error}")
    rails = []
if not rails and not failures:
    failures.append("ir_func_checks.json names no rail")

contents = {
    f"{design}.gds": "layout of the finished die with seal ring, bond pads and fill (GDSII)",
    "pad_order.csv": "pad order: number, pad instance, signal, side, position of the pad centre along the side (um), pad cell",
    "pad_order.rst": "the pad order as a reStructuredText table",
    "bonding_list.csv": "bonding list: number, pad instance, net, x and y of the bond pad centre in die coordinates (um)",
    "bonding_list.rst": "the bonding list as a reStructuredText table",
    "ir_summary.rst": "static IR drop of both modes per rail: power, worst drop and its pin and location, verdict",
    "ir_func_checks.json": "the signoff command's power and ir checks of the functional workload, with the hashes of its inputs",
}
for rail in rails:
    contents[f"ir_func_{rail}.log"] = f"the signoff command's static IR report of {rail}, functional workload"
    contents[f"ir_func_{rail}.png"] = f"drop map of {rail}, functional workload"
    contents[f"ir_shift_{rail}.rpt"] = f"static IR report of {rail} in scan shift with random fill (make ir_shift)"
    contents[f"ir_shift_{rail}.png"] = f"drop map of {rail}, scan shift with random fill"

present = sorted(name for name in os.listdir(folder) if name != "manifest.rst")
for name in contents:
    if name not in present:
        failures.append(f"{name} is missing")
    elif os.path.getsize(f"{folder}/{name}") == 0:
        failures.append(f"{name} is empty")
    elif name.endswith(".png"):
        with open(f"{folder}/{name}", "rb") as handle:
            if handle.read(8) != b"\x89PNG\r\n\x1a\n":
                failures.append(f"{name} is not a PNG picture")
for name in present:
    if name not in contents:
        failures.append(f"{name} is not a hand-off file")
if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True, check=True).stdout.strip()
if changes:
    commit += " with uncommitted changes"

lines = [
    f"Hand-off of {design}, run {run}",
    "=" * len(f"Hand-off of {design}, run {run}"),
    "",
    f"Commit: {commit}",
    "",
    f"Database: {database}, SHA-256 {sha256(database)}",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - File",
    "     - Size (bytes)",
    "     - SHA-256",
    "     - Contents",
]
for name in contents:
    path = f"{folder}/{name}"
    lines += [
        f"   * - {name}",
        f"     - {os.path.getsize(path)}",
        f"     - {sha256(path)}",
        f"     - {contents[name]}",
    ]
with open(f"{folder}/manifest.rst", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"manifest: {len(contents)} files")
