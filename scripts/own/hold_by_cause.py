#!/usr/bin/env python3
"""Hold buffers of a tile's final netlist by cause: the input interface whose port they delay, or internal

    python3 scripts/own/hold_by_cause.py NETLIST

NETLIST is one flat module as write_verilog writes it, without the physical-only cells (the
simulation netlist). A hold buffer is a cell that cell_counts.py counts as one (its rule, by master
and by the name that repair_timing -hold gives). From the buffer's input the walk goes back through
buffers and delay cells only: an input port at the end makes the buffer a port buffer of that
port's interface, any other driver makes it internal. An internal buffer whose output reaches, through
buffers and inverters (as the scan path runs), only SI pins of scan cells and scan_out ports lies on a
scan shift path; the other internal buffers are counted apart.

Interfaces come from the input port names. An input named PREFIX_valid makes every input that
starts with PREFIX_ one interface (PREFIX_*); every other input bus or bit is an interface of its own.
"""

import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "handoff"))
from cell_counts import cause_of, count  # noqa: E402
from scan_chains import Level, NetlistError, Reader, expand  # noqa: E402

HOLD = "hold buffers"
INTERNAL = "internal"
SHIFT = "internal, scan shift"
OTHER = "internal, other"
# Same default as cell_counts.py: macros are not cells of the level.
MACROS = {"cayenne_tile", "fakeregfile_64x64"}


class CauseError(Exception):
    pass


def interfaces(module):
    """{input port base name: interface name}, from the port names alone"""
    valid = sorted((port[:-len("_valid")] for port in module.inputs if port.endswith("_valid")),
                   key=len, reverse=True)
    groups = {}
    for port in module.inputs:
        prefix = next((prefix for prefix in valid if port.startswith(prefix + "_")), None)
        groups[port] = f"{prefix}_*" if prefix else port
    return groups


def source(level, instance):
    """Input port bit at the end of the buffer chain before an instance's input A, or None for another driver"""
    net = level.net_of(instance, "A")
    seen = set()
    while True:
        if net is None:
            raise CauseError(f"{instance}: the walk back from its input A reaches an unconnected pin")
        if net in level.input_ports:
            return level.input_ports[net]
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            raise CauseError(f"{instance}: net {net} behind its input A has {len(drivers)} drivers")
        driver, _ = drivers[0]
        if level.kind(driver) != "buffer":
            return None
        if driver in seen:
            raise CauseError(f"{instance}: the buffer chain behind it loops at {driver}")
        seen.add(driver)
        net = level.net_of(driver, "A")


def shift_only(level, instance):
    """True if the instance's output reaches only SI pins of scan cells and scan_out ports"""
    stack = [level.net_of(instance, "Y")]
    seen = set()
    reached = False
    while stack:
        net = stack.pop()
        if net is None:
            raise CauseError(f"{instance}: the walk on from its output Y reaches an unconnected pin")
        if net in seen:
            continue
        seen.add(net)
        for port in level.output_ports.get(net, []):
            if not port.startswith("scan_out"):
                return False
            reached = True
        for load, pin in level.loads.get(net, []):
            kind = level.kind(load)
            if kind in ("buffer", "inverter"):
                stack.append(level.net_of(load, "Y"))
            elif kind == "scan" and pin == "SI":
                reached = True
            else:
                return False
    return reached


def classify(path):
    modules = Reader(path).modules()
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
    module = next(iter(modules.values()))
    if not module.inputs:
        raise CauseError(f"{path}: module {module.name} has no input port")
    level = Level(module)
    groups = interfaces(module)

    ports = Counter()
    for port in module.inputs:
        ports[groups[port]] += len(expand(module, port))
    held_ports = defaultdict(set)
    buffers = Counter()
    masters = Counter()
    for name, (master, _) in module.instances.items():
        if cause_of(master, name) != HOLD:
            continue
        masters[master] += 1
        if level.kind(name) != "buffer" or "A" not in module.instances[name][1]:
            raise CauseError(f"{name} ({master}) counts as a hold buffer but is no buffer with an input A")
        bit = source(level, name)
        if bit is None:
            buffers[SHIFT if shift_only(level, name) else OTHER] += 1
        else:
            group = groups[re.sub(r"\[\d+\]$", "", bit)]
            buffers[group] += 1
            held_ports[group].add(bit)
    if not buffers:
        raise CauseError(f"{path}: no hold buffer found")
    # Delay cells (HB masters) outside the name rule, such as those that insert_buffer names
    # itself, are reported so that a count short by them is seen.
    unnamed = sum(1 for name, (master, _) in module.instances.items()
                  if master.startswith("HB") and cause_of(master, name) != HOLD)
    return module, ports, held_ports, buffers, masters, unnamed


def table(rows, headers, right):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    line = "  ".join("-" * width for width in widths)
    out = [line]
    for values in [headers, None] + rows:
        if values is None:
            out.append(line)
            continue
        out.append("  ".join(value.rjust(width) if column in right else value.ljust(width)
                             for column, (value, width) in enumerate(zip(values, widths))).rstrip())
    out.append(line)
    return "\n".join(out)


def main():
    if len(sys.argv) != 2 or sys.argv[1].startswith("-"):
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        module, ports, held_ports, buffers, masters, unnamed = classify(path)
        _, cells, _ = count(path, MACROS)
    except (NetlistError, CauseError, OSError) as error:
        print(f"hold_by_cause: FAIL {error}", file=sys.stderr)
        return 1
    total = sum(buffers.values())
    if total != cells[HOLD]:
        print(f"hold_by_cause: FAIL {total} hold buffers classified, cell_counts.py counts {cells[HOLD]}",
              file=sys.stderr)
        return 1
    all_cells = sum(cells.values())

    rows = []
    for group in sorted(ports):
        held = buffers[group]
        rows.append([group, str(ports[group]), str(len(held_ports[group])), str(held),
                     f"{100.0 * held / total:.1f}%"])
    port_total = sum(buffers[group] for group in ports)
    rows.append(["all input ports", str(sum(ports.values())),
                 str(sum(len(bits) for bits in held_ports.values())), str(port_total),
                 f"{100.0 * port_total / total:.1f}%"])
    internal = buffers[SHIFT] + buffers[OTHER]
    rows.append([INTERNAL, "", "", str(internal), f"{100.0 * internal / total:.1f}%"])
    for group in (SHIFT, OTHER):
        rows.append([group, "", "", str(buffers[group]), f"{100.0 * buffers[group] / total:.1f}%"])
    rows.append(["total", "", "", str(total), "100.0%"])
    print(f"Hold buffers of {module.name} by cause, from {path}")
    print(table(rows, ["interface", "ports", "ports held", "hold buffers", "share"], {1, 2, 3, 4}))
    print(f"hold buffers {total} of {all_cells} cells ({100.0 * total / all_cells:.1f}%), "
          f"{len(module.outputs)} output ports not counted as sources")
    print("masters: " + ", ".join(f"{master} {number}" for master, number in sorted(masters.items())))
    print(f"delay cells (HB) outside the hold buffer name rule: {unnamed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
