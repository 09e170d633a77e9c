#!/usr/bin/env python3
# Hand-off views of one level against its netlist, its floorplan and sign-off's extraction
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as kdb

# Sides and layers as flow/tile/floorplan.tcl and flow/top/floorplan.tcl place the pins,
# first match wins, and the supply layer of the specification
RULES = {
    "cayenne_tile": {
        "supply": "M6",
        "sides": [
            (r"ring_in_", "west", {"M4"}),
            (r"ring_out_", "east", {"M4"}),
            (r"(inj|ej|rb)_", "north", {"M3", "M5"}),
            (r"", "south", {"M3", "M5"}),
        ],
    },
    "cayenne_top": {
        "supply": "M9",
        "sides": [
            (r"stop[0-3]_(inj|ej)_", "north", {"M5", "M7"}),
            (r"stop[4-7]_(inj|ej)_", "south", {"M5", "M7"}),
            (r"", "west", {"M4", "M6"}),
        ],
    },
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}

# GDS layers of the kit's KLayout map: drawn N/0, labels N/2, pins N/251, die 235/0
GDS_METALS = {"M1": 19, **{f"M{n}": 10 * n for n in range(2, 10)}}
LABEL, PIN = 2, 251
DIE = (235, 0)
TOLERANCE = 0.0005

results = []


def record(level, item, passed, detail):
    results.append(f"{'PASS' if passed else 'FAIL'}  {level}/{item:<11} {detail}")
    print(results[-1], flush=True)


def run_item(level, item, function, *args):
    try:
        passed, detail = function(*args)
    except Exception as error:
        passed, detail = False, f"could not run: {error}"
    record(level, item, passed, detail)
    return passed


def expected(level, port):
    for pattern, side, layers in RULES[level]["sides"]:
        if re.match(pattern, port):
            return side, layers
    raise ValueError(f"no rule for {port}")


def listed(names, limit=4):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def edges(box, width, height):
    xmin, ymin, xmax, ymax = box
    found = set()
    if abs(xmin) < TOLERANCE:
        found.add("west")
    if abs(xmax - width) < TOLERANCE:
        found.add("east")
    if abs(ymin) < TOLERANCE:
        found.add("south")
    if abs(ymax - height) < TOLERANCE:
        found.add("north")
    return found


def netlist_ports(path, level):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"module\s+{re.escape(level)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;", line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = DIRECTIONS[direction]
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = DIRECTIONS[direction]
    if not inside:
        raise ValueError(f"no module {level} in {path}")
    if not ports:
        raise ValueError(f"no port of {level} in {path}")
    return ports


# LEF, read back by OpenROAD
def read_lef(level, lef, work):
    dump = work / f"{level}.lef_pins.tsv"
    log = work / f"{level}.lef_pins.log"
    if dump.exists():
        dump.unlink()
    environment = dict(os.environ, CHECK_LEF=str(lef), CHECK_MACRO=level, CHECK_OUT=str(dump), QT_QPA_PLATFORM="offscreen")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", "scripts/handoff/lef_pins.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    text = log.read_text()
    errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
    if status != 0 or errors or not dump.exists():
        raise RuntimeError(f"openroad exit {status}, {errors[0] if errors else 'no pin dump'} (see {log})")
    size = None
    pins = collections.defaultdict(list)
    kinds = {}
    obstructions = set()
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "size":
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            name, signal, direction = fields[1:4]
            kinds[name] = (signal, direction)
            if fields[4] != "-":
                pins[name].append((fields[4], tuple(float(value) for value in fields[5:9])))
        elif fields[0] == "obstruction":
            obstructions.add(fields[1])
        else:
            raise ValueError(f"unparsed line in {dump}: {line}")
    if size is None:
        raise ValueError(f"no size in {dump}")
    warnings = sum(1 for line in text.splitlines() if "WARNING" in line)
    return {"size": size, "pins": pins, "kinds": kinds, "obstructions": obstructions, "warnings": warnings}


def lef_read(level, lef, view):
    detail = (f"{lef}: macro {level} {view['size'][0]:.3f} x {view['size'][1]:.3f} um, {len(view['kinds'])} pins, "
              f"obstructions on {len(view['obstructions'])} layers, {view['warnings']} warnings")
    return True, detail


