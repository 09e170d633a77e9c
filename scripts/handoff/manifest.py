#!/usr/bin/env python3
# Manifest of the hand-off folder: every file with its purpose, corner or mode, size and checksum
import argparse
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys

SUPPLY_LAYERS = {"cayenne_tile": "M6", "cayenne_top": "M9"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(relative):
    name = relative.name
    match = re.fullmatch(r"(cayenne_\w+?)_(func|shift|capture|mbist)_(SS|TT|FF)\.sdc", name)
    if match:
        return "Constraints as sign-off read them (its effective SDC)", f"{match[2]}, {match[3]}"
    match = re.fullmatch(r"(cayenne_\w+?)_(SS|TT|FF)\.lib", name)
    if match:
        return "Liberty timing model (clocks only, propagated)", match[2]
    match = re.fullmatch(r"(cayenne_\w+)\.(gds|lef|lvs\.v|v|spef)", name)
    if match:
        level, kind = match.groups()
        purposes = {
            "gds": "Final layout with fill" + (", each tile's own layout in place" if level == "cayenne_top" else ""),
            "lef": f"Abstract: pins, obstructions, supply pins on {SUPPLY_LAYERS.get(level, '?')}",
            "lvs.v": "Netlist for LVS: every cell, fill, decap and taps included, with supply pins",
            "v": "Netlist for simulation: physical-only cells removed, no supply pins",
            "spef": "Routed parasitics (one extraction, every corner)",
        }
        return purposes[kind], "SS, TT, FF" if kind == "spef" else "all"
    if relative.parts[0] == "scan_chains":
        return "Scan chain cell list", "shift"
    if name == "checks.txt":
        return "Results of the hand-off checks", "all"
    return "(not described)", ""


def pairs(values):
    found = {}
    for value in values:
        key, path = value.split("=", 1)
        found[key] = pathlib.Path(path)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--layout", action="append", default=[], help="LEVEL=folder of its final database")
parser.add_argument("--signoff", action="append", default=[], help="LEVEL=sign-off output folder")
args = parser.parse_args()
handoff = pathlib.Path(args.handoff)
layouts = pairs(args.layout)
signoffs = pairs(args.signoff)

# Commit
head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
if changes:
    state = f"The working tree was dirty, with {len(changes)} changes: " + ", ".join(line[3:] for line in changes[:10]) + \
        (" and more." if len(changes) > 10 else ".")
else:
    state = "The working tree was clean."

# Files
files = sorted(path for path in handoff.rglob("*") if path.is_file() and path.name != "manifest.rst")
if not files:
    sys.exit(f"manifest: no files in {handoff}")
rows = []
sums = []
by_sum = {}
for path in files:
    relative = path.relative_to(handoff)
    purpose, scope = describe(relative)
    digest = sha256(path)
    sums.append(f"{digest}  {relative}")
    twin = by_sum.setdefault(digest, relative)
    if twin != relative:
        purpose += f" (same content as {twin.name})"
    rows.append((str(relative), purpose, scope, f"{path.stat().st_size:,}"))

# Sources
sources = []
for level in sorted(layouts):
    folder = layouts[level]
    verdict = "no sign-off report"
    report_path = signoffs.get(level, pathlib.Path("-")) / "report.json"
    odb = folder / "final.odb"
    odb_sum = sha256(odb) if odb.exists() else "missing"
    if report_path.exists():
        report = json.loads(report_path.read_text())
        recorded = [value for key, value in report.get("inputs", {}).items() if key.endswith(f"{level}/final.odb")]
        same = "the same database" if recorded and recorded[0] == odb_sum else "another database"
        verdict = f"SIGNOFF {report.get('verdict')} on {same}"
    sources.append((level, str(odb), odb_sum[:16], str(signoffs.get(level, "-")), verdict))

# Whether the corners of a mode differ in anything but the budgets' reference pin
reference = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")
modes = {}
for path in handoff.glob("*/sdc/*.sdc"):
    match = re.fullmatch(r"(cayenne_\w+?)_(\w+)_(SS|TT|FF)\.sdc", path.name)
    if match:
        modes.setdefault((match[1], match[2]), []).append(reference.sub("", path.read_text()))
differing = sorted(f"{level} {mode}" for (level, mode), texts in modes.items() if len(set(texts)) > 1)
if not modes:
    corner_note = "No SDC was found."
elif differing:
    corner_note = "The corners differ in more than the reference pin of the port budgets in " + ", ".join(differing) + "."
else:
    corner_note = ("The corners of each mode differ only in the register whose clock pin the port budgets refer to, "
                   "which is the one nearest the mean clock arrival at that corner.")

chains = [path for path in files if path.relative_to(handoff).parts[0] == "scan_chains"]
if chains:
    scan_note = f"The scan chain cell lists ({len(chains)} files) are written by ``scripts/handoff/scan_chains.py`` from the two netlists for simulation."
else:
    scan_note = "There are no scan chain cell lists: ``scripts/handoff/scan_chains.py`` was missing or failed."

checks = handoff / "checks.txt"
check_lines = checks.read_text().splitlines() if checks.exists() else []
failed = sum(1 for line in check_lines if line.startswith("FAIL"))
passed = sum(1 for line in check_lines if line.startswith("PASS"))


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


built = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
text = f"""Cayenne-RS hand-off views
=========================

These are the hand-off views of ``cayenne_tile`` and ``cayenne_top``, made by ``make handoff``
from commit ``{head}`` on {built}. {state}

Sources
-------

{table(("Level", "Final database", "SHA-256 (start)", "Sign-off folder", "Sign-off"), sources)}

Files
-----

{table(("File", "Purpose", "Corner or mode", "Size (bytes)"), rows)}

Notes
-----

The GDS of each level is its final stream with filler and decap cells. The kit has no metal
fill rules, so no metal fill is drawn. The SRAM (``fakeregfile_64x64``) has no layout in the
kit and stays an empty cell in the top's GDS.

The kit has one RC rule set (``rcx_patterns.rules``), so each level has one SPEF, which serves
SS, TT and FF. Sign-off wrote the same extraction under each corner's name. This SPEF is
extracted from the same database with the same rules and via resistances, and the checks
compare it with sign-off's, as they compare the simulation netlist with sign-off's export.

The SDC files are copies of sign-off's effective SDC of each mode and corner (``write_sdc``
after reading the level's constraints with ``SIGNOFF_MODE`` set, on the final layout). They are
copied only when sign-off read the same database and the same constraint files as the
repository holds. {corner_note}

Each Liberty model was written by ``write_timing_model`` in a session of its own corner, from
the final database with routed parasitics and propagated clocks. The constraints of the views
hold clocks only: no driving cell, which the model would fold into every arc, no case analysis
and no exceptions, so test and reset ports keep their arcs. The tile's models are made by the
script that makes the top's tile views. The top's models read the tile's models of the same
corner and the SRAM's typical view.

{scan_note}

Checks
------

{passed} items passed and {failed} failed (``checks.txt``).

Checksums
---------

::

{chr(10).join("   " + line for line in sums)}
"""
(handoff / "manifest.rst").write_text(text)
print(f"manifest: {len(files)} files, {handoff / 'manifest.rst'}")
