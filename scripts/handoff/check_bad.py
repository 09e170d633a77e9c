#!/usr/bin/env python3
# Broken copies of the hand-off views, each of which the view checks must fail for the reason planted
import argparse
import pathlib
import re
import subprocess
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--tile-signoff", required=True)
parser.add_argument("--top-signoff", required=True)
args = parser.parse_args()
handoff = pathlib.Path(args.handoff)
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
tile = handoff / "cayenne_tile"
top = handoff / "cayenne_top"
corners = ["SS", "TT", "FF"]


def views(level, **changed):
    folder = handoff / level
    files = {
        "netlist": folder / f"{level}.v",
        "lef": folder / f"{level}.lef",
        "gds": folder / f"{level}.gds",
        "libs": [folder / f"{level}_{corner}.lib" for corner in corners],
        "spef": folder / f"{level}.spef",
        "signoff": args.tile_signoff if level == "cayenne_tile" else args.top_signoff,
    }
    files.update(changed)
    return files


def lef_pin_block(text, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not match:
        raise ValueError(f"no PIN {pin} in the LEF")
    return match


def bad_lef(name, edit):
    text = (tile / "cayenne_tile.lef").read_text()
    path = work / f"{name}.lef"
    path.write_text(edit(text))
    return path


def moved_to_north(text):
    # ring_in_data[0] moved from the west edge to the north edge, on its own layer
    block = lef_pin_block(text, "ring_in_data[0]")
    moved = re.sub(r"RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;", "RECT  40.0 70.98 40.3 71.28 ;", block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def removed(text):
    block = lef_pin_block(text, "cfg_pool[0]")
    return text[:block.start()] + text[block.end():]


def supply_on_m5(text):
    block = lef_pin_block(text, "VDD")
    return text[:block.start()] + block.group(0).replace("LAYER M6 ;", "LAYER M5 ;") + text[block.end():]


def bad_gds(name, edit):
    layout = kdb.Layout()
    layout.read(str(tile / "cayenne_tile.gds"))
    cell = layout.cell("cayenne_tile")
    edit(layout, cell)
    path = work / f"{name}.gds"
    layout.write(str(path))
    return path


def find_label(layout, cell, layer, text):
    index = layout.find_layer(layer, 2)
    for shape in cell.shapes(index).each():
        if shape.is_text() and shape.text.string == text:
            return index, shape
    raise ValueError(f"no label {text} on {layer}/2")


def label_removed(layout, cell):
    index, shape = find_label(layout, cell, 30, "scan_en")
    cell.shapes(index).erase(shape)


def label_moved_west(layout, cell):
    # ring_out_crd[0] labelled at the west end of its row, on ring_in_crd[0]'s pin
    index, shape = find_label(layout, cell, 40, "ring_out_crd[0]")
    text = shape.dtext
    shape.dtext = kdb.DText(text.string, kdb.DTrans(0.15, text.y))


def supply_label_m5(layout, cell):
    index, shape = find_label(layout, cell, 60, "VSS")
    text = shape.dtext
    cell.shapes(index).erase(shape)
    cell.shapes(layout.layer(50, 2)).insert(text)


def bad_lib(name):
    path = work / f"{name}.lib"
    text = (tile / "cayenne_tile_SS.lib").read_text()
    if 'pin("cfg_valid")' not in text:
        raise ValueError("no pin cfg_valid in the tile's SS Liberty")
    path.write_text(text.replace('pin("cfg_valid")', 'pin("cfg_valid_spare")', 1))
    return path


def bad_spef(name):
    # one resistance or capacitance value changed, deep in the file
    path = work / f"{name}.spef"
    with open(tile / "cayenne_tile.spef") as source, open(path, "w") as copy:
        changed = False
        for number, line in enumerate(source):
            if not changed and number > 100000 and re.match(r"^\d+ \S+ [\d.]+$", line):
                fields = line.split()
                line = f"{fields[0]} {fields[1]} {float(fields[2]) + 1:g}\n"
                changed = True
            copy.write(line)
    if not changed:
        raise ValueError("no value line to change in the tile's SPEF")
    return path


def bad_netlist(name):
    path = work / f"{name}.v"
    text = (tile / "cayenne_tile.v").read_text()
    path.write_text(text.replace("endmodule", "// edited after export\nendmodule", 1))
    return path


def run(level, files, tile_gds=None):
    summary = work / "summary.txt"
    summary.unlink(missing_ok=True)
    command = [sys.executable, "scripts/handoff/check_views.py", "--level", level, "--netlist", str(files["netlist"]),
               "--lef", str(files["lef"]), "--gds", str(files["gds"]), "--libs", *map(str, files["libs"]),
               "--spef", str(files["spef"]), "--signoff", str(files["signoff"]),
               "--work", str(work / "check"), "--summary", str(summary)]
    if tile_gds:
        command += ["--tile-gds", str(tile_gds)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    return result.returncode, result.stdout + result.stderr


cases = [
    ("lef_pin_moved", lambda: ("cayenne_tile", views("cayenne_tile", lef=bad_lef("moved", moved_to_north)), None),
     r"^FAIL  cayenne_tile/lef_sides .*ring_in_data\[0\] on M4 north, not west"),
    ("lef_pin_removed", lambda: ("cayenne_tile", views("cayenne_tile", lef=bad_lef("removed", removed)), None),
     r"^FAIL  cayenne_tile/lef_pins .*1 ports without a pin: cfg_pool\[0\]"),
    ("lef_supply_layer", lambda: ("cayenne_tile", views("cayenne_tile", lef=bad_lef("supply", supply_on_m5)), None),
     r"^FAIL  cayenne_tile/lef_supply .*VDD on M5, not M6"),
    ("liberty_pin_renamed", lambda: ("cayenne_tile", views("cayenne_tile", libs=[bad_lib("renamed")]), None),
     r"^FAIL  cayenne_tile/liberty .*1 ports missing \(cfg_valid\), 1 pins without a port \(cfg_valid_spare\)"),
    ("spef_edited", lambda: ("cayenne_tile", views("cayenne_tile", spef=bad_spef("edited")), None),
     r"^FAIL  cayenne_tile/signoff .*SPEF differs from sign-off's SS at line"),
    ("netlist_edited", lambda: ("cayenne_tile", views("cayenne_tile", netlist=bad_netlist("edited")), None),
     r"^FAIL  cayenne_tile/signoff .*netlist differs from sign-off's final.v"),
    ("gds_label_removed", lambda: ("cayenne_tile", views("cayenne_tile", gds=bad_gds("unlabelled", label_removed)), None),
     r"^FAIL  cayenne_tile/gds_pins .*scan_en has no label"),
    ("gds_label_moved", lambda: ("cayenne_tile", views("cayenne_tile", gds=bad_gds("moved", label_moved_west)), None),
     r"^FAIL  cayenne_tile/gds_pins .*ring_out_crd\[0\] on M4 west, not east on M4"),
    ("gds_supply_layer", lambda: ("cayenne_tile", views("cayenne_tile", gds=bad_gds("supply", supply_label_m5)), None),
     r"^FAIL  cayenne_tile/gds_supply .*VSS labelled on M5, not M6"),
    ("top_with_other_tile", lambda: ("cayenne_top", views("cayenne_top"), bad_gds("unlabelled", label_removed)),
     r"^FAIL  cayenne_top/gds_tile .*cayenne_tile differs"),
]

missed = 0
for name, make, pattern in cases:
    try:
        level, files, tile_gds = make()
        status, output = run(level, files, tile_gds)
    except Exception as error:
        status, output = None, f"could not build the case: {error}"
    caught = status == 1 and re.search(pattern, output, re.M) is not None
    others = [line for line in output.splitlines() if line.startswith("FAIL") and not re.search(pattern, line)]
    if caught and not others:
        print(f"bad {name}: failed as planted")
        print("  " + next(line for line in output.splitlines() if re.search(pattern, line)))
    else:
        missed += 1
        print(f"bad {name}: NOT caught as planted (exit {status})")
        print("\n".join("  " + line for line in output.splitlines() if not line.startswith("PASS")))
        if others:
            print("  other items failed too: " + "; ".join(line.split()[1] for line in others))

# Sign-off's constraints must not be copied for a database other than the one it read
result = subprocess.run([sys.executable, "scripts/handoff/copy_sdc.py", "--config", "signoff/cayenne_tile.toml",
                         "--signoff", args.tile_signoff, "--layout", str(tile / "cayenne_tile.lef"),
                         "--corners", *corners, "--out", str(work / "sdc")], capture_output=True, text=True, timeout=600)
output = result.stdout + result.stderr
if result.returncode == 1 and "sign-off read another database" in output and not (work / "sdc").exists():
    print("bad sdc_other_layout: failed as planted")
    print("  " + output.strip().splitlines()[0])
else:
    missed += 1
    print(f"bad sdc_other_layout: NOT caught as planted (exit {result.returncode})\n{output}")
cases.append("sdc_other_layout")

print(f"handoff-check-bad: {'PASS' if not missed else 'FAIL'}, {len(cases) - missed} of {len(cases)} broken copies caught")
sys.exit(1 if missed else 0)
