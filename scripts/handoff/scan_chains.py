#!/usr/bin/env python3
"""Scan chains of cayenne_top, cell by cell from scan_in to scan_out, read from the final netlists"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
INVERTING_OUTPUTS = {"QN"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


# Verilog reading

def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{skipped.strip()[:40]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value, match.start()))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"{path}: cannot read the end of the file")
    return found, text


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.items, self.text = tokens(handle.read(), path)
        self.index = 0

    def where(self):
        offset = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.items[index][:2] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: the file ends inside a statement")
        kind, value, _ = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where()}: expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def modules(self):
        found = {}
        while self.index < len(self.items):
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"{self.where()}: expected 'module', found '{value}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        _, name = self.take()
        module = Module(name)
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.where()}: assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            elif kind == "name":
                self.instance(module, value)
            else:
                raise NetlistError(f"{self.where()}: unexpected '{value}'")

    def range(self):
        self.take("[")
        _, msb = self.take()
        self.take(":")
        _, lsb = self.take()
        self.take("]")
        return int(msb), int(lsb)

    def declaration(self, module, direction):
        bits = self.range() if self.peek()[1] == "[" else None
        while True:
            _, name = self.take()
            if bits:
                module.ranges[name] = bits
            if direction == "input":
                module.inputs.append(name)
            elif direction == "output":
                module.outputs.append(name)
            elif direction == "inout":
                raise NetlistError(f"{self.where()}: inout port {name} is not supported")
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.take()
                    return bits
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            raise NetlistError(f"{self.where()}: unsized constant {value}")
        if kind != "name":
            raise NetlistError(f"{self.where()}: expected a net, found '{value}'")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            _, high = self.take()
            if self.peek()[1] == ":":
                self.take()
                _, low = self.take()
                self.take("]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{value}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return expand(module, value)

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.where()}: parameters on instance of {master} are not supported")
        _, name = self.take()
        if name in module.instances:
            raise NetlistError(f"{self.where()}: instance {name} declared twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            _, pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] != ")":
                raise NetlistError(f"{self.where()}: positional connections on {name} are not supported")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def constant_bits(value):
    width, _, digits = value.partition("'")
    base = digits.lstrip("sS")[0].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        raise NetlistError(f"constant {value} is not binary")
    width = int(width) if width else len(digits)
    return [f"constant {bit}" for bit in digits.rjust(width, "0")[-width:]]


def expand(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# Connectivity of one module, bit by bit

class Level:
    def __init__(self, module, tile_module=None):
        self.module = module
        self.tile_module = tile_module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.input_ports = {self.find(bit): bit for port in module.inputs for bit in expand(module, port)}
        self.output_ports = defaultdict(list)
        for port in module.outputs:
            for bit in expand(module, port):
                self.output_ports[self.find(bit)].append(bit)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_nets = {}
        for name, (master, pins) in module.instances.items():
            ports = self.tile_ports(master)
            for pin, bits in pins.items():
                if ports is not None:
                    names = expand(tile_module, pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{name}.{pin}: {len(bits)} bits on a port of {len(names)}")
                    outputs = set(tile_module.outputs)
                    for port_bit, net in zip(names, bits):
                        self.connect(name, port_bit, net, pin in outputs)
                else:
                    # Bus pins of library macros are named from the most significant bit down.
                    names = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                    for pin_bit, net in zip(names, bits):
                        self.connect(name, pin_bit, net, pin in OUTPUT_PINS)

    def tile_ports(self, master):
        if self.tile_module is not None and master == self.tile_module.name:
            return self.tile_module
        return None

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def connect(self, instance, pin, net, output):
        net = self.find(net)
        self.pin_nets[(instance, pin)] = net
        (self.drivers if output else self.loads)[net].append((instance, pin))

    def master(self, instance):
        return self.module.instances[instance][0]

    def net_of(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def is_tile(self, instance):
        return self.tile_module is not None and self.master(instance) == self.tile_module.name

    def kind(self, instance):
        if self.is_tile(instance):
            return "tile"
        master = self.master(instance)
        pins = self.module.instances[instance][1]
        if "SI" in pins and "SE" in pins:
            return "scan"
        if re.match(r"DLL|DHL", master):
            return "latch"
        if re.match(r"(BUF|HB)", master):
            return "buffer"
        if re.match(r"INV", master):
            return "inverter"
        if re.match(r"ICG", master):
            return "gate"
        return "logic"

    def scan_output(self, instance):
        pins = self.module.instances[instance][1]
        for pin in ("QN", "Q"):
            if pins.get(pin):
                return pin
        return None


# Chain tracing

def scan_sinks(level, net, seen=None):
    """Scan-path loads reached from a net through buffers and inverters, with the inverters passed"""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for port in level.output_ports.get(net, []):
        if port.startswith("scan_out["):
            found.append((("port", port), []))
    for instance, pin in level.loads.get(net, []):
        kind = level.kind(instance)
        if kind == "scan" and pin == "SI":
            found.append((("cell", instance), []))
        elif kind == "latch" and pin == "D":
            found.append((("cell", instance), []))
        elif kind == "tile" and pin.startswith("scan_in["):
            found.append((("tile", instance, pin), []))
        elif kind in ("buffer", "inverter") and pin == "A":
            output = level.net_of(instance, "Y")
            if output is None:
                continue
            for sink, inverters in scan_sinks(level, output, seen):
                found.append((sink, ([instance] if kind == "inverter" else []) + inverters))
    return found


def next_sink(level, net, where):
    if net is None:
        raise ChainError(f"{where} drives no net: chain broken")
    sinks = scan_sinks(level, net)
    if not sinks:
        raise ChainError(f"{where} reaches no scan input, lockup latch or scan_out port: chain broken")
    if len(sinks) > 1:
        names = ", ".join(describe(sink) for sink, _ in sinks[:4])
        raise ChainError(f"{where} reaches {len(sinks)} scan inputs ({names}): chain ambiguous")
    return sinks[0]


def describe(sink):
    if sink[0] == "port":
        return sink[1]
    if sink[0] == "tile":
        return f"{sink[1]}/{sink[2]}"
    return sink[1]


def clock_root(level, net, depth=0):
    """Port behind a clock net, through buffers, inverters and clock gates"""
    if depth > 64:
        return None
    if net in level.input_ports:
        return ("port", level.input_ports[net])
    drivers = level.drivers.get(net, [])
    if len(drivers) != 1:
        return None
    instance, pin = drivers[0]
    kind = level.kind(instance)
    if kind in ("buffer", "inverter"):
        return clock_root(level, level.net_of(instance, "A"), depth + 1)
    if kind == "gate":
        return clock_root(level, level.net_of(instance, "CLK"), depth + 1)
    return None


class Tracer:
    def __init__(self, top, tile):
        self.top = top
        self.tile = tile
        self.tile_chains = {}
        self.clocks = {}

    def top_clock(self, net):
        if net not in self.clocks:
            root = clock_root(self.top, net)
            self.clocks[net] = root[1] if root else None
        return self.clocks[net]

    def element(self, level, instance, tile_instance):
        kind = level.kind(instance)
        master = level.master(instance)
        clock_net = level.net_of(instance, "CLK")
        if tile_instance is None:
            clock = self.top_clock(clock_net) if clock_net else None
            name = instance
        else:
            root = clock_root(level, clock_net) if clock_net else None
            clock = None
            if root:
                clock = self.top_clock(self.top.net_of(tile_instance, root[1]))
            name = f"{tile_instance}/{instance}"
        if clock is None:
            raise ChainError(f"{name}: no clock port found behind its clock pin")
        if kind == "scan":
            output = level.scan_output(instance)
            inverting = output in INVERTING_OUTPUTS
            role = "scan"
        else:
            output = "Q"
            inverting = False
            role = "lockup"
        return {"kind": role, "instance": name, "master": master, "tile": tile_instance or "",
                "clock": clock, "inverting": inverting, "output": output,
                "transparent": "low" if master.startswith("DLL") else ("high" if role == "lockup" else "")}

    def inside_tile(self, port):
        """The tile's own chain from one of its scan_in bits, as cell names and the scan_out bit it leaves by"""
        if port in self.tile_chains:
            return self.tile_chains[port]
        level = self.tile
        net = level.find(port)
        steps = []
        visited = set()
        where = f"{level.module.name}/{port}"
        while True:
            sink, inverters = next_sink(level, net, where)
            steps.extend(("inverter", name) for name in inverters)
            if sink[0] == "port":
                result = (steps, sink[1])
                self.tile_chains[port] = result
                return result
            if sink[0] != "cell":
                raise ChainError(f"{where} reaches {describe(sink)} inside the tile: chain broken")
            instance = sink[1]
            if instance in visited:
                raise ChainError(f"{level.module.name}/{instance} is reached twice from {port}: chain loops")
            visited.add(instance)
            steps.append(("cell", instance))
            output = level.scan_output(instance) if level.kind(instance) == "scan" else "Q"
            net = level.net_of(instance, output) if output else None
            where = f"{level.module.name}/{instance}"

    def chain(self, port):
        top = self.top
        net = top.find(port)
        elements = []
        where = port
        visited = set()
        while True:
            sink, inverters = next_sink(top, net, where)
            elements.extend(self.inverter(top, name, None) for name in inverters)
            if sink[0] == "port":
                return elements, sink[1]
            if sink[0] == "tile":
                tile_instance, tile_port = sink[1], sink[2]
                if (tile_instance, tile_port) in visited:
                    raise ChainError(f"{tile_instance}/{tile_port} is reached twice from {port}: chain loops")
                visited.add((tile_instance, tile_port))
                steps, exit_port = self.inside_tile(tile_port)
                for step, name in steps:
                    if step == "inverter":
                        elements.append(self.inverter(self.tile, name, tile_instance))
                    else:
                        elements.append(self.element(self.tile, name, tile_instance))
                net = top.net_of(tile_instance, exit_port)
                where = f"{tile_instance}/{exit_port}"
                continue
            instance = sink[1]
            if instance in visited:
                raise ChainError(f"{instance} is reached twice from {port}: chain loops")
            visited.add(instance)
            elements.append(self.element(top, instance, None))
            net = top.net_of(instance, elements[-1]["output"])
            where = instance

    def inverter(self, level, instance, tile_instance):
        name = instance if tile_instance is None else f"{tile_instance}/{instance}"
        return {"kind": "inverter", "instance": name, "master": level.master(instance), "tile": tile_instance or "",
                "clock": "", "inverting": True, "output": "Y", "transparent": ""}


