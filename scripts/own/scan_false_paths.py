#!/usr/bin/env python3
"""usage: scan_false_paths.py LEVEL BOXES.json FREE.json CASE=CONSTANT.json..."""

import json
import re
import sys
from collections import defaultdict, deque

SEQUENTIAL = re.compile(r'^\$_?(.*dff.*|.*dlatch.*|.*DFF.*|.*DLATCH.*|sr|_SR_.*|ff|_FF_|aldff.*)$')
REPEATER = re.compile(r'^(BUF|HB|INV)')
LOCKUP = re.compile(r'^DLL')
SCAN_CELL = re.compile(r'^SDF')


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design['modules']:
            raise SystemExit(f'no module {top} in {path}')
        module = design['modules'][top]
        self.ports = module['ports']
        self.cells = module['cells']
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.port_loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == 'output':
                        self.drivers[bit].append((name, pin, index))
                    else:
                        self.loads[bit].append((name, pin, index))
        for name, port in self.ports.items():
            if port['direction'] == 'output':
                for index, bit in enumerate(port['bits']):
                    if not isinstance(bit, str):
                        self.port_loads[bit].append((name, index))

    def port_bits(self, name):
        if name not in self.ports:
            return []
        return self.ports[name]['bits']

    def kind(self, cell):
        kind = self.cells[cell]['type']
        if SEQUENTIAL.match(kind):
            return 'register'
        if kind.startswith('$'):
            return 'logic'
        return 'box'

    def outputs(self, cell):
        directions = self.cells[cell].get('port_directions', {})
        bits = []
        for pin, connected in self.cells[cell]['connections'].items():
            if directions.get(pin) == 'output':
                bits.extend(bit for bit in connected if not isinstance(bit, str))
        return bits

    def forward(self, start_bits):
        """Register pins, box pins and output ports reached from the bits through logic."""
        seen = set()
        queue = deque(bit for bit in start_bits if not isinstance(bit, str))
        reached = []
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            for port, index in self.port_loads.get(bit, []):
                reached.append(('port', port, index, bit))
            for cell, pin, index in self.loads.get(bit, []):
                kind = self.kind(cell)
                if kind == 'logic':
                    queue.extend(self.outputs(cell))
                else:
                    reached.append((kind, cell, f'{pin}[{index}]', self.cells[cell]['type'],
                                    self.cells[cell]['connections'][pin][index]))
        return reached, seen

    def depends(self, bit, sources, cone):
        """Whether the bit's function of the cone's logic changes with any source bit.

        Every bit outside the forward cone of the sources is independent of them and is taken
        as a free variable, so a function that holds for all of their values holds in the
        design. Returns True, False, or a reason why it was not decided."""
        variables = []
        cells = {}
        stack = [bit]
        visited = set()
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in visited:
                continue
            visited.add(current)
            if current in sources or current not in cone:
                variables.append(current)
                continue
            drivers = self.drivers.get(current, [])
            if len(drivers) != 1:
                return f'{len(drivers)} drivers on a net of the cone'
            cell = drivers[0][0]
            kind = self.cells[cell]['type']
            if kind not in GATES:
                return f'cell {cell} of type {kind} in the cone'
            cells[current] = drivers[0]
            for pin, connected in self.cells[cell]['connections'].items():
                if self.cells[cell]['port_directions'].get(pin) == 'input':
                    stack.extend(connected)
        if not any(variable in sources for variable in variables):
            return False
        if len(variables) > 20:
            return f'{len(variables)} inputs in the cone'

        def value(current, assignment, memo):
            if current == '0' or current == '1':
                return int(current)
            if isinstance(current, str):
                raise ValueError(f'undefined bit {current}')
            if current in assignment:
                return assignment[current]
            if current in memo:
                return memo[current]
            cell, _, index = cells[current]
            connections = self.cells[cell]['connections']

            def pin(name):
                bits = connections[name]
                return value(bits[index] if len(bits) > 1 else bits[0], assignment, memo)

            memo[current] = GATES[self.cells[cell]['type']](pin)
            return memo[current]

        free = [variable for variable in variables if variable not in sources]
        inputs = [variable for variable in variables if variable in sources]
        for pattern in range(1 << len(free)):
            assignment = {variable: (pattern >> position) & 1 for position, variable in enumerate(free)}
            results = set()
            for source_pattern in range(1 << len(inputs)):
                assignment.update({variable: (source_pattern >> position) & 1 for position, variable in enumerate(inputs)})
                try:
                    results.add(value(bit, assignment, {}))
                except ValueError as error:
                    return str(error)
            if len(results) > 1:
                return True
        return False


