#!/usr/bin/env python3
"""Works out a functional ECO from a resynthesised netlist and a routed database.

The changed registers' input cones are taken from the new netlist, back to registers, ports
and macros. A gate of the cone whose function and inputs match a gate of the database reuses
that gate's output; the others become new cells. The changed registers are then rewired to
the cones, and database gates left without loads are swept. The result is a Tcl file of
database edits, a summary, and the lists of new and removed cells.
"""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

STATE = re.compile(r'^(SDF|DFF|ICG|DHL|DLL|fakeram|fc_port)')
BUFFER = re.compile(r'^(BUFx|HB\dxp)')
TIE = re.compile(r'^TIE(HI|LO)')
SYMMETRIC = {'AND2', 'AND3', 'AND4', 'AND5', 'OR2', 'OR3', 'OR4', 'OR5', 'NAND2', 'NAND3', 'NAND4',
             'NAND5', 'NOR2', 'NOR3', 'NOR4', 'NOR5', 'XOR2', 'XNOR2'}
# Inputs that a register's copied cone drives: data for flops, the enable for clock gates
CONE_PINS = {'D', 'ENA'}


def function_of(master):
    """Cell name without its size and threshold: NAND2xp5_ASAP7_75t_R gives NAND2."""
    match = re.match(r'^(.*?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$', master)
    if not match:
        return master
    return match.group(1)


def plain(name):
    return name.replace('\\', '')


def register_name(name):
    return plain(name).split('$')[0]


def tcl_name(name):
    return '{' + name + '}'