# Reports

def annotate(elements):
    """Positions from scan_in, the order bits leave, and each scan cell's polarity at scan_in and scan_out"""
    length = sum(1 for element in elements if element["kind"] == "scan")
    before = 0
    position = 0
    total = sum(1 for element in elements if element["inverting"])
    for element in elements:
        if element["kind"] == "scan":
            position += 1
            element["position"] = position
            element["out_bit"] = length - position + 1
            element["load"] = "inverted" if before % 2 else "true"
            element["unload"] = "inverted" if (total - before) % 2 else "true"
        else:
            element["position"] = ""
            element["out_bit"] = ""
            element["load"] = ""
            element["unload"] = ""
        if element["inverting"]:
            before += 1
    return length, "inverted" if total % 2 else "true"


def unit_of(element):
    if element["tile"]:
        return element["tile"]
    match = re.match(r"(u_[A-Za-z]+\d*)[.\[]", element["instance"])
    return match.group(1) if match else "top"


def in_order(values):
    seen = []
    for value in values:
        if value not in seen:
            seen.append(value)
    return seen


def port_index(port):
    return int(re.search(r"\[(\d+)\]", port).group(1))


def write_reports(out, chains):
    os.makedirs(os.path.join(out, "chains"), exist_ok=True)
    rows = []
    lockups = []
    for port, elements, exit_port in chains:
        index = port_index(port)
        length, flush = annotate(elements)
        with open(os.path.join(out, "chains", f"chain_{index:03d}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["position", "out_bit", "kind", "instance", "master", "tile", "clock",
                             "load", "unload", "transparent"])
            for element in elements:
                writer.writerow([element[key] for key in ("position", "out_bit", "kind", "instance", "master",
                                                           "tile", "clock", "load", "unload", "transparent")])
        scan = [element for element in elements if element["kind"] == "scan"]
        latches = [element for element in elements if element["kind"] == "lockup"]
        for place, element in enumerate(elements):
            if element["kind"] != "lockup":
                continue
            earlier = [other for other in elements[:place] if other["kind"] == "scan"]
            later = [other for other in elements[place + 1:] if other["kind"] == "scan"]
            lockups.append([index, element["instance"], element["master"], element["clock"],
                            element["transparent"],
                            earlier[-1]["instance"] if earlier else port,
                            earlier[-1]["clock"] if earlier else "",
                            later[0]["instance"] if later else exit_port,
                            later[0]["clock"] if later else "",
                            len(earlier)])
        places = [row[-1] for row in lockups if row[0] == index]
        rows.append({"chain": index, "scan_in": port, "scan_out": exit_port, "cells": length,
                     "lockups": len(latches),
                     "lockup_after": " ".join("end" if place == length else str(place) for place in places),
                     "tiles": " ".join(in_order(element["tile"] for element in scan if element["tile"])) or "none",
                     "units": " ".join(in_order(unit_of(element) for element in scan)),
                     "clocks": " ".join(in_order(element["clock"] for element in scan)),
                     "inverters": sum(1 for element in elements if element["kind"] == "inverter"),
                     "flush": flush,
                     "first_out": scan[-1]["instance"] if scan else ""})

    fields = ["chain", "scan_in", "scan_out", "cells", "lockups", "lockup_after", "tiles", "units", "clocks",
              "inverters", "flush", "first_out"]
    with open(os.path.join(out, "summary.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    with open(os.path.join(out, "lockups.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "instance", "master", "clock", "transparent", "after", "after_clock",
                         "before", "before_clock", "scan_cells_before"])
        writer.writerows(lockups)
    write_table(os.path.join(out, "summary.rst"), rows)
    return rows


