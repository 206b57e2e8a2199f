#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py    Functional patch of a routed netlist from new RTL
# ==========================================================================
"""Compares the routed netlist with the netlist synthesized from the changed
RTL and writes the smallest edit that makes the routed one compute what the
new one computes.

Registers, latches, macros and pads are matched by instance name. Every
other net is matched by its value over random vectors applied at those
sources. A register, macro or pad input whose value differs is a changed
sink. The patch first tries to drive one existing net with a new function
(a rectification point), copying only the gates of that function that have
no equal net in the routed design. Sinks left over get their whole changed
fan-in cone. Gates whose outputs are then unloaded are removed.

The edit goes to a Tcl file of calls (eco_cell, eco_net, eco_connect,
eco_disconnect, eco_remove) that the layout stage defines. The result is
simulated again before it is written and the script fails if any sink
still differs."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 2048


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ==========================================================================
# Liberty
# ==========================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.area = 0.0


def liberty_groups(text):
    """Yields (cell name, cell body) for every cell group."""
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth > 0:
            next_open = text.find('{', position)
            next_close = text.find('}', position)
            if next_close < 0:
                fail(f"unbalanced braces in cell {match.group(1)}")
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def top_level_groups(body, kind):
    """Groups of one kind directly in a body: (name, group body)."""
    found = []
    depth = 0
    position = 0
    pattern = re.compile(r'\b' + kind + r'\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\{|\}')
    start = None
    name = None
    for match in pattern.finditer(body):
        token = match.group(0)
        if token == '}':
            depth -= 1
            if depth == 0 and start is not None:
                found.append((name, body[start:match.start()]))
                start = None
        elif token == '{':
            depth += 1
        else:
            if depth == 0:
                start = match.end()
                name = match.group(1)
            depth += 1
    return found


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
        text = text.replace('\\\n', ' ')
        for name, body in liberty_groups(text):
            cell = Cell(name)
            area = re.search(r'\barea\s*:\s*([\d.]+)', body)
            cell.area = float(area.group(1)) if area else 0.0
            cell.sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
            buses = {}
            for bus_type, bus_body in top_level_groups(body, 'type'):
                width = re.search(r'bit_width\s*:\s*(\d+)', bus_body)
                if width:
                    buses[bus_type] = int(width.group(1))
            for bus_name, bus_body in top_level_groups(body, 'bus'):
                type_name = re.search(r'bus_type\s*:\s*"?(\w+)"?', bus_body)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                width = buses.get(type_name.group(1)) if type_name else None
                if width is None:
                    width = library_bus_width(text, type_name.group(1) if type_name else '')
                for bit in range(width):
                    pin = f"{bus_name}[{bit}]"
                    (cell.outputs if direction and direction.group(1) == 'output' else cell.inputs).append(pin)
            for pin_name, pin_body in top_level_groups(body, 'pin'):
                for pin in [part.strip() for part in pin_name.split(',')]:
                    direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                    direction = direction.group(1) if direction else 'input'
                    if direction == 'internal':
                        continue
                    if direction in ('output', 'inout'):
                        cell.outputs.append(pin)
                        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                        if function:
                            cell.functions[pin] = function.group(1)
                    else:
                        cell.inputs.append(pin)
            cells[name] = cell
    return cells


def library_bus_width(text, type_name):
    match = re.search(r'\btype\s*\(\s*"?' + re.escape(type_name) + r'"?\s*\)\s*\{([^}]*)\}', text)
    if not match:
        fail(f"bus type {type_name} is not in the libraries")
    width = re.search(r'bit_width\s*:\s*(\d+)', match.group(1))
    return int(width.group(1))


# ==========================================================================
# Boolean functions
# ==========================================================================

def compile_function(text, cell_name):
    """Liberty function to a Python expression over the dict 'v'."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        left = term()
        while peek() in ('+', '|'):
            take()
            left = f"({left} | {term()})"
        return left

    def term():
        left = xor_term()
        while peek() is not None and (peek() in ('*', '&') or peek() == '(' or peek() == '!'
                                      or re.match(r'[A-Za-z_01]', peek())):
            if peek() in ('*', '&'):
                take()
            left = f"({left} & {xor_term()})"
        return left

    def xor_term():
        left = factor()
        while peek() == '^':
            take()
            left = f"({left} ^ {factor()})"
        return left

    def factor():
        token = take()
        if token == '!':
            value = f"(~{factor()})"
        elif token == '(':
            value = expression()
            if take() != ')':
                fail(f"unbalanced function of {cell_name}: {text}")
        elif token == '0':
            value = "ZERO"
        elif token == '1':
            value = "ONE"
        elif re.match(r'[A-Za-z_]', token):
            value = f"v[{token!r}]"
        else:
            fail(f"cannot read the function of {cell_name}: {text}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    result = expression()
    if position[0] != len(tokens):
        fail(f"cannot read the function of {cell_name}: {text}")
    return result


# ==========================================================================
# Verilog netlists
# ==========================================================================

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.buses = {}
        self.parse(path)

    def tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, comment, other = match.groups()
            if comment:
                continue
            if escaped is not None:
                yield ('id', escaped)
            elif word is not None:
                yield ('id', word)
            elif constant is not None:
                yield ('const', constant)
            elif number is not None:
                yield ('num', number)
            else:
                yield ('sym', other)

    def parse(self, path):
        with open(path) as handle:
            tokens = list(self.tokens(handle.read()))
        self.tokens_list = tokens
        position = 0
        modules = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == 'id' and value == 'module':
                modules += 1
                if modules > 1:
                    fail(f"{path} holds more than one module")
                position = self.skip_to(tokens, position, ';') + 1
            elif kind == 'id' and value in ('input', 'output', 'inout', 'wire'):
                position = self.declaration(tokens, position)
            elif kind == 'id' and value == 'assign':
                position = self.assign(tokens, position)
            elif kind == 'id' and value == 'endmodule':
                position += 1
            elif kind == 'id':
                position = self.instance(tokens, position)
            else:
                fail(f"{path}: unexpected {value!r}")
        if modules != 1:
            fail(f"{path} holds no module")

    @staticmethod
    def skip_to(tokens, position, symbol):
        while tokens[position] != ('sym', symbol):
            position += 1
        return position

    def declaration(self, tokens, position):
        direction = tokens[position][1]
        position += 1
        low = high = None
        if tokens[position] == ('sym', '['):
            high = int(tokens[position + 1][1])
            low = int(tokens[position + 3][1])
            position += 5
        while True:
            name = tokens[position][1]
            position += 1
            if high is not None:
                self.buses[name] = (high, low)
            if direction != 'wire':
                bits = [f"{name}[{bit}]" for bit in bit_range(high, low)] if high is not None else [name]
                for bit in bits:
                    self.ports[bit] = direction
            if tokens[position] == ('sym', ','):
                position += 1
                continue
            if tokens[position] == ('sym', ';'):
                return position + 1
            fail(f"{self.path}: cannot read the declaration of {name}")

    def reference(self, tokens, position):
        """One expression in a connection: a list of bit nets, MSB first."""
        kind, value = tokens[position]
        if tokens[position] == ('sym', '{'):
            bits = []
            position += 1
            while tokens[position] != ('sym', '}'):
                more, position = self.reference(tokens, position)
                bits.extend(more)
                if tokens[position] == ('sym', ','):
                    position += 1
            return bits, position + 1
        if kind == 'const':
            width, digits = value.split("'")
            base = digits[0].lower()
            number = int(digits[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[base])
            bits = [f"CONST{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            return bits, position + 1
        if kind != 'id':
            fail(f"{self.path}: unexpected {value!r} in a connection")
        position += 1
        if tokens[position] == ('sym', '['):
            index = int(tokens[position + 1][1])
            if tokens[position + 2] == ('sym', ':'):
                high, low = index, int(tokens[position + 3][1])
                return [f"{value}[{bit}]" for bit in bit_range(high, low)], position + 5
            return [f"{value}[{index}]"], position + 3
        if value in self.buses:
            return [f"{value}[{bit}]" for bit in bit_range(*self.buses[value])], position
        return [value], position

    def assign(self, tokens, position):
        left, position = self.reference(tokens, position + 1)
        if tokens[position] != ('sym', '='):
            fail(f"{self.path}: cannot read an assign")
        right, position = self.reference(tokens, position + 1)
        if len(left) != len(right):
            fail(f"{self.path}: assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source
        return self.skip_to(tokens, position, ';') + 1

    def instance(self, tokens, position):
        master = tokens[position][1]
        name = tokens[position + 1][1]
        position += 2
        if tokens[position] != ('sym', '('):
            fail(f"{self.path}: cannot read instance {name}")
        position += 1
        instance = Instance(name, master)
        while tokens[position] != ('sym', ')'):
            if tokens[position] == ('sym', ','):
                position += 1
                continue
            if tokens[position] != ('sym', '.'):
                fail(f"{self.path}: instance {name} has a connection by order")
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position] == ('sym', ')'):
                position += 1
                continue
            bits, position = self.reference(tokens, position)
            position += 1
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.instances[name] = instance
        return self.skip_to(tokens, position, ';') + 1

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assign loop at {net}")
        return net

    def finish(self, cells):
        """Drivers and loads of every net, with aliases resolved."""
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                fail(f"{self.path}: cell {instance.master} of {instance.name} is in no library")
            for pin, net in list(instance.pins.items()):
                net = self.resolve(net)
                instance.pins[pin] = net
                if pin in cell.outputs:
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance.name, pin))
                else:
                    fail(f"{self.path}: {instance.master} has no pin {pin}")
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('PORT', port)
            else:
                self.loads[self.resolve(port)].append(('PORT', port))


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# ==========================================================================
# Simulation
# ==========================================================================

def source_values(name):
    """Random words for one source, the same in both netlists. A quarter of
    the words are uniform and the rest lean to 1 or to 0, so that wide
    conditions such as a counter at its end value are reached."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'little')
    generator = np.random.default_rng(seed)
    share = WORDS // 4
    draws = generator.integers(0, 2**64, size=(3, WORDS), dtype=np.uint64)
    first, second, third = draws
    return np.concatenate([first[:share],
                           (first | second)[share:2 * share],
                           (first & second)[2 * share:3 * share],
                           (first | second | third)[3 * share:]])


class Simulator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.compiled = {}
        self.order = self.levelize()

    def is_source_cell(self, instance):
        cell = self.cells[instance.master]
        return cell.sequential or not cell.functions or any(pin not in cell.functions for pin in cell.outputs)

    def levelize(self):
        netlist = self.netlist
        pending = {}
        ready = []
        for instance in netlist.instances.values():
            if self.is_source_cell(instance):
                continue
            cell = self.cells[instance.master]
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                driver = netlist.driver.get(net)
                if driver and driver[0] != 'PORT' and not self.is_source_cell(netlist.instances[driver[0]]):
                    count += 1
            pending[instance.name] = count
            if count == 0:
                ready.append(instance.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            instance = netlist.instances[name]
            for pin in self.cells[instance.master].outputs:
                net = instance.pins.get(pin)
                for load, _ in netlist.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            fail(f"{netlist.path}: combinational loop through {len(pending) - len(order)} gates")
        self.position = {name: index for index, name in enumerate(order)}
        return order

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.cells[master].functions[pin]
            self.compiled[key] = compile(compile_function(text, master), master, 'eval')
        return self.compiled[key]

    def source_name(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == 'PORT':
            return f"port:{driver[1]}"
        return f"{driver[0]}/{driver[1]}"

    def run(self, held):
        """Values of every net; held maps source names to constants."""
        zero = np.zeros(WORDS, dtype=np.uint64)
        one = ~zero
        values = {'CONST0': zero, 'CONST1': one}
        for net, driver in self.netlist.driver.items():
            if driver[0] == 'PORT' or self.is_source_cell(self.netlist.instances[driver[0]]):
                name = self.source_name(net)
                if name in held:
                    values[net] = one if held[name] else zero
                else:
                    values[net] = source_values(name)
        for name in self.order:
            self.evaluate(name, values)
        return values

    def evaluate(self, name, values, zero=None):
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        zero = np.zeros(WORDS, dtype=np.uint64)
        inputs = {}
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            inputs[pin] = values.get(net, zero) if net is not None else zero
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            values[net] = eval(self.function(instance.master, pin),
                               {'ZERO': zero, 'ONE': ~zero}, {'v': inputs})


def digest(array):
    return hashlib.blake2b(array.tobytes(), digest_size=16).digest()


# ==========================================================================
# Patch
# ==========================================================================

class Patch:
    def __init__(self, routed, new, cells, routed_values, new_values, prefix):
        self.routed = routed
        self.new = new
        self.cells = cells
        self.routed_values = routed_values
        self.new_values = new_values
        self.prefix = prefix
        self.added = []
        self.nets = []
        self.connections = []
        self.disconnections = []
        self.rectified = []
        self.copied = {}
        self.count = 0
        self.index(routed_values)

    def index(self, values):
        self.by_value = defaultdict(list)
        for net, value in values.items():
            if net.startswith('CONST'):
                continue
            self.by_value[digest(value)].append(net)

    def sinks(self, netlist):
        """Input pins of registers, latches, macros and pads, and output ports."""
        found = {}
        simulator_cells = self.cells
        for instance in netlist.instances.values():
            cell = simulator_cells[instance.master]
            if cell.sequential or not cell.functions or any(pin not in cell.functions for pin in cell.outputs):
                for pin in cell.inputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        found[(instance.name, pin)] = net
        for port, direction in netlist.ports.items():
            if direction != 'input':
                found[('PORT', port)] = netlist.resolve(port)
        return found

    def changed_sinks(self, routed_values):
        routed_sinks = self.sinks(self.routed)
        new_sinks = self.sinks(self.new)
        changed = []
        for key, new_net in new_sinks.items():
            if key not in routed_sinks:
                if key[0] == 'PORT' or key[0] not in self.routed.instances:
                    fail(f"{key[0]}/{key[1]} of the new netlist is not in the routed one")
                continue
            routed_value = routed_values.get(routed_sinks[key])
            new_value = self.new_values.get(new_net)
            if routed_value is None or new_value is None or not np.array_equal(routed_value, new_value):
                changed.append(key)
        return sorted(changed), routed_sinks, new_sinks

    def fanout_cone(self, net):
        """Routed gates whose value depends on a net, in evaluation order."""
        simulator = self.routed_simulator
        found = set()
        nets = [net]
        while nets:
            current = nets.pop()
            for load, _ in self.routed.loads.get(current, []):
                if load in found or load == 'PORT' or load not in simulator.position:
                    continue
                found.add(load)
                instance = self.routed.instances[load]
                for pin in self.cells[instance.master].outputs:
                    out = instance.pins.get(pin)
                    if out is not None:
                        nets.append(out)
        return sorted(found, key=simulator.position.get)

    def cone_nets(self, netlist, nets, stop):
        """Nets in the combinational fan-in of some nets, sources included."""
        found = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            if net in stop:
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == 'PORT':
                continue
            instance = netlist.instances[driver[0]]
            cell = self.cells[instance.master]
            if cell.sequential or driver[1] not in cell.functions:
                continue
            for pin in cell.inputs:
                if pin in instance.pins:
                    pending.append(instance.pins[pin])
        return found

    def matched(self, net, excluded):
        """A routed net with the value of a new net, nearest by name."""
        value = self.new_values.get(net)
        if value is None:
            return None
        candidates = [candidate for candidate in self.by_value.get(digest(value), [])
                      if candidate not in excluded]
        if not candidates:
            return None
        driver = self.new.driver.get(net)
        anchor = driver[0] if driver else net

        def closeness(candidate):
            routed_driver = self.routed.driver.get(candidate)
            name = routed_driver[0] if routed_driver else candidate
            common = 0
            for left, right in zip(anchor, name):
                if left != right:
                    break
                common += 1
            return (-common, len(self.routed.loads.get(candidate, [])), candidate)

        return min(candidates, key=closeness)

    def build(self, net, excluded):
        """A routed net that carries a new net's value, copying gates as needed."""
        if net in ('CONST0', 'CONST1'):
            return net
        if net in self.copied and not excluded:
            return self.copied[net]
        found = self.matched(net, excluded)
        if found is not None:
            return found
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == 'PORT':
            fail(f"new net {net} has no equal in the routed netlist and no gate to copy")
        instance = self.new.instances[driver[0]]
        cell = self.cells[instance.master]
        if cell.sequential or driver[1] not in cell.functions:
            fail(f"new net {net} comes from {instance.name}, which the routed netlist lacks")
        inputs = {pin: self.build(instance.pins[pin], excluded) for pin in cell.inputs if pin in instance.pins}
        name = self.new_name()
        output = f"{name}_{driver[1]}"
        self.added.append((name, instance.master, instance.name))
        self.nets.append(output)
        for pin, source in inputs.items():
            self.connections.append((name, pin, source))
        self.connections.append((name, driver[1], output))
        self.copied[net] = output
        return output

    def build_cost(self, net, excluded, seen=None):
        """Gates that build() would copy for a net, without copying them."""
        if seen is None:
            seen = set()
        if net in ('CONST0', 'CONST1') or net in seen:
            return 0
        seen.add(net)
        if net in self.copied and not excluded:
            return 0
        if self.matched(net, excluded) is not None:
            return 0
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == 'PORT':
            return 0
        instance = self.new.instances[driver[0]]
        cell = self.cells[instance.master]
        if cell.sequential or driver[1] not in cell.functions:
            return 0
        return 1 + sum(self.build_cost(instance.pins[pin], excluded, seen)
                       for pin in cell.inputs if pin in instance.pins)

    def new_name(self):
        self.count += 1
        return f"{self.prefix}_{self.count}"


# ==========================================================================
# Routed netlist after the edit
# ==========================================================================

def apply_edit(routed, cells, patch, removed_wires):
    """The routed netlist with the patch applied, for the final comparison."""
    for name, master, _ in patch.added:
        routed.instances[name] = Instance(name, master)
    for name, pin in patch.disconnections:
        routed.instances[name].pins.pop(pin, None)
    for name, pin, net in patch.connections:
        routed.instances[name].pins[pin] = net
    for name in removed_wires:
        routed.instances.pop(name, None)
    routed.finish(cells)


def dead_gates(routed, cells):
    """Combinational gates whose outputs reach nothing, and their diodes."""
    removed = set()
    changed = True
    while changed:
        changed = False
        loads = defaultdict(list)
        for instance in routed.instances.values():
            if instance.name in removed:
                continue
            cell = cells[instance.master]
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is not None:
                    loads[net].append(instance)
        for port, direction in routed.ports.items():
            if direction != 'input':
                loads[routed.resolve(port)].append(None)
        for instance in routed.instances.values():
            if instance.name in removed:
                continue
            cell = cells[instance.master]
            if cell.sequential or not cell.outputs or any(pin not in cell.functions for pin in cell.outputs):
                continue
            reached = False
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                for load in loads.get(net, []):
                    if load is None or cells[load.master].outputs:
                        reached = True
            if not reached:
                removed.add(instance.name)
                changed = True
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    for load in loads.get(net, []):
                        if load is not None and not cells[load.master].outputs:
                            removed.add(load.name)
    return removed


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file, once each')
    parser.add_argument('--hold', action='append', default=[],
                        help='input port held at a constant in both netlists, PORT=0 or PORT=1')
    parser.add_argument('--ignore', action='append', default=[],
                        help='output port that layout rewired (scan outputs), left out of the comparison')
    parser.add_argument('--prefix', default='eco1', help='name prefix of added cells and nets')
    parser.add_argument('--out', required=True, help='Tcl file of edits')
    parser.add_argument('--report', required=True, help='text report')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    routed = Netlist(arguments.routed)
    new = Netlist(arguments.new)
    routed.finish(cells)
    new.finish(cells)

    held = {}
    for item in arguments.hold:
        port, value = item.split('=')
        held[f"port:{port}"] = int(value)

    routed_simulator = Simulator(routed, cells)
    new_simulator = Simulator(new, cells)
    routed_values = routed_simulator.run(held)
    new_values = new_simulator.run(held)

    patch = Patch(routed, new, cells, routed_values, new_values, arguments.prefix)
    patch.routed_simulator = routed_simulator
    changed, routed_sinks, new_sinks = patch.changed_sinks(routed_values)
    for port in arguments.ignore:
        ignored = [key for key in new_sinks if key[0] == 'PORT' and re.fullmatch(re.escape(port) + r'(\[\d+\])?', key[1])]
        if not ignored:
            fail(f"--ignore {port} matches no output port")
        for key in ignored:
            new_sinks.pop(key)
            routed_sinks.pop(key, None)
    changed = [key for key in changed if key in new_sinks]
    report = [f"routed netlist   {arguments.routed}: {len(routed.instances)} cells",
              f"new netlist      {arguments.new}: {len(new.instances)} cells",
              f"vectors          {WORDS * 64}",
              f"changed sinks    {len(changed)}"]
    for key in changed:
        report.append(f"  sink {key[0]}/{key[1]}")
    if not changed:
        fail("the new netlist computes what the routed one does: nothing to patch")

    # Rectification points: a routed net in the fan-in of the changed sinks
    # whose value, replaced by that of a new net, mends the most sinks and
    # breaks none
    remaining = set(changed)
    values = dict(routed_values)
    rounds = 0
    while remaining and rounds < 8:
        rounds += 1
        targets = [routed_sinks[key] for key in remaining]
        routed_cone = patch.cone_nets(routed, targets, set())
        new_targets = [new_sinks[key] for key in remaining]
        new_cone = patch.cone_nets(new, new_targets, set())
        unmatched = sorted(net for net in new_cone
                           if net in new_values and digest(new_values[net]) not in patch.by_value)
        candidates = sorted(net for net in routed_cone
                            if net in routed.driver and routed.driver[net][0] != 'PORT'
                            and routed.driver[net][0] in routed_simulator.position)
        best = None
        for new_net in unmatched:
            new_value = new_values[new_net]
            for inverted in (False, True):
                wanted = ~new_value if inverted else new_value
                distances = []
                for net in candidates:
                    difference = np.bitwise_xor(values[net], wanted)
                    distances.append((int(np.unpackbits(difference.view(np.uint8)).sum()), net))
                distances.sort()
                for distance, net in distances[:3]:
                    if distance == 0:
                        continue
                    trial = {net: wanted}
                    cone = patch.fanout_cone(net)
                    merged = ChainValues(values, trial)
                    for gate in cone:
                        routed_simulator.evaluate(gate, merged)
                    mended = 0
                    broken = 0
                    for key, routed_net in routed_sinks.items():
                        if key not in new_sinks:
                            continue
                        if routed_net not in trial:
                            continue
                        now_equal = np.array_equal(trial[routed_net], new_values[new_sinks[key]])
                        before_equal = key not in remaining
                        if now_equal and not before_equal:
                            mended += 1
                        if before_equal and not now_equal:
                            broken += 1
                    # Among points that mend as many sinks, the one that adds
                    # the fewest cells wins, then the nearest value, then
                    # the names in order, so that the patch never depends on
                    # the order in which sets are walked
                    if broken == 0 and mended > 0:
                        copies = patch.build_cost(new_net, set(trial))
                        added = copies + 1 if inverted or copies == 0 else copies
                        score = (-mended, added, distance, net, new_net, inverted)
                        if best is None or score < best[0]:
                            best = (score, net, new_net, inverted, trial)
        if best is None:
            break
        _, routed_net, new_net, inverted, trial = best
        excluded = set(trial)
        source = patch.build(new_net, excluded)
        driver = routed.driver[routed_net]
        patch.disconnections.append(driver)
        if inverted:
            name = patch.new_name()
            patch.added.append((name, 'sg13g2_inv_1', '(inverter)'))
            patch.connections.append((name, 'A', source))
            patch.connections.append((name, 'Y', routed_net))
        elif source in patch.nets:
            patch.nets.remove(source)
            patch.connections = [(item[0], item[1], routed_net if item[2] == source else item[2])
                                 for item in patch.connections]
            patch.copied = {key: (routed_net if value == source else value)
                            for key, value in patch.copied.items()}
        else:
            name = patch.new_name()
            patch.added.append((name, 'sg13g2_buf_1', '(buffer)'))
            patch.connections.append((name, 'A', source))
            patch.connections.append((name, 'X', routed_net))
        patch.rectified.append((routed_net, new_net, inverted))
        values.update(trial)
        patch.index(values)
        remaining = {key for key in remaining
                     if not np.array_equal(values[routed_sinks[key]], new_values[new_sinks[key]])}
        report.append(f"rectified        {routed_net} now carries new net {new_net}"
                      f"{' inverted' if inverted else ''}, {len(changed) - len(remaining)} of {len(changed)} sinks mended")

    # Sinks left over take their whole new cone
    for key in sorted(remaining):
        if key[0] == 'PORT':
            print('\n'.join(report))
            fail(f"output port {key[1]} differs, and a port's driver is not patched")
        source = patch.build(new_sinks[key], set())
        patch.disconnections.append(key)
        patch.connections.append((key[0], key[1], source))
        report.append(f"cone copied      {key[0]}/{key[1]}")

    # Apply, sweep and compare again
    removed = dead_gates_after(routed, cells, patch)
    check = Simulator(routed, cells)
    check_values = check.run(held)
    still = []
    final_sinks = patch.sinks(routed)
    for key, new_net in new_sinks.items():
        routed_net = final_sinks.get(key)
        if routed_net is None:
            continue
        if not np.array_equal(check_values.get(routed_net, np.zeros(WORDS, dtype=np.uint64)), new_values[new_net]):
            still.append(key)
    for key in still:
        report.append(f"STILL DIFFERS    {key[0]}/{key[1]}")

    area_added = sum(cells[master].area for _, master, _ in patch.added)
    report.append(f"cells added      {len(patch.added)} ({area_added:.1f} um2)")
    for name, master, origin in patch.added:
        report.append(f"  add {name} {master} copy of {origin}")
    report.append(f"cells removed    {len(removed)}")
    for name in sorted(removed):
        report.append(f"  remove {name} {removed_masters[name]}")

    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('  ')))
    if still:
        fail(f"{len(still)} sinks still differ after the patch")

    with open(arguments.out, 'w') as handle:
        handle.write("# Functional patch written by flow/eco_patch.py\n")
        for net in patch.nets:
            handle.write(f"eco_net {{{net}}}\n")
        for name, master, _ in patch.added:
            handle.write(f"eco_cell {{{name}}} {master}\n")
        for name, pin in patch.disconnections:
            handle.write(f"eco_disconnect {{{name}}} {{{pin}}}\n")
        for name, pin, net in patch.connections:
            if net in ('CONST0', 'CONST1'):
                fail(f"{name}/{pin} needs a constant, which the patch does not make")
            handle.write(f"eco_connect {{{name}}} {{{pin}}} {{{net}}}\n")
        for name in sorted(removed):
            handle.write(f"eco_remove {{{name}}}\n")
    print(f"eco_patch: {len(patch.added)} cells added, {len(removed)} removed, "
          f"{len(patch.rectified)} nets rectified, {len(remaining)} cones copied")


removed_masters = {}


def dead_gates_after(routed, cells, patch):
    """Gates that the edit leaves unloaded, and not those unloaded before."""
    before = dead_gates(routed, cells)
    apply_edit(routed, cells, patch, [])
    removed = dead_gates(routed, cells) - before
    for name in removed:
        removed_masters[name] = routed.instances[name].master
    for name in removed:
        routed.instances.pop(name)
    routed.finish(cells)
    return removed


class ChainValues(dict):
    """Trial values over the base values: writes go to the trial."""

    def __init__(self, base, trial):
        super().__init__()
        self.base = base
        self.trial = trial

    def get(self, key, default=None):
        if key in self.trial:
            return self.trial[key]
        return self.base.get(key, default)

    def __getitem__(self, key):
        return self.get(key)

    def __setitem__(self, key, value):
        self.trial[key] = value

    def __contains__(self, key):
        return key in self.trial or key in self.base


if __name__ == '__main__':
    main()