GATES = {
    '$and': lambda pin: pin('A') & pin('B'),
    '$or': lambda pin: pin('A') | pin('B'),
    '$xor': lambda pin: pin('A') ^ pin('B'),
    '$xnor': lambda pin: 1 - (pin('A') ^ pin('B')),
    '$not': lambda pin: 1 - pin('A'),
    '$mux': lambda pin: pin('B') if pin('S') else pin('A'),
    '$_AND_': lambda pin: pin('A') & pin('B'),
    '$_OR_': lambda pin: pin('A') | pin('B'),
    '$_XOR_': lambda pin: pin('A') ^ pin('B'),
    '$_NOT_': lambda pin: 1 - pin('A'),
    '$_MUX_': lambda pin: pin('B') if pin('S') else pin('A'),
}


def label(item):
    if item[0] == 'port':
        return f'output port {item[1]}[{item[2]}]'
    return f'{item[0]} {item[1]} pin {item[2]} ({item[3]})'


def capture_part(level, free_path, cases):
    """No register or box pin is reached from scan_in once scan_en is at 0."""
    lines = []
    failed = False
    free = Netlist(free_path, level)
    scan_in = free.port_bits('scan_in')
    if not scan_in:
        return False, [f'FAIL {level}: no scan_in port']
    chained = 0
    for index, bit in enumerate(scan_in):
        reached = [item for item in free.forward([bit])[0] if item[0] in ('register', 'box')]
        if reached:
            chained += 1
        else:
            lines.append(f'FAIL {level}: scan_in[{index}] reaches no register even with scan_en free, so the netlist has no chain there')
            failed = True
    lines.append(f'{level}: {chained} of {len(scan_in)} scan inputs reach a chain with scan_en free')

    for case, path in cases:
        netlist = Netlist(path, level)
        scan_in = [bit for bit in netlist.port_bits('scan_in') if not isinstance(bit, str)]
        reached, cone = netlist.forward(scan_in)
        sources = set(scan_in)
        allowed = 0
        masked = 0
        wrong = []
        for item in reached:
            # A tile's own scan inputs are dead under the same scan_en, by the tile's proof.
            if item[0] == 'box' and item[3] == 'cayenne_tile' and item[2].startswith('scan_in['):
                allowed += 1
                continue
            verdict = netlist.depends(item[-1], sources, cone)
            if verdict is False:
                masked += 1
            elif verdict is True:
                wrong.append(f'scan_in reaches {label(item)} and changes it')
            else:
                wrong.append(f'scan_in reaches {label(item)}, not decided: {verdict}')
        tiles_enabled = []
        for name, cell in netlist.cells.items():
            if cell['type'] == 'cayenne_tile':
                enable = cell['connections'].get('scan_en', [])
                if enable != ['0']:
                    tiles_enabled.append(name)
        for line in wrong[:20]:
            lines.append(f'FAIL {level} {case}: {line}')
        if len(wrong) > 20:
            lines.append(f'FAIL {level} {case}: {len(wrong) - 20} more pins')
        for name in tiles_enabled[:8]:
            lines.append(f'FAIL {level} {case}: tile {name} sees a scan_en that is not constant 0')
        if wrong or tiles_enabled:
            failed = True
        else:
            note = f', {allowed} tile scan inputs with the tile at scan_en 0' if allowed else ''
            lines.append(f'{level} {case}: no register, memory or output depends on the {len(scan_in)} scan inputs '
                         f'({masked} register pins in their cone, each proved independent of them{note})')
    return not failed, lines