# INPUTS
SIZES = {}


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'SIZE' and macro and pin is None:
                    SIZES[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'MACRO':
                    macro = words[1]
                    pin = None
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(paths):
    """Output functions of the kit's gates by kind, as Python expressions on input pin names."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^)"\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
                    functions[(function_of(cell), pin)] = compile(text.strip(), cell, 'eval')
    return functions


class Design:
    def __init__(self):
        self.cells = {}          # name -> master
        self.pins = {}           # name -> {pin: net}
        self.place = {}          # name -> (x, y)
        self.size = {}           # name -> (width, height)
        self.status = {}
        self.ports = {}          # port -> (net, direction)
        self.driver = {}         # net -> (cell, pin) or ('PORT', port)
        self.loads = defaultdict(list)

    def index(self, directions):
        for port, (net, direction) in self.ports.items():
            if net is None:
                continue
            if direction == 'INPUT':
                self.driver[net] = ('PORT', port)
            else:
                self.loads[net].append(('PORT', port))
        for cell, pins in self.pins.items():
            master = self.cells[cell]
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f'eco: no direction for {master}/{pin}')
                if direction == 'OUTPUT':
                    if net in self.driver:
                        sys.exit(f'eco: net {net} has two drivers')
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))


def read_database_dump(path):
    design = Design()
    cell = None
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if words[0] == 'B':
                design.ports[words[1]] = (None if words[2] == '-' else words[2], words[3])
            elif words[0] == 'I':
                cell = words[1]
                design.cells[cell] = words[2]
                design.place[cell] = (int(words[3]), int(words[4]))
                design.status[cell] = words[5]
                design.size[cell] = (int(words[6]), int(words[7]))
                design.pins[cell] = {}
            elif words[0] == 'P':
                design.pins[cell][words[1]] = words[2]
    return design


def verilog_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for match in re.finditer(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|\d+\'[bhd][0-9a-fA-FxzXZ]+|\d+|[()\[\]{},.;:]', text):
        token = match.group(0)
        yield token[1:] if token.startswith('\\') else token


def read_netlist(path, top):
    """A flat structural netlist: ports, wires and cell instances with named pins."""
    design = Design()
    tokens = list(verilog_tokens(open(path).read()))
    at = 0
    while tokens[at] != 'module' or tokens[at + 1] != top:
        at += 1
    while tokens[at] != ';':
        at += 1
    at += 1
    widths = {}
    while tokens[at] != 'endmodule':
        word = tokens[at]
        if word in ('input', 'output', 'wire', 'inout'):
            msb = lsb = None
            at += 1
            if tokens[at] == '[':
                msb, lsb = int(tokens[at + 1]), int(tokens[at + 3])
                at += 5
            while True:
                name = tokens[at]
                if word in ('input', 'output'):
                    direction = 'INPUT' if word == 'input' else 'OUTPUT'
                    if msb is None:
                        design.ports[name] = (name, direction)
                    else:
                        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                            design.ports[f'{name}[{bit}]'] = (f'{name}[{bit}]', direction)
                at += 1
                if tokens[at] == ',':
                    at += 1
                    continue
                break
            at += 1
        elif word == 'assign':
            sys.exit('eco: assign statements in the netlist are not handled')
        else:
            master, cell = tokens[at], tokens[at + 1]
            at += 2
            if tokens[at] != '(':
                sys.exit(f'eco: unexpected {tokens[at]} after {master} {cell}')
            at += 1
            pins = {}
            while tokens[at] != ')':
                if tokens[at] == ',':
                    at += 1
                    continue
                if tokens[at] != '.':
                    sys.exit(f'eco: unexpected {tokens[at]} in {cell}')
                pin = tokens[at + 1]
                if tokens[at + 2] != '(':
                    sys.exit(f'eco: unexpected {tokens[at + 2]} at {cell}.{pin}')
                at += 3
                # A bus pin of a macro takes a concatenation, most significant bit first
                bits = []
                if tokens[at] == '{':
                    at += 1
                    while tokens[at] != '}':
                        if tokens[at] == ',':
                            at += 1
                            continue
                        bits.append(tokens[at])
                        at += 1
                    at += 1
                    bits = [(f'{pin}[{len(bits) - 1 - index}]', bit) for index, bit in enumerate(bits)]
                elif tokens[at] != ')':
                    bits = [(pin, tokens[at])]
                    at += 1
                if tokens[at] != ')':
                    sys.exit(f'eco: unexpected {tokens[at]} at {cell}.{pin}')
                at += 1
                for bit_pin, net in bits:
                    if "'" in net:
                        sys.exit(f'eco: constant {net} at {cell}.{bit_pin} is not handled')
                    pins[bit_pin] = net
            at += 2
            design.cells[cell] = master
            design.pins[cell] = pins
    return design


# PATCH
class Patch:
    def __init__(self, old, new, directions, changed, donors, prefix, functions=None, patterns=3072):
        import random
        self.functions = functions or {}
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(1)
        self.leaf_values = {}
        self.old_values = {}
        self.new_values = {}
        self.functional_matches = 0
        self.new_support_memo = {}
        self.old_support_memo = {}
        self.inverted_matches = 0
        self.old = old
        self.new = new
        self.directions = directions
        self.prefix = prefix
        self.donors = donors
        self.old_state = {}
        for cell, master in old.cells.items():
            if STATE.match(master):
                self.old_state[register_name(cell)] = cell
        self.new_state = {}
        for cell, master in new.cells.items():
            if STATE.match(master):
                self.new_state[register_name(cell)] = cell
        self.changed = sorted(base for base in self.new_state
                              if any(fnmatch.fnmatchcase(base, pattern) for pattern in changed))
        self.removed_registers = sorted(base for base in self.old_state if base not in self.new_state)
        self.added_registers = sorted(base for base in self.changed if base not in self.old_state)
        self.old_by_key = {}
        self.canonical_cache = {}
        self.index_old_gates()
        if self.functions:
            self.index_signatures()
        self.new_cells = {}      # name -> master
        self.new_pins = defaultdict(dict)  # name -> {pin: net reference}
        self.new_nets = set()
        self.mapped = {}         # new netlist net -> ('old', net) or ('new', net)
        self.rewired = []        # (old cell, pin, reference)
        self.counter = 0

    def output_pin(self, design, cell):
        return [pin for pin, net in design.pins[cell].items()
                if self.directions[design.cells[cell]].get(pin) == 'OUTPUT']

    def input_pins(self, design, cell):
        return sorted(pin for pin in design.pins[cell]
                      if self.directions[design.cells[cell]].get(pin) == 'INPUT')

    def canonical(self, net):
        """The net that a chain of plain buffers starts from."""
        if net in self.canonical_cache:
            return self.canonical_cache[net]
        start = net
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == 'PORT':
                break
            master = self.old.cells[driver[0]]
            if not BUFFER.match(master):
                break
            net = self.old.pins[driver[0]]['A']
        self.canonical_cache[start] = net
        return net

    def key(self, function, pin, inputs):
        if function in SYMMETRIC:
            inputs = sorted(inputs)
        return (function, pin, tuple(inputs))

    def index_old_gates(self):
        for cell, master in self.old.cells.items():
            if STATE.match(master) or BUFFER.match(master) or TIE.match(master):
                continue
            outputs = self.output_pin(self.old, cell)
            if not outputs:
                continue
            inputs = [self.canonical(self.old.pins[cell].get(pin, '-')) for pin in self.input_pins(self.old, cell)]
            for pin in outputs:
                key = self.key(function_of(master), pin, inputs)
                self.old_by_key.setdefault(key, self.canonical(self.old.pins[cell][pin]))

    # SIGNATURES
    # Random values on the registers, ports and macro outputs, with three densities of ones,
    # give every net a signature. A new gate whose signature an old net has takes that net (or
    # an inverter of it for the complement); the equivalence proof of the final netlist stands
    # behind each such match.
    def leaf_value(self, key):
        if key not in self.leaf_values:
            value = 0
            for bias in (0.5, 0.1, 0.9):
                for _ in range(self.patterns // 3):
                    value = (value << 1) | (self.random.random() < bias)
            self.leaf_values[key] = value
        return self.leaf_values[key]

    def evaluate(self, design, cell, pin, inputs):
        code = self.functions.get((function_of(design.cells[cell]), pin))
        if code is None:
            return None
        return eval(code, {}, inputs) & self.mask

    def old_signature(self, net):
        if net in self.old_values:
            return self.old_values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.old_values:
                stack.pop()
                continue
            driver = self.old.driver.get(current)
            if driver is None or driver[0] == 'PORT' or STATE.match(self.old.cells[driver[0]]) \
                    or TIE.match(self.old.cells[driver[0]]):
                self.old_values[current] = self.leaf_value(('old', self.canonical(current)))
                stack.pop()
                continue
            cell, pin = driver
            missing = [self.old.pins[cell][name] for name in self.input_pins(self.old, cell)
                       if self.old.pins[cell].get(name) is not None and self.old.pins[cell][name] not in self.old_values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.old_values[self.old.pins[cell][name]] for name in self.input_pins(self.old, cell)
                      if self.old.pins[cell].get(name) is not None}
            value = self.evaluate(self.old, cell, pin, inputs)
            self.old_values[current] = self.leaf_value(('opaque', current)) if value is None else value
            stack.pop()
        return self.old_values[net]

    def index_signatures(self):
        self.by_signature = {}
        for net, driver in sorted(self.old.driver.items()):
            if driver[0] == 'PORT':
                continue
            master = self.old.cells[driver[0]]
            if STATE.match(master) or TIE.match(master) or BUFFER.match(master):
                continue
            value = self.old_signature(net)
            if value in (0, self.mask):
                continue
            self.by_signature.setdefault(value, self.canonical(net))

    # EXACT CHECK
    # A match by signature stands only where both cones depend on at most MAX_SUPPORT leaves and
    # agree on every assignment of them
    MAX_SUPPORT = 20

    def old_leaf(self, net):
        driver = self.old.driver.get(net)
        if driver is None or driver[0] == 'PORT' or STATE.match(self.old.cells[driver[0]]) \
                or TIE.match(self.old.cells[driver[0]]):
            return ('old', self.canonical(net))
        return None

    def new_leaf(self, net):
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == 'PORT':
            return ('old', self.canonical(self.old.ports[driver[1]][0])) if driver else ('undriven', net)
        master = self.new.cells[driver[0]]
        if STATE.match(master) or TIE.match(master):
            reference = self.mapped.get(net)
            if reference is None or reference[0] != 'old':
                return ('new', net)
            return ('old', self.canonical(reference[1]))
        return None

    def support(self, design, net, leaf_of, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_of(current)
            if leaf is not None:
                memo[current] = frozenset([leaf])
                stack.pop()
                continue
            cell = design.driver[current][0]
            inputs = [design.pins[cell][name] for name in self.input_pins(design, cell)]
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            union = set()
            for item in inputs:
                if memo[item] is None:
                    union = None
                    break
                union |= memo[item]
                if len(union) > self.MAX_SUPPORT:
                    union = None
                    break
            memo[current] = None if union is None else frozenset(union)
            stack.pop()
        return memo[net]

    def cone_value(self, design, net, leaf_of, leaf_values, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_of(current)
            if leaf is not None:
                memo[current] = leaf_values[leaf]
                stack.pop()
                continue
            cell, pin = design.driver[current]
            names = self.input_pins(design, cell)
            missing = [design.pins[cell][name] for name in names if design.pins[cell][name] not in memo]
            if missing:
                stack.extend(missing)
                continue
            code = self.functions[(function_of(design.cells[cell]), pin)]
            memo[current] = eval(code, {}, {name: memo[design.pins[cell][name]] for name in names})
            stack.pop()
        return memo[net]

    def proven(self, new_net, old_net, inverted):
        new_support = self.support(self.new, new_net, self.new_leaf, self.new_support_memo)
        old_support = self.support(self.old, old_net, self.old_leaf, self.old_support_memo)
        if new_support is None or old_support is None:
            return False
        leaves = sorted(new_support | old_support)
        if len(leaves) > self.MAX_SUPPORT:
            return False
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            value = 0
            period = 2 * block
            chunk = pattern
            filled = period
            value = chunk
            while filled < size:
                value |= value << filled
                filled *= 2
            values[leaf] = value & mask
        left = self.cone_value(self.new, new_net, self.new_leaf, values, {}) & mask
        right = self.cone_value(self.old, old_net, self.old_leaf, values, {}) & mask
        return left == (right ^ mask if inverted else right)

    def reference_signature(self, reference):
        kind, net = reference
        if kind == 'old':
            return self.old_signature(net)
        return self.new_values.get(net, self.leaf_value(('new', net)))

    def fresh(self, kind):
        self.counter += 1
        return f'{self.prefix}_{kind}_{self.counter}'

    def state_reference(self, base, pin):
        """The net of a register's output pin, in the database or the patch."""
        if base in self.old_state:
            cell = self.old_state[base]
            net = self.old.pins[cell].get(pin)
            if net is None:
                sys.exit(f'eco: {cell}/{pin} is not connected in the database')
            return ('old', self.canonical(net))
        return ('new', self.added_output(base, pin))

    def added_output(self, base, pin):
        cell = f'{base}'
        net = f'{self.prefix}_' + re.sub(r'[^A-Za-z0-9]+', '_', base) + f'_{pin}'
        self.new_pins[cell][pin] = ('new', net)
        self.new_nets.add(net)
        return net

    def map_net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        driver = self.new.driver.get(net)
        if driver is None:
            sys.exit(f'eco: net {net} of the new netlist has no driver')
        if driver[0] == 'PORT':
            old_net = self.old.ports.get(driver[1], (None,))[0]
            if old_net is None:
                sys.exit(f'eco: port {driver[1]} has no net in the database')
            result = ('old', self.canonical(old_net))
        else:
            cell, pin = driver
            master = self.new.cells[cell]
            if STATE.match(master):
                result = self.state_reference(register_name(cell), pin)
            elif TIE.match(master):
                result = self.copy_gate(cell, pin, [])
            else:
                inputs = [self.map_net(self.new.pins[cell][name]) for name in self.input_pins(self.new, cell)]
                key = None
                if all(kind == 'old' for kind, _ in inputs):
                    key = self.key(function_of(master), pin, [net for _, net in inputs])
                value = None
                if self.functions:
                    names = self.input_pins(self.new, cell)
                    value = self.evaluate(self.new, cell, pin,
                                          {name: self.reference_signature(reference) for name, reference in zip(names, inputs)})
                if key is not None and key in self.old_by_key:
                    result = ('old', self.old_by_key[key])
                elif value is not None and value not in (0, self.mask) and value in self.by_signature \
                        and self.proven(net, self.by_signature[value], False):
                    result = ('old', self.by_signature[value])
                    self.functional_matches += 1
                elif value is not None and value not in (0, self.mask) and (value ^ self.mask) in self.by_signature \
                        and self.proven(net, self.by_signature[value ^ self.mask], True):
                    result = self.inverter_of(('old', self.by_signature[value ^ self.mask]))
                    self.inverted_matches += 1
                else:
                    result = self.copy_gate(cell, pin, inputs)
                if value is not None:
                    self.new_values[result[1]] = value
        self.mapped[net] = result
        return result

    def inverter_of(self, reference):
        name = self.fresh('cell')
        self.new_cells[name] = 'INVx1_ASAP7_75t_R'
        self.new_pins[name]['A'] = reference
        net = self.fresh('net')
        self.new_nets.add(net)
        self.new_pins[name]['Y'] = ('new', net)
        return ('new', net)

    def copy_gate(self, cell, pin, inputs):
        name = self.fresh('cell')
        master = self.new.cells[cell]
        self.new_cells[name] = master
        for input_pin, reference in zip(self.input_pins(self.new, cell), inputs):
            self.new_pins[name][input_pin] = reference
        result = None
        for output in self.output_pin(self.new, cell):
            net = self.fresh('net')
            self.new_nets.add(net)
            self.new_pins[name][output] = ('new', net)
            other = self.new.pins[cell][output]
            self.mapped[other] = ('new', net)
            if output == pin:
                result = ('new', net)
        return result

    def build(self):
        for base in self.changed:
            cell = self.new_state[base]
            master = self.new.cells[cell]
            if base in self.added_registers:
                self.new_cells[base] = master
            for pin, net in sorted(self.new.pins[cell].items()):
                direction = self.directions[master].get(pin)
                if direction != 'INPUT':
                    continue
                if pin in CONE_PINS:
                    reference = self.map_net(net)
                elif base in self.added_registers:
                    donor = self.donor_of(base)
                    donor_net = self.old.pins[donor].get(pin) if donor else None
                    if pin in ('CLK', 'SE') and donor_net is not None and \
                            self.new.driver.get(net, ('', ''))[0] not in self.new_state.values():
                        reference = ('old', donor_net)
                    else:
                        reference = self.map_net(net)
                        if reference[0] == 'old' and pin == 'CLK':
                            reference = ('old', self.nearest_clock_leaf(reference[1], donor))
                else:
                    continue
                if base in self.added_registers:
                    self.new_pins[base][pin] = reference
                else:
                    old_cell = self.old_state[base]
                    old_net = self.old.pins[old_cell].get(pin)
                    if reference != ('old', old_net) and reference != ('old', self.canonical(old_net or '')):
                        self.rewired.append((old_cell, pin, reference))
            if base in self.added_registers:
                for output in self.output_pin(self.new, cell):
                    if output not in self.new_pins[base]:
                        self.added_output(base, output)

    def scan_master(self, master):
        match = re.match(r'^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$', master)
        if not match:
            sys.exit(f'eco: {master} has no scan twin')
        return f'SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}'

    def scan_successor(self, cell):
        """The scan input that a flop's output reaches, with the buffers on the way."""
        net = self.old.pins[cell]['QN']
        buffers = []
        while True:
            scan_inputs = [load for load in self.old.loads.get(net, []) if load[1] == 'SI']
            if scan_inputs:
                return scan_inputs[0], buffers
            ahead = [load for load in self.old.loads.get(net, [])
                     if load[0] != 'PORT' and BUFFER.match(self.old.cells[load[0]])]
            if len(ahead) != 1:
                for port_load in self.old.loads.get(net, []):
                    if port_load[0] == 'PORT':
                        return port_load, buffers
                sys.exit(f'eco: no scan successor of {cell}')
            buffers.append(ahead[0][0])
            net = self.old.pins[ahead[0][0]]['Y']

    def stitch(self):
        """Added flops join the chain after their donors, in groups; removed flops are bridged."""
        self.scan_edits = []     # (cell, pin, reference), cell new or old
        groups = defaultdict(list)
        for base in self.added_registers:
            if STATE.match(self.new_cells[base]).group(1) == 'DFF':
                self.new_cells[base] = self.scan_master(self.new_cells[base])
                donor = self.donor_of(base)
                groups[donor].append(base)
                self.new_pins[base]['SE'] = ('old', self.old.pins[donor]['SE'])
        for donor, members in sorted(groups.items()):
            successor, _ = self.scan_successor(donor)
            previous = ('old', self.old.pins[donor]['QN'])
            for base in sorted(members, key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r'(\d+)', name)]):
                self.new_pins[base]['SI'] = previous
                previous = self.new_pins[base]['QN']
            self.scan_edits.append((successor, previous))
        for base in self.removed_registers:
            cell = self.old_state[base]
            if 'SI' not in self.old.pins[cell]:
                continue
            successor, _ = self.scan_successor(cell)
            self.scan_edits.append((successor, ('old', self.old.pins[cell]['SI'])))

    def donor_of(self, base):
        for pattern, donor in self.donors:
            if fnmatch.fnmatchcase(base, pattern):
                donor_base = donor
                match = re.search(r'\[(\d+)\]', base)
                if '{}' in donor and match:
                    donor_base = donor.replace('{}', match.group(1))
                if donor_base not in self.old_state:
                    sys.exit(f'eco: donor {donor_base} of {base} is not in the database')
                return self.old_state[donor_base]
        return None

    def nearest_clock_leaf(self, net, donor):
        """A clock pin joins the tree at the donor's leaf net when that net is in the same tree."""
        if donor is not None:
            leaf = self.old.pins[donor].get('CLK')
            if leaf is not None and self.canonical(leaf) == net:
                return leaf
        return net

    # SWEEP
    def sweep(self):
        loads = defaultdict(set)
        for net, items in self.old.loads.items():
            for item in items:
                loads[net].add(item)
        for cell, pin, _ in self.rewired:
            loads[self.old.pins[cell][pin]].discard((cell, pin))
        for (cell, pin), _ in self.scan_edits:
            if cell == 'PORT':
                loads[self.old.ports[pin][0]].discard((cell, pin))
            else:
                loads[self.old.pins[cell][pin]].discard((cell, pin))
        # What the patch connects to a standing net keeps that net's driver: the new cells'
        # inputs, rewired pins and bridged scan links
        for cell, pins in self.new_pins.items():
            for pin, (kind, net) in pins.items():
                if kind == 'old' and self.directions[self.new_cells[cell]].get(pin) == 'INPUT':
                    loads[net].add(('NEW', cell, pin))
        for cell, pin, (kind, net) in self.rewired:
            if kind == 'old':
                loads[net].add(('REWIRED', cell, pin))
        for (cell, pin), (kind, net) in self.scan_edits:
            if kind == 'old':
                loads[net].add(('SCAN', cell, pin))
        removed = set()
        for base in self.removed_registers:
            removed.add(self.old_state[base])
        # Removed registers leave their scan link to be bridged, and their other loads go
        for cell in removed:
            for pin, net in self.old.pins[cell].items():
                if self.directions[self.old.cells[cell]].get(pin) == 'INPUT':
                    loads[net].discard((cell, pin))
        changed = True
        while changed:
            changed = False
            for cell, master in self.old.cells.items():
                if cell in removed or STATE.match(master):
                    continue
                outputs = self.output_pin(self.old, cell)
                if not outputs:
                    continue
                if any(loads[self.old.pins[cell][pin]] for pin in outputs):
                    continue
                removed.add(cell)
                changed = True
                for pin in self.input_pins(self.old, cell):
                    net = self.old.pins[cell].get(pin)
                    if net is not None:
                        loads[net].discard((cell, pin))
        self.removed = sorted(removed)
        self.loads_after = loads

    # PLACEMENT
    def locations(self):
        """Each new cell starts at the mean of the places it connects to, from its registers out."""
        position = {}
        for base in self.added_registers:
            donor = self.donor_of(base)
            if donor is None:
                sys.exit(f'eco: new register {base} has no donor')
            position[base] = self.old.place[donor]
        net_pins = defaultdict(list)
        for cell, pins in self.new_pins.items():
            for pin, (kind, net) in pins.items():
                net_pins[(kind, net)].append(cell)
        for cell, pin, reference in self.rewired:
            net_pins[reference].append(('OLD', cell))

        def old_points(reference):
            kind, net = reference
            if kind != 'old':
                return []
            points = []
            driver = self.old.driver.get(net)
            if driver and driver[0] != 'PORT':
                points.append(self.old.place[driver[0]])
            for load in self.old.loads.get(net, [])[:8]:
                if load[0] != 'PORT':
                    points.append(self.old.place[load[0]])
            return points

        for cell in self.new_cells:
            if cell not in position:
                position[cell] = None
        for _ in range(40):
            for cell in sorted(self.new_cells):
                if cell in self.added_registers:
                    continue
                points = []
                for pin, reference in self.new_pins[cell].items():
                    for other in net_pins[reference]:
                        if isinstance(other, tuple):
                            points.append(self.old.place[other[1]])
                        elif other != cell and position.get(other) is not None:
                            points.append(position[other])
                    if reference[0] == 'old':
                        points.extend(old_points(reference)[:2])
                if points:
                    position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return position

    def spread(self, position, units, bin_um, density, crowded=None, crowded_density=None, pin_density=None,
               regions=None):
        """New cells go to the nearest square of the grid whose cells, old and new, stay under the
        density, and whose pins stay under PIN_DENSITY a square um: packed at their wished places,
        they left the router more violations than it could mend around the timers. A square under
        a macro or partition takes nothing, and a square with one of the CROWDED boxes (those that
        the release's global routing left over capacity) takes new cells only up to
        CROWDED_DENSITY. Given REGIONS (boxes in um), new cells go only to squares inside one."""
        size = bin_um * units
        used = defaultdict(float)
        pins = defaultdict(int)
        pin_capacity = bin_um * bin_um * pin_density if pin_density else float('inf')
        blocked = set()
        gone = set(self.removed)
        for cell, (x, y) in self.old.place.items():
            if cell in gone:
                continue
            width, height = self.old.size[cell]
            if width * height > MACRO_AREA_UM2 * units * units:
                for i in range(int(x // size), int((x + width) // size) + 1):
                    for j in range(int(y // size), int((y + height) // size) + 1):
                        blocked.add((i, j))
                continue
            used[(int(x // size), int(y // size))] += width * height / units / units
            pins[(int(x // size), int(y // size))] += len(self.old.pins[cell])
        xs = [x for x, _ in self.old.place.values()]
        ys = [y for _, y in self.old.place.values()]
        limit = (int(max(xs) // size), int(max(ys) // size))
        capacity = defaultdict(lambda: bin_um * bin_um * density)
        for x0, y0, x1, y1 in crowded or []:
            for i in range(int(x0 * units // size), int(x1 * units // size) + 1):
                for j in range(int(y0 * units // size), int(y1 * units // size) + 1):
                    capacity[(i, j)] = bin_um * bin_um * crowded_density
        for b in blocked:
            capacity[b] = 0.0

        def inside(b):
            if not regions:
                return True
            x0, y0, x1, y1 = b[0] * size / units, b[1] * size / units, (b[0] + 1) * size / units, (b[1] + 1) * size / units
            return any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in regions)
        placed = {}
        order = sorted(self.new_cells, key=lambda cell: (cell not in self.added_registers, cell))
        for cell in order:
            wish = position.get(cell)
            if wish is None:
                continue
            width, height = SIZES[self.new_cells[cell]]
            area = width * height
            count = len(self.new_pins[cell])
            home = (int(wish[0] // size), int(wish[1] // size))
            found = None
            for radius in range(0, 40):
                ring = [(home[0] + dx, home[1] + dy) for dx in range(-radius, radius + 1)
                        for dy in range(-radius, radius + 1) if max(abs(dx), abs(dy)) == radius]
                ring = [b for b in ring if 0 <= b[0] <= limit[0] and 0 <= b[1] <= limit[1] and inside(b)
                        and used[b] + area <= capacity[b] and pins[b] + count <= pin_capacity]
                if ring:
                    found = min(ring, key=lambda b: (abs((b[0] + 0.5) * size - wish[0]) +
                                                     abs((b[1] + 0.5) * size - wish[1]), b))
                    break
            if found is None:
                sys.exit(f'eco: no room for {cell}')
            used[found] += area
            pins[found] += count
            placed[cell] = ((found[0] + 0.5) * size, (found[1] + 0.5) * size)
        return placed

    def choose_nearest(self, reference, at):
        """Of the nets that carry one signal through plain buffers, the one driven nearest."""
        kind, net = reference
        if kind != 'old' or at is None:
            return net
        # A buffer that the sweep removed drives nothing any more
        gone = set(getattr(self, 'removed', []))
        members = [net]
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for cell, pin in self.old.loads.get(current, []):
                if cell != 'PORT' and cell not in gone and BUFFER.match(self.old.cells[cell]) and pin == 'A':
                    out = self.old.pins[cell].get('Y')
                    if out is not None and out not in members:
                        members.append(out)
                        frontier.append(out)
        best, best_distance = net, None
        for member in members:
            driver = self.old.driver.get(member)
            if driver is None or driver[0] == 'PORT':
                continue
            if self.old.cells[driver[0]].startswith(('BUF', 'HB')) or member == net:
                place = self.old.place[driver[0]]
                distance = abs(place[0] - at[0]) + abs(place[1] - at[1])
                if best_distance is None or distance < best_distance:
                    best, best_distance = member, distance
        return best


# A cell above this area (um2) is a macro or partition: no new cell goes over it
MACRO_AREA_UM2 = 50.0


def read_crowded(path):
    """Boxes (um) of the gcells that a global-routing congestion report lists."""
    boxes = []
    with open(path) as report:
        for line in report:
            match = re.match(r'\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', line)
            if match:
                boxes.append(tuple(float(v) for v in match.groups()))
    if not boxes:
        sys.exit(f'eco: no boxes in {path}')
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--database', required=True, help='dump of the routed database')
    parser.add_argument('--netlist', required=True, help='netlist of the patched RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', default=[], help='gate functions for matching by signature')
    parser.add_argument('--changed', action='append', required=True, help='registers whose inputs change')
    parser.add_argument('--donor', action='append', default=[], help='NEW_PATTERN=OLD_REGISTER')
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--units', type=int, default=1000, help='database units per um')
    parser.add_argument('--bin-um', type=float, default=3.24)
    parser.add_argument('--density', type=float, default=0.7)
    parser.add_argument('--region', action='append', default=[], help='x0,y0,x1,y1 in um: new cells go only here')
    parser.add_argument('--pin-density', type=float, help='pins a square um, old and new, at most')
    parser.add_argument('--crowded', help="the release's global-routing congestion report")
    parser.add_argument('--crowded-density', type=float, default=0.5)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--removed', required=True)
    parser.add_argument('--added', required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = read_database_dump(args.database)
    old.index(directions)
    new = read_netlist(args.netlist, args.top)
    new.index(directions)
    donors = [tuple(item.split('=', 1)) for item in args.donor]
    functions = read_liberty_functions(args.liberty)
    patch = Patch(old, new, directions, args.changed, donors, args.prefix, functions)
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(base, pattern) for base in patch.new_state):
            sys.exit(f'eco: {pattern} matches no register of the new netlist')
    patch.build()
    patch.stitch()
    patch.sweep()
    crowded = read_crowded(args.crowded) if args.crowded else []
    regions = [tuple(float(v) for v in box.split(',')) for box in args.region]
    position = patch.spread(patch.locations(), args.units, args.bin_um, args.density, crowded,
                            args.crowded_density, args.pin_density, regions)


    # EDITS
    # Every net whose pins change loses its wires, so that the router routes it again
    touched = set()
    with open(args.tcl, 'w') as tcl:
        tcl.write('set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n')
        tcl.write('proc eco_net {name} {\n    set net [$::eco_block findNet $name]\n'
                  '    if {$net eq "NULL"} { error "eco: no net $name" }\n    return $net\n}\n')
        tcl.write('proc eco_inst {name} {\n    set inst [$::eco_block findInst $name]\n'
                  '    if {$inst eq "NULL"} { error "eco: no instance $name" }\n    return $inst\n}\n')
        for net in sorted(patch.new_nets):
            tcl.write(f'odb::dbNet_create $eco_block {tcl_name(net)}\n')
        for cell in sorted(patch.new_cells):
            master = patch.new_cells[cell]
            name = cell
            if cell in patch.added_registers:
                name = re.sub(r'([\[\]])', r'\\\1', patch.new_state[cell])
            tcl.write(f'set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {tcl_name(name)}]\n')
            x, y = position.get(cell) or (0, 0)
            tcl.write(f'$inst setLocation {int(x)} {int(y)}\n$inst setPlacementStatus PLACED\n')
            for pin, reference in sorted(patch.new_pins[cell].items()):
                net = patch.choose_nearest(reference, position.get(cell))
                touched.add(net)
                tcl.write(f'[$inst findITerm {pin}] connect [eco_net {tcl_name(net)}]\n')
        for cell, pin, reference in patch.rewired:
            net = patch.choose_nearest(reference, old.place[cell])
            touched.update([net, old.pins[cell][pin]])
            tcl.write(f'[[eco_inst {tcl_name(cell)}] findITerm {pin}] disconnect\n')
            tcl.write(f'[[eco_inst {tcl_name(cell)}] findITerm {pin}] connect [eco_net {tcl_name(net)}]\n')
        for (cell, pin), (kind, net) in patch.scan_edits:
            touched.add(net)
            touched.add(old.ports[pin][0] if cell == 'PORT' else old.pins[cell][pin])
            if cell == 'PORT':
                tcl.write(f'set bterm [$eco_block findBTerm {tcl_name(pin)}]\n$bterm disconnect\n'
                          f'$bterm connect [eco_net {tcl_name(net)}]\n')
            else:
                tcl.write(f'[[eco_inst {tcl_name(cell)}] findITerm {pin}] disconnect\n')
                tcl.write(f'[[eco_inst {tcl_name(cell)}] findITerm {pin}] connect [eco_net {tcl_name(net)}]\n')
        for cell in patch.removed:
            touched.update(old.pins[cell].values())
            tcl.write(f'odb::dbInst_destroy [eco_inst {tcl_name(cell)}]\n')
        for net in sorted(touched):
            tcl.write(f'lappend eco_touched {tcl_name(net)}\n')
        tcl.write('foreach net [$eco_block getNets] {\n'
                  '    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n'
                  '        odb::dbNet_destroy $net\n    }\n}\n')

    with open(args.removed, 'w') as listing:
        for cell in patch.removed:
            listing.write(f'{plain(cell)} {old.cells[cell]}\n')
    with open(args.added, 'w') as listing:
        for cell in sorted(patch.new_cells):
            listing.write(f'{cell} {patch.new_cells[cell]}\n')

    # SUMMARY
    added = defaultdict(int)
    for master in patch.new_cells.values():
        added[function_of(master)] += 1
    removed = defaultdict(int)
    for cell in patch.removed:
        removed[function_of(old.cells[cell])] += 1
    with open(args.summary, 'w') as summary:
        summary.write(f'changed registers {len(patch.changed)}\n')
        summary.write(f'added registers {len(patch.added_registers)}\n')
        summary.write(f'removed registers {len(patch.removed_registers)} {" ".join(patch.removed_registers)}\n')
        summary.write(f'rewired pins {len(patch.rewired)}\n')
        summary.write(f'gates matched by signature {patch.functional_matches}, by inverted signature '
                      f'{patch.inverted_matches}\n')
        summary.write(f'cells added {len(patch.new_cells)}\n')
        summary.write(f'cells removed {len(patch.removed)}\n')
        for function in sorted(set(added) | set(removed)):
            summary.write(f'kind {function} added {added[function]} removed {removed[function]}\n')
    print(open(args.summary).read())


if __name__ == '__main__':
    main()