def lef_pins(level, ports, view):
    signals = {name for name, (signal, _) in view["kinds"].items() if signal not in ("POWER", "GROUND")}
    missing = set(ports) - signals
    extra = signals - set(ports)
    turned = {name for name in set(ports) & signals if view["kinds"][name][1] != ports[name]}
    empty = {name for name in set(ports) & signals if not view["pins"].get(name)}
    problems = []
    if missing:
        problems.append(f"{len(missing)} ports without a pin: {listed(missing)}")
    if extra:
        problems.append(f"{len(extra)} pins without a port: {listed(extra)}")
    if turned:
        problems.append(f"{len(turned)} of another direction: {listed(turned)}")
    if empty:
        problems.append(f"{len(empty)} pins without a shape: {listed(empty)}")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(ports)} netlist ports, each a pin of its direction"


def lef_sides(level, ports, view):
    width, height = view["size"]
    wrong = []
    counted = collections.Counter()
    for port in ports:
        side, layers = expected(level, port)
        for layer, box in view["pins"].get(port, []):
            touched = edges(box, width, height)
            if layer not in layers or side not in touched:
                wrong.append(f"{port} on {layer} {'/'.join(sorted(touched)) or 'inside'}, not {side} on {'/'.join(sorted(layers))}")
                break
        else:
            counted[side] += 1
    if wrong:
        return False, f"{len(wrong)} pins off their side or layer: {'; '.join(wrong[:4])}"
    return True, "every pin on its side and layer (" + ", ".join(f"{side} {count}" for side, count in sorted(counted.items())) + ")"


def lef_supply(level, view):
    layer = RULES[level]["supply"]
    problems = []
    shapes = 0
    for net, use in SUPPLIES.items():
        if net not in view["kinds"]:
            problems.append(f"no {net} pin")
            continue
        if view["kinds"][net][0] != use:
            problems.append(f"{net} is {view['kinds'][net][0]}, not {use}")
        layers = {found for found, _ in view["pins"].get(net, [])}
        if layers != {layer}:
            problems.append(f"{net} on {'/'.join(sorted(layers)) or 'no layer'}, not {layer}")
        shapes += len(view["pins"].get(net, []))
    if problems:
        return False, "; ".join(problems)
    return True, f"VDD and VSS on {layer} only ({shapes} shapes)"


# Liberty, read back by OpenSTA: every corner's cell with the netlist's ports
def liberty(level, ports, libs, work):
    dump = work / f"{level}.lib_pins.tsv"
    log = work / f"{level}.lib_pins.log"
    if dump.exists():
        dump.unlink()
    environment = dict(os.environ, CHECK_LIBS=" ".join(libs), CHECK_MACRO=level, CHECK_OUT=str(dump))
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-exit", "scripts/handoff/lib_pins.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    if status != 0 or errors or not dump.exists():
        return False, f"sta exit {status}, {errors[0] if errors else 'no pin dump'} (see {log})"
    found = {lib: {} for lib in libs}
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "pin":
            found[fields[1]][fields[2]] = fields[3]
        elif fields[0] != "library":
            return False, f"unparsed line in {dump}: {line}"
    wanted = {name: {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}[direction] for name, direction in ports.items()}
    problems = []
    for lib, pins in found.items():
        signals = {name: direction for name, direction in pins.items() if name not in SUPPLIES}
        missing = set(wanted) - set(signals)
        extra = set(signals) - set(wanted)
        turned = {name for name in set(wanted) & set(signals) if wanted[name] != signals[name]}
        if missing or extra or turned:
            problems.append(f"{pathlib.Path(lib).name}: {len(missing)} ports missing ({listed(missing, 2)}), "
                            f"{len(extra)} pins without a port ({listed(extra, 2)}), {len(turned)} of another direction")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(libs)} corners, each with the {len(wanted)} ports of the netlist in their directions"