def scan_out_part(level, boxes_path):
    """No cell reads a scan output port, and a chain end that only scan uses is private too."""
    netlist = Netlist(boxes_path, level)
    scan_out = netlist.port_bits('scan_out')
    if not scan_out:
        return False, [f'FAIL {level}: no scan_out port']
    lines = []
    failed = False
    sources = defaultdict(int)
    shared_chains = []
    for index, bit in enumerate(scan_out):
        name = f'scan_out[{index}]'
        if isinstance(bit, str):
            lines.append(f'FAIL {level}: {name} is tied to {bit}, not driven by a chain')
            failed = True
            continue
        stage = bit
        previous = None
        shared = []
        source = None
        for depth in range(64):
            sinks = [f'{cell}/{pin}' for cell, pin, _ in netlist.loads.get(stage, []) if f'{cell}/{pin}' != previous]
            ports = [f'{port}[{i}]' for port, i in netlist.port_loads.get(stage, []) if f'{port}[{i}]' != name]
            drivers = netlist.drivers.get(stage, [])
            if len(drivers) != 1:
                lines.append(f'FAIL {level}: {name} has {len(drivers)} drivers on a net behind it')
                break
            if depth == 0 and sinks + ports:
                lines.append(f'FAIL {level}: {name} is read by {", ".join((sinks + ports)[:4])} on the port net')
                break
            shared.extend(sinks + ports)
            cell, pin, _ = drivers[0]
            kind = netlist.cells[cell]['type']
            if REPEATER.match(kind):
                previous = f'{cell}/A'
                inputs = netlist.cells[cell]['connections'].get('A', [])
                if len(inputs) != 1 or isinstance(inputs[0], str):
                    lines.append(f'FAIL {level}: {name} ends at repeater {cell} with input {inputs}')
                    break
                stage = inputs[0]
                continue
            if kind == 'cayenne_tile' and pin == 'scan_out' or LOCKUP.match(kind):
                if shared:
                    lines.append(f'FAIL {level}: {name} from {cell}/{pin} is read by {", ".join(shared[:4])}')
                    break
                source = 'tile scan output' if kind == 'cayenne_tile' else 'lockup latch'
            elif SCAN_CELL.match(kind):
                # A top chain ends at a functional register, whose own loads may hang on the
                # repeaters to the port. They read the register, not the scan output.
                source = 'last scan cell'
                if shared:
                    shared_chains.append(f'{name} ({len(shared)} loads of {cell})')
            else:
                lines.append(f'FAIL {level}: {name} comes from {cell} ({kind}), not from a chain end')
            break
        else:
            lines.append(f'FAIL {level}: {name} passes more than 64 repeaters')
        if source:
            sources[source] += 1
        else:
            failed = True
    summary = ', '.join(f'{count} from a {source}' for source, count in sorted(sources.items()))
    lines.append(f'{level}: {sum(sources.values())} of {len(scan_out)} scan outputs read by nothing but their port ({summary})')
    if shared_chains:
        lines.append(f'{level}: repeaters shared with the last scan cell\'s own loads: {", ".join(shared_chains)}')
    return not failed and sum(sources.values()) == len(scan_out), lines


def main():
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    level, boxes_path, free_path = sys.argv[1:4]
    cases = [argument.split('=', 1) for argument in sys.argv[4:]]
    capture_ok, capture_lines = capture_part(level, free_path, cases)
    output_ok, output_lines = scan_out_part(level, boxes_path)
    for line in capture_lines + output_lines:
        print(line)
    print(f'scan inputs outside shift, {level}: {"PASS" if capture_ok else "FAIL"}')
    print(f'scan outputs outside shift, {level}: {"PASS" if output_ok else "FAIL"}')
    return 0 if capture_ok and output_ok else 1


if __name__ == '__main__':
    sys.exit(main())
