#!/usr/bin/env python3
"""Worst slack of each port group of cayenne_top against its budget, from sign-off's timing tables

Reads the per-path table (sta.tsv) that `signoff run` leaves for each mode and corner under
build/signoff/cayenne_top/timing/MODE/CORNER and prints, for every port group of the integration
notes, the worst setup slack at SS and hold slack at FF in func (shift for the scan ports), as
an RST list table. A group with no timed path is an error, not a blank.

Sign-off's table holds the worst path of each endpoint. For a port whose paths end at pins of a
tile or at output ports this is every path of the port; for an input that reaches registers of
the top (APB, TAP, scan_in) a path is listed only where it is its register's worst, so that the
figure of such a group can be later than the true worst, and 'not timed' can mean 'not listed'.
"""

import argparse
import os
import re
import sys

# Group name, port pattern, direction. An input's paths start at the port, an output's end there.
GROUPS = [
    ("Inject inputs (*estimate*)", r"stop\d_inj_(req|rsp)_(valid|data|dest|tag)(\[\d+\])?$", "input", "func"),
    ("Inject ready (*estimate*)", r"stop\d_inj_(req|rsp)_ready$", "output", "func"),
    ("Eject ready (*estimate*)", r"stop\d_ej_(req|rsp)_ready$", "input", "func"),
    ("Eject outputs (*estimate*)", r"stop\d_ej_(req|rsp)_(valid|data|src|tag)(\[\d+\])?$", "output", "func"),
    ("APB inputs", r"apb_(paddr|penable|psel|pwdata|pwrite)(\[\d+\])?$", "input", "func"),
    ("APB outputs", r"apb_(prdata|pready|pslverr)(\[\d+\])?$", "output", "func"),
    ("``tap_tms``", r"tap_tms$", "input", "func"),
    ("``tap_tdi``", r"tap_tdi$", "input", "func"),
    ("``tap_tdo``", r"tap_tdo$", "output", "func"),
    ("``scan_in`` (``shift``)", r"scan_in(\[\d+\])?$", "input", "shift"),
    ("``scan_out`` (``shift``)", r"scan_out(\[\d+\])?$", "output", "shift"),
]


def worst(path, check):
    """Worst slack per port of one table: {port: slack in ps}, for check 'max' or 'min'"""
    if not os.path.isfile(path):
        sys.exit(f"port_slacks: {path} is missing")
    best = {}
    rows = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != check:
                continue
            if len(fields) < 7:
                sys.exit(f"port_slacks: unparsed slack line in {path}: {line.strip()}")
            rows += 1
            slack = float(fields[4]) * 1000.0
            for pin in (fields[5], fields[6]):
                if "/" not in pin:
                    best[pin] = min(best.get(pin, slack), slack)
    if rows == 0:
        sys.exit(f"port_slacks: no {check} slack line in {path}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="sign-off's timing folder of cayenne_top")
    args = parser.parse_args()

    tables = {}
    print(".. list-table::\n   :header-rows: 1\n   :widths: 40 30 30\n")
    print("   * - Ports\n     - Setup at SS (ps)\n     - Hold at FF (ps)")
    for name, pattern, _direction, mode in GROUPS:
        cells = []
        for corner, check in (("SS", "max"), ("FF", "min")):
            key = (mode, corner, check)
            if key not in tables:
                tables[key] = worst(os.path.join(args.timing, mode, corner, "sta.tsv"), check)
            slacks = [s for port, s in tables[key].items() if re.match(pattern, port)]
            cells.append(f"{min(slacks):+,.1f}" if slacks else "not timed")
        if cells == ["not timed", "not timed"]:
            sys.exit(f"port_slacks: no timed path at any port of {name}")
        print(f"   * - {name}\n     - {cells[0]}\n     - {cells[1]}")


if __name__ == "__main__":
    main()
