#!/usr/bin/env python3
"""Cells of a final netlist by cause, from their masters and the names the flow gives them"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import NetlistError, Reader  # noqa: E402

# Causes in the order of the table. A cell takes the first that matches its master, then its name.
BY_MASTER = [
    ("scan flops", r"SDF"),
    ("other flops", r"DFF"),
    ("lockup latches", r"DLL|DHL"),
    ("clock gates", r"ICG"),
    ("tie cells", r"TIEHI|TIELO"),
]
BY_NAME = [
    ("clock tree", r"(clkbuf|leaf_delay|register_tree_delay|register_leaf|tile_clock_buffer|tile_delay|tile_pad|"
                   r"sram_clock_buffer|sram_delay|delaybuf)"),
    ("hold buffers", r"hold\d"),
    ("port buffers", r"(input|output)\d"),
    ("repair buffers", r"(place|wire|rebuffer|fanout|load_slew|sram_load_net|split|max_length|max_cap)\d"),
]
ORDER = ["logic"] + [cause for cause, _ in BY_MASTER] + [cause for cause, _ in BY_NAME]


def cause_of(master, name):
    for cause, pattern in BY_MASTER:
        if re.match(pattern, master):
            return cause
    for cause, pattern in BY_NAME:
        if re.match(pattern, name):
            return cause
    return "logic"


def count(path, macros):
    modules = Reader(path).modules()
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
    module = next(iter(modules.values()))
    counts = dict.fromkeys(ORDER, 0)
    held = {}
    for name, (master, _) in module.instances.items():
        if master in macros or re.match(r"(FILLER|FILL|TAP|DECAP)", master):
            held[master] = held.get(master, 0) + 1
            continue
        counts[cause_of(master, name)] += 1
    return module.name, counts, held


def main():
    parser = argparse.ArgumentParser(description="Cells of final netlists by cause")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--macro", action="append", default=["cayenne_tile", "fakeregfile_64x64"])
    arguments = parser.parse_args()

    try:
        results = [count(path, set(arguments.macro)) for path in arguments.netlists]
    except (NetlistError, OSError) as error:
        print(f"cell_counts: FAIL {error}", file=sys.stderr)
        return 1

    print("cause," + ",".join(name for name, _, _ in results))
    for cause in ORDER:
        print(cause + "," + ",".join(str(counts[cause]) for _, counts, _ in results))
    print("total," + ",".join(str(sum(counts.values())) for _, counts, _ in results))
    for name, _, held in results:
        left = ", ".join(f"{master} {number}" for master, number in sorted(held.items()))
        print(f"# {name}: not counted {left or 'nothing'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