# SPEF and netlist against what sign-off extracted and exported from the same database
def signoff_match(level, spef, netlist, signoff):
    problems = []
    for corner in ("SS", "TT", "FF"):
        theirs = pathlib.Path(signoff) / "parasitics" / f"{corner}.spef"
        if not theirs.exists():
            problems.append(f"no {theirs}")
            continue
        with open(spef) as mine, open(theirs) as other:
            for number, (line, their_line) in enumerate(zip(mine, other), 1):
                if line != their_line and not (line.startswith("*DATE") and their_line.startswith("*DATE")):
                    problems.append(f"SPEF differs from sign-off's {corner} at line {number}")
                    break
            else:
                if mine.readline() or other.readline():
                    problems.append(f"SPEF and sign-off's {corner} differ in length")
    exported = pathlib.Path(signoff) / "layout" / "final.v"
    if not exported.exists():
        problems.append(f"no {exported}")
    elif pathlib.Path(netlist).read_bytes() != exported.read_bytes():
        problems.append(f"netlist differs from sign-off's {exported.name}")
    if problems:
        return False, "; ".join(problems)
    return True, f"SPEF as sign-off's SS, TT and FF extraction (date aside), netlist as its final.v, in {signoff}"


# GDS, read back by KLayout
def read_gds(level, gds):
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ValueError(f"top cells {tops}, not {level}")
    return layout


def layer_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return cell.shapes(index) if index is not None else None


def gds_die(layout, cell):
    shapes = layer_shapes(layout, cell, *DIE)
    if shapes is None or shapes.is_empty():
        raise ValueError("no die area shape on 235/0")
    box = kdb.Box()
    for shape in shapes.each():
        box += shape.bbox()
    return box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu


def gds_read(level, gds, layout, view):
    top = layout.cell(level)
    die = gds_die(layout, top)
    width, height = die[2] - die[0], die[3] - die[1]
    detail = f"{gds}: top cell {level}, die {width:.3f} x {height:.3f} um, {layout.cells()} cells"
    if abs(die[0]) > TOLERANCE or abs(die[1]) > TOLERANCE:
        return False, detail + f", die origin at {die[0]:.3f} {die[1]:.3f}"
    if view and (abs(width - view["size"][0]) > TOLERANCE or abs(height - view["size"][1]) > TOLERANCE):
        return False, detail + f", LEF size {view['size'][0]:.3f} x {view['size'][1]:.3f}"
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        detail += f", empty cells {listed(empty)}"
    return True, detail


def cell_summary(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = collections.Counter(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return shapes, children


# The tile's layout inside the top's GDS against the tile's own GDS, cell for cell
def gds_tile(layout, tile_gds):
    tile = layout.cell("cayenne_tile")
    if tile is None or tile.is_empty():
        return False, "no cayenne_tile layout in the top's GDS"
    top = layout.cell("cayenne_top")
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == tile.cell_index())
    own = kdb.Layout()
    own.read(str(tile_gds))
    own_top = own.cell("cayenne_tile")
    if own_top is None:
        return False, f"no cayenne_tile cell in {tile_gds}"
    different = []
    for index in own_top.called_cells() + [own_top.cell_index()]:
        name = own.cell(index).name
        inside = layout.cell(name)
        if inside is None:
            different.append(f"{name} missing")
        elif cell_summary(own, own.cell(index)) != cell_summary(layout, inside):
            different.append(f"{name} differs")
    if placed != 8 or different:
        return False, f"{placed} tiles placed (8 expected); {len(different)} cells unlike {tile_gds}: {listed(different)}"
    return True, f"8 tiles placed, their layout cell for cell that of {tile_gds} ({len(own_top.called_cells()) + 1} cells)"


def gds_labels(layout, cell):
    labels = collections.defaultdict(list)
    for metal, number in GDS_METALS.items():
        shapes = layer_shapes(layout, cell, number, LABEL)
        if shapes is None:
            continue
        for shape in shapes.each():
            if shape.is_text():
                text = shape.dtext
                labels[text.string].append((metal, text.x, text.y))
    return labels


def pin_boxes_at(layout, cell, metal, x, y):
    index = layout.find_layer(GDS_METALS[metal], PIN)
    if index is None:
        return []
    probe = kdb.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001).to_itype(layout.dbu)
    found = []
    for shape in cell.shapes(index).each_overlapping(probe):
        box = shape.bbox()
        found.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    return found