def write_table(path, rows):
    # RST simple table, one line a chain
    headers = ["Chain", "scan_in", "scan_out", "Cells", "Lockups", "Lockup after cell", "Clocks",
               "Tile or top units", "Flush"]
    lines = [[str(row["chain"]), row["scan_in"], row["scan_out"], str(row["cells"]), str(row["lockups"]),
              row["lockup_after"].replace(" ", ", ") or "none", row["clocks"].replace(" ", ", "),
              (row["tiles"] if row["tiles"] != "none" else row["units"]).replace(" ", ", "), row["flush"]]
             for row in rows]
    widths = [max(len(headers[column]), *(len(line[column]) for line in lines)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write(rule + "\n")
        handle.write("  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for line in lines:
            handle.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        handle.write(rule + "\n")


# Whole design

def read_module(path, skip=None):
    modules = Reader(path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    for module in modules.values():
        if module.name != skip and "scan_in" in module.inputs and "scan_out" in module.outputs:
            return module
    raise NetlistError(f"{path}: no module with scan_in and scan_out ports")


def all_scan_cells(level):
    return [name for name in level.module.instances if level.kind(name) in ("scan", "latch")]


def trace(top_path, tile_path):
    tile_module = read_module(tile_path)
    top_module = read_module(top_path, skip=tile_module.name)
    top = Level(top_module, tile_module)
    tile = Level(tile_module)
    tiles = [name for name in top_module.instances if top.is_tile(name)]
    if not tiles:
        raise NetlistError(f"{top_path}: no instance of {tile_module.name}")

    tracer = Tracer(top, tile)
    chains = []
    reached = {}
    for port in sorted(expand(top_module, "scan_in"), key=port_index):
        elements, exit_port = tracer.chain(port)
        for element in elements:
            if element["kind"] == "inverter":
                continue
            if element["instance"] in reached:
                raise ChainError(f"{element['instance']} lies on the chains from {reached[element['instance']]} "
                                 f"and {port}: chains ambiguous")
            reached[element["instance"]] = port
        chains.append((port, elements, exit_port))

    ends = defaultdict(list)
    for port, _, exit_port in chains:
        ends[exit_port].append(port)
    for exit_port, ports in ends.items():
        if len(ports) > 1:
            raise ChainError(f"{exit_port} ends the chains from {', '.join(ports)}: chains ambiguous")
    missing = [port for port in expand(top_module, "scan_out") if port not in ends]
    if missing:
        raise ChainError(f"no chain reaches {', '.join(missing[:4])}: chain broken")

    expected = set(all_scan_cells(top))
    expected.update(f"{name}/{cell}" for name in tiles for cell in all_scan_cells(tile))
    stray = sorted(expected - set(reached))
    if stray:
        raise ChainError(f"{len(stray)} scan cells or lockup latches lie on no chain from a scan_in port "
                         f"(first {', '.join(stray[:3])}): chain broken")
    return chains, tiles


def main():
    parser = argparse.ArgumentParser(description="Scan chains of cayenne_top from its final netlists")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains, tiles = trace(arguments.top_netlist, arguments.tile_netlist)
    except (NetlistError, ChainError, OSError) as error:
        print(f"scan_chains: FAIL {error}", file=sys.stderr)
        return 1
    rows = write_reports(arguments.out, chains)
    cells = sum(row["cells"] for row in rows)
    latches = sum(row["lockups"] for row in rows)
    lengths = sorted(row["cells"] for row in rows)
    print(f"scan_chains: PASS {len(rows)} chains, {cells} scan cells, {latches} lockup latches, "
          f"{len(tiles)} tiles, lengths {lengths[0]} to {lengths[-1]}; written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