def gds_pins(level, ports, layout):
    top = layout.cell(level)
    die = gds_die(layout, top)
    width, height = die[2], die[3]
    labels = gds_labels(layout, top)
    wrong = []
    counted = collections.Counter()
    for port in ports:
        side, layers = expected(level, port)
        placed = labels.get(port, [])
        if not placed:
            wrong.append(f"{port} has no label")
            continue
        good = False
        seen = []
        for metal, x, y in placed:
            boxes = pin_boxes_at(layout, top, metal, x, y)
            touched = set().union(*(edges(box, width, height) for box in boxes)) if boxes else set()
            seen.append(f"{metal} {'/'.join(sorted(touched)) or ('inside' if boxes else 'off any pin shape')}")
            if metal in layers and side in touched:
                good = True
        if good:
            counted[side] += 1
        else:
            wrong.append(f"{port} on {', '.join(seen)}, not {side} on {'/'.join(sorted(layers))}")
    extra = set(labels) - set(ports) - set(SUPPLIES)
    problems = []
    if wrong:
        problems.append(f"{len(wrong)} ports off their side or layer: {'; '.join(wrong[:4])}")
    if extra:
        problems.append(f"{len(extra)} labels without a port: {listed(extra)}")
    if problems:
        return False, "; ".join(problems)
    return True, "every port labelled on a pin shape of its side and layer (" + \
        ", ".join(f"{side} {count}" for side, count in sorted(counted.items())) + ")"


def gds_supply(level, layout):
    layer = RULES[level]["supply"]
    top = layout.cell(level)
    labels = gds_labels(layout, top)
    problems = []
    for net in SUPPLIES:
        layers = {metal for metal, _, _ in labels.get(net, [])}
        if layers != {layer}:
            problems.append(f"{net} labelled on {'/'.join(sorted(layers)) or 'no layer'}, not {layer}")
            continue
        covered = [pin_boxes_at(layout, top, metal, x, y) for metal, x, y in labels[net]]
        if not all(covered):
            problems.append(f"{net} label off any {layer} pin shape")
    pins = layer_shapes(layout, top, GDS_METALS[layer], PIN)
    count = pins.size() if pins is not None else 0
    if not count:
        problems.append(f"no pin shape on {layer}")
    if problems:
        return False, "; ".join(problems)
    return True, f"VDD and VSS labelled on {layer} pin shapes ({count} pin shapes on {layer})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the level, one a corner")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--tile-gds", help="the tile's own GDS, whose layout the top's must hold")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    level = args.level
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    ports = None
    try:
        ports = netlist_ports(args.netlist, level)
        record(level, "netlist", True, f"{args.netlist}: {len(ports)} ports")
    except Exception as error:
        record(level, "netlist", False, f"could not read {args.netlist}: {error}")

    view = None
    try:
        view = read_lef(level, pathlib.Path(args.lef).resolve(), work)
    except Exception as error:
        record(level, "lef_read", False, f"could not read {args.lef}: {error}")
    if view:
        run_item(level, "lef_read", lef_read, level, args.lef, view)
        if ports:
            run_item(level, "lef_pins", lef_pins, level, ports, view)
            run_item(level, "lef_sides", lef_sides, level, ports, view)
        run_item(level, "lef_supply", lef_supply, level, view)

    if ports:
        run_item(level, "liberty", liberty, level, ports, args.libs, work)

    run_item(level, "signoff", signoff_match, level, args.spef, args.netlist, args.signoff)

    layout = None
    try:
        layout = read_gds(level, args.gds)
    except Exception as error:
        record(level, "gds_read", False, f"could not read {args.gds}: {error}")
    if layout:
        run_item(level, "gds_read", gds_read, level, args.gds, layout, view)
        if args.tile_gds:
            run_item(level, "gds_tile", gds_tile, layout, args.tile_gds)
        if ports:
            run_item(level, "gds_pins", gds_pins, level, ports, layout)
        run_item(level, "gds_supply", gds_supply, level, layout)

    # Items that could not run at all count as failed.
    wanted = 11 if args.tile_gds else 10
    if len(results) < wanted:
        record(level, "checks", False, f"{len(results)} of {wanted} items ran")
    with open(args.summary, "a") as handle:
        handle.write("\n".join(results) + "\n")
    return 0 if all(line.startswith("PASS") for line in results) else 1


if __name__ == "__main__":
    sys.exit(main())
