#!/usr/bin/env python3
#==============================================================================
# eco_patch.py
# Functional patch of a routed netlist from new synthesis
#==============================================================================

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import read_lef, read_settings, tcl_list  # noqa: E402
from scan_netlist import NetlistError, read_netlist  # noqa: E402


class PatchError(Exception):
    pass


#==============================================================================
# Liberty
#==============================================================================

GROUP     = re.compile(r'^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
WANTED    = ('direction', 'function', 'next_state', 'clocked_on', 'bus_type', 'bit_from', 'bit_to')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.other_storage = False

    @property
    def sequential(self):
        return self.state is not None or self.other_storage

    @property
    def register(self):
        return self.state is not None

    @property
    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == 'input']

    @property
    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == 'output']


def read_liberty(paths):
    """Pin directions, output functions and storage of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        types = {}
        stack = []
        cell = None
        with opener(path, 'rt') as source:
            for line in source:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip('"')
                    stack.append((kind, name))
                    if kind == 'cell' and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == 'type':
                        types[name] = {}
                    elif cell is not None and kind == 'ff':
                        cell.state = [part.strip().strip('"') for part in name.split(',')]
                    elif cell is not None and kind in ('latch', 'statetable', 'ff_bank', 'latch_bank'):
                        cell.other_storage = True
                elif cell is not None or (stack and stack[-1][0] == 'type'):
                    attribute = ATTRIBUTE.match(line) if ':' in line else None
                    if attribute and attribute.group(1) in WANTED:
                        key, value = attribute.groups()
                        kind, name = stack[-1]
                        if kind == 'type':
                            types[name][key] = value
                        elif kind in ('pin', 'bus') and len(stack) == 3:
                            if key == 'direction':
                                cell.directions[name] = value
                            elif key == 'function':
                                cell.functions[name] = value
                            elif key == 'bus_type':
                                cell.buses[name] = value
                        elif kind == 'ff' and key in ('next_state', 'clocked_on'):
                            setattr(cell, key, value)
                for _ in range(line.count('}')):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == 'cell' and len(stack) == 1:
                            cell = None
        for cell in cells.values():
            for bus, kind in list(cell.buses.items()):
                if isinstance(kind, str):
                    bounds = types.get(kind, {})
                    cell.buses[bus] = (int(bounds.get('bit_from', 0)), int(bounds.get('bit_to', 0)))
    return cells


#---- Boolean functions ----
# Liberty's precedence: inversion, then XOR, then AND, then OR.
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]")


def compile_function(text, names):
    """A Liberty function as a Python function of a list of bit-parallel words and the word mask."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == '!':
            return f'(M ^ {operand()})'
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise PatchError(f"unbalanced function '{text}'")
            result = inner
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'M'
        elif token in names:
            result = f'v[{names.index(token)}]'
        else:
            raise PatchError(f"function '{text}' names '{token}', which is not a pin")
        while peek() == "'":
            take()
            result = f'(M ^ {result})'
        return result

    def exclusive():
        result = operand()
        while peek() == '^':
            take()
            result = f'({result} ^ {operand()})'
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {conjunction()})'
        return result

    code = disjunction()
    if peek() is not None:
        raise PatchError(f"cannot read function '{text}'")
    return eval(f'lambda v, M: {code}')  # noqa: S307 - text comes from the kit's Liberty


class FunctionLibrary(dict):
    """Compiled functions of the Liberty cells, made when a netlist first uses a cell."""

    def __init__(self, cells):
        super().__init__()
        self.cells = cells

    def __missing__(self, name):
        if name not in self.cells:
            raise PatchError(f'cell {name} is in no Liberty file')
        self[name] = Function(self.cells[name])
        return self[name]

    def __contains__(self, name):
        return name in self.cells


class Function:
    """Compiled outputs and storage of one cell."""

    def __init__(self, cell):
        self.cell = cell
        self.pins = cell.inputs
        state = list(cell.state or [])
        self.outputs = {pin: compile_function(cell.functions[pin], state + self.pins)
                        for pin in cell.outputs if pin in cell.functions}
        self.next_state = None
        self.inverted = False
        if cell.register:
            if 'D' not in self.pins or not cell.next_state:
                raise PatchError(f'{cell.name}: a register cell without a D pin or next state')
            self.next_state = compile_function(cell.next_state, self.pins)
            data = self.pins.index('D')
            ones = [0] * len(self.pins)
            ones[data] = 1
            high = self.next_state(ones, 1)
            low = self.next_state([0] * len(self.pins), 1)
            if high == low:
                raise PatchError(f'{cell.name}: D does not set the stored value with the other inputs low')
            self.inverted = high == 0

    def buffer_parity(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if self.cell.sequential or len(self.pins) != 1 or len(self.outputs) != 1:
            return None
        output = next(iter(self.outputs.values()))
        low, high = output([0], 1), output([1], 1)
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None

    def constant(self):
        """The value of a tie cell, else None."""
        if self.cell.sequential or self.pins or len(self.outputs) != 1:
            return None
        return next(iter(self.outputs.values()))([], 1)


#==============================================================================
# Netlists
#==============================================================================

REGISTER_SUFFIX = re.compile(r'\$_\w+_$')
CONSTANTS = {"1'b0": 0, "1'b1": 1}


def register_name(instance):
    """A register as both netlists know it: without escapes and without the cell-kind suffix."""
    return REGISTER_SUFFIX.sub('', instance.replace('\\', ''))


class Design:
    """Flat connectivity of one netlist, by bit net."""

    def __init__(self, path, library, top):
        modules = read_netlist(path)
        if top not in modules:
            raise PatchError(f'{path}: no module {top}')
        module = modules[top]
        self.path = path
        self.library = library
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(set)

        root = {}

        def find(net):
            while net in root:
                net = root[net]
            return net

        for left, right in module.aliases:
            if find(left) != find(right):
                root[find(left)] = find(right)
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.ports[bit] = direction
                net = find(bit)
                if direction == 'input':
                    self.driver[net] = ('', bit)
                else:
                    self.loads[net].add(('', bit))
        for instance in module.instances:
            if instance.cell not in library:
                raise PatchError(f'{path}: cell {instance.cell} of {instance.name} is in no Liberty file')
            cell = library[instance.cell].cell
            self.cells[instance.name] = instance.cell
            self.pins[instance.name] = {}
            for pin, bits in instance.pins.items():
                for name, net in zip(pin_bits(cell, pin, len(bits)), bits):
                    self.connect(instance.name, name, find(net))

    def connect(self, instance, pin, net):
        cell = self.library[self.cells[instance]].cell
        self.pins[instance][pin] = net
        if cell.directions.get(bus_of(pin)) == 'output':
            if net in self.driver and net not in CONSTANTS:
                raise PatchError(f'{self.path}: net {net} has two drivers')
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].add((instance, pin))

    def disconnect(self, instance, pin):
        net = self.pins[instance].pop(pin)
        if self.driver.get(net) == (instance, pin):
            del self.driver[net]
        self.loads[net].discard((instance, pin))
        return net

    def add(self, instance, cell):
        if instance in self.cells:
            raise PatchError(f'instance {instance} exists already')
        self.cells[instance] = cell
        self.pins[instance] = {}

    def remove(self, instance):
        for pin in list(self.pins[instance]):
            self.disconnect(instance, pin)
        del self.cells[instance]
        del self.pins[instance]

    def rename(self, instance, name):
        if name in self.cells:
            raise PatchError(f'instance {name} exists already')
        pins = dict(self.pins[instance])
        cell = self.cells[instance]
        self.remove(instance)
        self.add(name, cell)
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def function(self, instance):
        return self.library[self.cells[instance]]

    def nets(self):
        return set(self.driver) | {net for net, loads in self.loads.items() if loads}

    def output_nets(self):
        return {load[1]: net for net, loads in self.loads.items() for load in loads if load[0] == ''}

    def registers(self):
        return {register_name(name): name for name in self.cells if self.function(name).cell.register}


def bus_of(pin):
    return pin.split('[', 1)[0]


def pin_bits(cell, pin, width):
    """Bit pin names of a connection, most significant first."""
    if pin in cell.buses:
        first, last = cell.buses[pin]
        step = -1 if first >= last else 1
        names = [f'{pin}[{index}]' for index in range(first, last + step, step)]
        if len(names) != width:
            raise PatchError(f'{cell.name}.{pin}: {width} bits on a {len(names)}-bit bus')
        return names
    if width != 1:
        return [f'{pin}[{index}]' for index in range(width - 1, -1, -1)]
    return [pin]


#==============================================================================
# Random simulation
#==============================================================================

# Each pattern word is cut into blocks with a different chance of a one, so
# that wide decodes and rare enables see both values: one draw (1/2), the AND
# or OR of two (1/4, 3/4) and of three (1/8, 7/8).
BIASES = ((1, 'and'), (2, 'and'), (2, 'or'), (3, 'and'), (3, 'or'))


class Patterns:
    """Random words of bit-parallel patterns, drawn by the name of each free input."""

    def __init__(self, seed, block_bits, constants):
        self.seed = seed
        self.block_bits = block_bits
        self.width = block_bits * len(BIASES)
        self.mask = (1 << self.width) - 1
        self.constants = constants
        self.cache = {}

    def value(self, key):
        if key in self.constants:
            return self.mask if self.constants[key] else 0
        if key not in self.cache:
            generator = random.Random(f'{self.seed}/{key}')
            word = 0
            for index, (draws, combine) in enumerate(BIASES):
                block = generator.getrandbits(self.block_bits)
                for _ in range(draws - 1):
                    draw = generator.getrandbits(self.block_bits)
                    block = block & draw if combine == 'and' else block | draw
                word |= block << (index * self.block_bits)
            self.cache[key] = word
        return self.cache[key]


def simulate(design, patterns, tag):
    """Signature of every net. Ports, registers, macros and other storage are free inputs, keyed by
    name so that both netlists draw the same values."""
    mask = patterns.mask
    value = {"1'b0": 0, "1'b1": mask}
    for net, (instance, pin) in design.driver.items():
        if instance == '':
            value[net] = patterns.value(f'port:{pin}')

    order = []
    state = {}
    for instance in design.cells:
        function = design.function(instance)
        if function.cell.register:
            stored = patterns.value(f'register:{register_name(instance)}')
            internal = (mask ^ stored) if function.inverted else stored
            state[instance] = [internal, mask ^ internal]
        elif function.cell.sequential or len(function.outputs) < len(function.cell.outputs):
            for pin, net in design.pins[instance].items():
                if design.driver.get(net) == (instance, pin):
                    value[net] = patterns.value(f'pin:{instance}/{pin}')
            continue
        order.append(instance)

    # Registers first, then the gates in an order in which every input is known.
    waiting = defaultdict(list)
    missing = {}
    ready = []
    for instance in order:
        function = design.function(instance)
        if instance in state:
            ready.append(instance)
            continue
        count = 0
        for pin in function.pins:
            net = design.pins[instance].get(pin)
            if net is not None and net not in value and net in design.driver:
                waiting[net].append(instance)
                count += 1
        missing[instance] = count
        if count == 0:
            ready.append(instance)
    done = 0
    while ready:
        instance = ready.pop()
        done += 1
        function = design.function(instance)
        if instance in state:
            # A register's outputs follow from its stored value alone.
            inputs = [0] * len(function.pins)
        else:
            inputs = [input_value(design, value, patterns, tag, instance, pin) for pin in function.pins]
        for pin, output in function.outputs.items():
            net = design.pins[instance].get(pin)
            if net is None:
                continue
            word = output(state.get(instance, []) + inputs, mask) & mask
            if net not in value:
                value[net] = word
                for load in waiting.pop(net, []):
                    missing[load] -= 1
                    if missing[load] == 0:
                        ready.append(load)
    if done != len(order):
        stuck = sorted(instance for instance, count in missing.items() if count > 0)[:5]
        raise PatchError(f'{design.path}: combinational loop through {", ".join(stuck)}')
    return value


def input_value(design, value, patterns, tag, instance, pin):
    """Word at a gate input. Open inputs and undriven nets read as free values of their own."""
    net = design.pins[instance].get(pin)
    if net is None:
        return patterns.value(f'open:{tag}:{instance}/{pin}')
    if net not in value:
        return patterns.value(f'open:{tag}:{net}')
    return value[net]


def next_states(design, value, patterns):
    """Next stored value of every register, by register name."""
    mask = patterns.mask
    result = {}
    for instance in design.cells:
        function = design.function(instance)
        if not function.cell.register:
            continue
        inputs = []
        for pin in function.pins:
            net = design.pins[instance].get(pin)
            inputs.append(value.get(net, 0) if net is not None else 0)
        word = function.next_state(inputs, mask) & mask
        result[register_name(instance)] = (mask ^ word) if function.inverted else word
    return result


def macro_inputs(design, value):
    """Signature at each input pin of each macro and storage cell other than a register."""
    result = {}
    for instance in design.cells:
        function = design.function(instance)
        if function.cell.register or (not function.cell.sequential and function.outputs):
            continue
        for pin, net in design.pins[instance].items():
            if function.cell.directions.get(bus_of(pin)) == 'input':
                result[instance, pin] = value.get(net, 0)
    return result


def logic_levels(design):
    """Gates between each net and the free inputs, for choosing among equal nets. The netlist has
    been simulated before, which fails on a combinational loop."""
    levels = {}
    for net in design.nets():
        stack = [net]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None or driver[0] == '' or design.function(driver[0]).cell.sequential:
                levels[current] = 0
                stack.pop()
                continue
            instance = driver[0]
            inputs = [design.pins[instance][pin] for pin in design.function(instance).pins
                      if pin in design.pins[instance]]
            pending = [input_net for input_net in inputs if input_net not in levels]
            if pending:
                stack.extend(pending)
                continue
            levels[current] = 1 + max((levels[input_net] for input_net in inputs), default=0)
            stack.pop()
    return levels


#==============================================================================
# Patch
#==============================================================================

class Patch:
    """Edits of the start netlist, which the object changes in place, towards the new netlist."""

    def __init__(self, start, new, prefix, scan_swap, first_patterns, second_patterns):
        self.start = start
        self.new = new
        self.prefix = prefix
        self.scan_swap = scan_swap
        self.first = first_patterns
        self.second = second_patterns

        self.start_value = simulate(start, first_patterns, 'start')
        self.new_value = simulate(new, first_patterns, 'new')
        self.start_check = simulate(start, second_patterns, 'start')
        self.new_check = simulate(new, second_patterns, 'new')
        self.levels = logic_levels(start)

        # A rare event can read as a constant in random patterns, so constants
        # are matched only to the nets of tie cells.
        mask = first_patterns.mask
        self.by_value = defaultdict(list)
        for net, word in self.start_value.items():
            if net in CONSTANTS or word in (0, mask):
                continue
            self.by_value[word].append(net)
        self.tie_nets = {}
        for net, (instance, _pin) in start.driver.items():
            if instance and start.function(instance).constant() is not None and start.loads.get(net):
                self.tie_nets.setdefault(start.function(instance).constant(), net)

        self.resolved = {}
        self.copies = {}
        self.added_nets = []
        self.added_cells = []
        self.new_flops = []
        self.moves = []
        self.reused = set()

    #---- Comparison ----
    def changed_registers(self):
        start_registers = self.start.registers()
        new_registers = self.new.registers()
        gone = sorted(set(start_registers) - set(new_registers))
        if gone:
            raise PatchError(f'registers missing from the new netlist, which this patch cannot remove: '
                             f'{", ".join(gone[:10])}')
        start_next = next_states(self.start, self.start_value, self.first)
        new_next = next_states(self.new, self.new_value, self.first)
        start_again = next_states(self.start, self.start_check, self.second)
        new_again = next_states(self.new, self.new_check, self.second)
        changed = []
        added = []
        for name in sorted(new_registers):
            if name not in start_registers:
                added.append(name)
            elif start_next[name] != new_next[name] or start_again[name] != new_again[name]:
                changed.append(name)
        return changed, added, start_registers, new_registers

    def changed_macro_pins(self):
        start_pins = macro_inputs(self.start, self.start_value)
        new_pins = macro_inputs(self.new, self.new_value)
        start_again = macro_inputs(self.start, self.start_check)
        new_again = macro_inputs(self.new, self.new_check)
        missing = sorted(set(new_pins) - set(start_pins))
        if missing:
            instance, pin = missing[0]
            raise PatchError(f'macro pin {instance}/{pin} of the new netlist is not in the start netlist')
        return sorted(key for key in new_pins
                      if new_pins[key] != start_pins[key] or new_again[key] != start_again[key])

    def changed_outputs(self, skipped):
        start_ports = self.start.output_nets()
        new_ports = self.new.output_nets()
        result = []
        for bit, net in sorted(new_ports.items()):
            if any(fnmatch.fnmatchcase(bit, pattern) for pattern in skipped):
                continue
            if bit not in start_ports:
                raise PatchError(f'output {bit} of the new netlist is not a port of the start netlist')
            if self.new_value.get(net, 0) != self.start_value.get(start_ports[bit], 0):
                result.append(bit)
        return result

    #---- Nets of the new netlist in the start netlist ----
    def equal_start_net(self, net):
        """The start net that computes the same function, confirmed by the second patterns."""
        word = self.new_value.get(net)
        if word is None:
            return None
        candidates = [candidate for candidate in self.by_value.get(word, ())
                      if self.start_check.get(candidate) == self.new_check.get(net)]
        if not candidates:
            return None
        # Inputs reach the logic through their port buffers, so a port's own net comes last.
        return min(candidates, key=lambda candidate: (self.start.driver.get(candidate, ('x',))[0] == '',
                                                      self.levels.get(candidate, 0),
                                                      len(self.start.loads.get(candidate, ())), candidate))

    def resolve(self, net):
        """Start net or added net that carries a net of the new netlist into the patched design."""
        if net in self.resolved:
            return self.resolved[net]
        if net in CONSTANTS:
            return self.constant(CONSTANTS[net])
        driver = self.new.driver.get(net)
        if driver is not None and driver[0] and self.new.function(driver[0]).constant() is not None:
            return self.constant(self.new.function(driver[0]).constant())
        match = self.equal_start_net(net)
        if match is not None:
            self.resolved[net] = match
            self.reused.add(match)
            return match
        if driver is None:
            raise PatchError(f'net {net} of the new netlist has no driver and no equal in the start netlist')
        instance, pin = driver
        if instance == '':
            raise PatchError(f'input {pin} of the new netlist has no equal in the start netlist')
        if self.new.function(instance).cell.register:
            raise PatchError(f'register output {net} ({instance}) of the new netlist has no equal in the '
                             f'start netlist and its register is not new')
        if self.new.function(instance).cell.sequential or not self.new.function(instance).outputs:
            raise PatchError(f'output {instance}/{pin} of a macro or storage cell of the new netlist has no '
                             f'equal in the start netlist')
        copy = self.copy_gate(instance)
        return self.output_net(copy, pin, net)

    def output_net(self, copy, pin, net):
        name = self.net_name(net)
        self.resolved[net] = name
        self.added_nets.append(name)
        self.start.connect(copy, pin, name)
        return name

    def copy_gate(self, instance):
        if instance in self.copies:
            return self.copies[instance]
        name = self.cell_name(instance)
        cell = self.new.cells[instance]
        self.copies[instance] = name
        self.start.add(name, cell)
        self.added_cells.append((name, cell))
        for pin in self.new.function(instance).pins:
            source = self.new.pins[instance].get(pin)
            if source is not None:
                self.start.connect(name, pin, self.resolve(source))
        return name

    def constant(self, bit):
        if bit in self.tie_nets:
            self.reused.add(self.tie_nets[bit])
            return self.tie_nets[bit]
        for instance, cell in self.new.cells.items():
            if self.new.function(instance).constant() == bit:
                break
        else:
            raise PatchError(f'no tie cell for constant {bit} in either netlist')
        name = f'{self.prefix}tie_{"high" if bit else "low"}'
        self.start.add(name, cell)
        self.added_cells.append((name, cell))
        net = f'{self.prefix}n_tie_{"high" if bit else "low"}'
        self.added_nets.append(net)
        self.start.connect(name, next(iter(self.new.function(instance).outputs)), net)
        self.tie_nets[bit] = net
        return net

    def net_name(self, net):
        stem = re.sub(r'\W+', '_', net.replace('\\', '')).strip('_')
        name = f'{self.prefix}n{stem}'
        if name in self.start.driver or self.start.loads.get(name):
            raise PatchError(f'net name {name} is taken in the start netlist')
        return name

    def cell_name(self, instance):
        stem = re.sub(r'\W+', '_', instance).strip('_')
        name = f'{self.prefix}{stem}'
        if name in self.start.cells:
            raise PatchError(f'instance name {name} is taken in the start netlist')
        return name

    #---- Registers ----
    def scan_master(self, master):
        for plain, scan in self.scan_swap:
            if master.startswith(plain + '_'):
                return master.replace(plain, scan, 1)
        raise PatchError(f'new register cell {master} has no scan twin in the settings')

    def add_register(self, instance):
        """A new register becomes a scan flop under its own name. Its clock, scan enable and scan input
        are joined in the layout, where the neighbours are known."""
        master = self.scan_master(self.new.cells[instance])
        self.start.add(instance, master)
        self.added_cells.append((instance, master))
        self.copies[instance] = instance
        for pin, net in self.new.pins[instance].items():
            if self.new.driver.get(net) == (instance, pin):
                name = self.net_name(net)
                self.resolved[net] = name
                self.added_nets.append(name)
                self.start.connect(instance, pin, name)
        self.new_flops.append((instance, self.clock_source(instance)))

    def connect_register_data(self, instance):
        net = self.new.pins[instance].get('D')
        if net is None:
            raise PatchError(f'register {instance} of the new netlist has an open D pin')
        self.start.connect(instance, 'D', self.resolve(net))

    def clock_source(self, instance):
        """Clock port or clock gate that drives a register of the new netlist, and the inversions between."""
        function = self.new.function(instance)
        pin = function.cell.clocked_on.strip('()!') if function.cell.clocked_on else 'CLK'
        net = self.new.pins[instance].get(pin)
        parity = 0
        for _ in range(64):
            driver = self.new.driver.get(net)
            if driver is None:
                raise PatchError(f'the clock of {instance} has no driver')
            source, source_pin = driver
            if source == '':
                return ('port', source_pin, parity)
            step = self.new.function(source).buffer_parity()
            if step is None:
                return ('gate', source, parity)
            parity ^= step
            net = self.new.pins[source][self.new.function(source).pins[0]]
        raise PatchError(f'the clock of {instance} passes over 64 buffers')

    def reconnect(self, instance, pin, new_net):
        old = self.start.disconnect(instance, pin)
        target = self.resolve(new_net)
        self.start.connect(instance, pin, target)
        self.moves.append((instance, pin, old, target))
        return old

    #---- Dead logic ----
    def sweep(self, nets):
        """Gates left without loads, from the nets that lost a pin back towards the registers."""
        removed = []
        removed_nets = []
        pending = list(nets)
        while pending:
            net = pending.pop()
            if self.start.loads.get(net):
                continue
            driver = self.start.driver.get(net)
            if driver is None:
                if net in self.start.loads and net not in CONSTANTS:
                    removed_nets.append(net)
                continue
            instance = driver[0]
            if instance == '' or instance not in self.start.cells:
                continue
            function = self.start.function(instance)
            if function.cell.sequential or not function.outputs:
                continue
            outputs = [output for pin, output in self.start.pins[instance].items() if pin in function.outputs]
            if any(self.start.loads.get(output) for output in outputs):
                continue
            inputs = [net_in for pin, net_in in self.start.pins[instance].items() if pin not in function.outputs]
            self.start.remove(instance)
            removed.append(instance)
            removed_nets.extend(output for output in outputs if output not in CONSTANTS)
            pending.extend(inputs)
        return removed, sorted(set(removed_nets))


#==============================================================================
# Spare cells
#==============================================================================

SPARE_ROW = re.compile(r'^(spare_\S+)\s+(spare_\S+)\s+(\w+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+'
                       r'(free|used|tie)\b')


class Spare:
    def __init__(self, name, group, kind, master, x, y, clock, state):
        self.name = name
        self.group = group
        self.kind = kind
        self.master = master
        self.place = (x, y)
        self.clock = clock
        self.state = state


def read_spares(path):
    """Spares of a level from its inventory, which must have passed."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != 'PASS  spare inventory':
        raise PatchError(f'{path}: the spare inventory did not pass')
    spares = {}
    inside = False
    for number, line in enumerate(lines, 1):
        if line == '#---- Spares ----':
            inside = True
            continue
        if not inside or line.startswith('spare '):
            continue
        if not line.strip():
            break
        match = SPARE_ROW.match(line)
        if not match:
            raise PatchError(f'{path} line {number}: spare not read: {line}')
        name, group, kind, master, x, y, clock, state = match.groups()
        spares[name] = Spare(name, group, kind, master, float(x), float(y), clock, state)
    if not spares:
        raise PatchError(f'{path}: no spares listed')
    return spares


def read_spare_registers(paths):
    """Registers that earlier patches put on spare flops, by spare, from their reports."""
    registers = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        heading = [number for number, line in enumerate(lines) if line.startswith('registers added (')]
        if len(heading) != 1 or not lines[heading[0]].endswith('), on spare flops'):
            raise PatchError(f'{path}: no list of registers added on spare flops')
        count = int(lines[heading[0]].split('(')[1].split(')')[0])
        rows = lines[heading[0] + 1:heading[0] + 1 + count]
        for row in rows:
            fields = row.split()
            if len(fields) != 2 or not row.startswith('    ') or not fields[1].startswith('spare_'):
                raise PatchError(f'{path}: register on a spare flop not read: {row}')
            registers[fields[1]] = fields[0]
        if len(rows) != count or (heading[0] + 1 + count < len(lines) and lines[heading[0] + 1 + count].strip()):
            raise PatchError(f'{path}: the list of registers on spare flops does not hold {count} rows')
    return registers


class SpareDesign(Design):
    """The start netlist, whose free spare flops are no registers of the function. A spare flop that an
    earlier patch used is its register, under that register's name."""

    def __init__(self, path, library, top, spares, spare_registers=None):
        super().__init__(path, library, top)
        self.spares = {name for name in self.cells if name.replace('\\', '') in spares}
        missing = set(spares) - {name.replace('\\', '') for name in self.spares}
        if missing:
            raise PatchError(f'spares missing from the start netlist: {", ".join(sorted(missing)[:5])}')
        self.original = {}
        for spare, register in (spare_registers or {}).items():
            if spare not in spares or spares[spare].state != 'used':
                raise PatchError(f'{spare}, which holds {register}, is no used spare of the inventory')
            name = next(name for name in self.spares if name.replace('\\', '') == spare)
            self.spares.discard(name)
            self.rename(name, register)
            self.original[register] = name

    def registers(self):
        return {key: name for key, name in super().registers().items() if name not in self.spares}

    def layout_name(self, instance):
        return self.original.get(instance, instance)


class SparePatch(Patch):
    """A patch whose new gates and flops take free spare cells of their kind. Gates are copied as in
    the plain patch, under provisional names, and then mapped onto spares, each nearest to the pins
    that it connects, in the order in which the cones were copied."""

    def __init__(self, start, new, prefix, scan_swap, first_patterns, second_patterns, spares, places):
        super().__init__(start, new, prefix, scan_swap, first_patterns, second_patterns)
        self.spares = spares
        self.places = places
        self.kind_of = {}
        for spare in spares.values():
            if spare.kind not in ('tiehi', 'tielo'):
                self.kind_of.setdefault(spare.master, spare.kind)
        self.kind_masters = {kind: master for master, kind in self.kind_of.items()}
        self.ties = {}
        self.mapped = {}
        self.uses = {}
        self.net_alias = {}
        self.rewired = []
        self.rewire_count = 0
        self.built = {}
        self.clocks = {}

    def constant(self, bit):
        """A gate takes a constant from the ties of the group it lands in, which is chosen later."""
        net = f'{self.prefix}tie_{"high" if bit else "low"}'
        self.ties[net] = bit
        return net

    #---- Rewiring ----
    # A new net that differs from a start net only where another start net
    # is set, as a read word whose constant bit changed, is built from the two
    # with one or two gates, where copying its cone would take more.
    def resolve(self, net):
        if net not in self.resolved and net not in CONSTANTS and self.rewirable(net):
            built = self.rewire(net)
            if built is not None:
                return built
        return super().resolve(net)

    def rewirable(self, net):
        driver = self.new.driver.get(net)
        if driver is None or not driver[0]:
            return False
        function = self.new.function(driver[0])
        if function.cell.sequential or not function.outputs or function.constant() is not None:
            return False
        return self.equal_start_net(net) is None

    def copy_cost(self, net, seen):
        """Gates that copying the cone of a new net would add."""
        if net in seen or net in self.resolved or net in CONSTANTS:
            return 0
        seen.add(net)
        driver = self.new.driver.get(net)
        if driver is None or not driver[0] or not self.rewirable(net):
            return 0
        instance = driver[0]
        return 1 + sum(self.copy_cost(self.new.pins[instance][pin], seen)
                       for pin in self.new.function(instance).pins if pin in self.new.pins[instance])

    def literals(self):
        """Start nets and their complements by first signature, a net before a complement."""
        if not hasattr(self, 'literal_table'):
            mask = self.first.mask
            table = {}
            for word, nets in self.by_value.items():
                net = min(nets, key=lambda candidate: (self.start.driver.get(candidate, ('x',))[0] == '',
                                                       self.levels.get(candidate, 0), candidate))
                table[word] = (net, False)
            for word, (net, inverted) in list(table.items()):
                if not inverted and mask ^ word not in table:
                    table[mask ^ word] = (net, True)
            self.literal_table = table
        return self.literal_table

    def literal_node(self, literal, complement):
        """The literal, or its complement, from a start net: an equal net where there is one, else an
        inverter."""
        net, inverted = literal
        if inverted == complement:
            return ('net', net)
        match = self.literals().get(self.first.mask ^ self.start_value[net])
        if match is not None and not match[1]:
            return ('net', match[0])
        return ('inv', [('net', net)])

    def structures(self, word):
        """Small structures of spare kinds over start nets whose first signature is the word."""
        mask = self.first.mask
        table = self.literals()
        found = []
        if mask ^ word in table and not table[mask ^ word][1]:
            found.append(('inv', [('net', table[mask ^ word][0])]))
        for other, (net, inverted) in table.items():
            if inverted:
                continue
            partner = table.get(word ^ other)
            if partner is not None and not partner[1]:
                found.append(('xor2', [('net', net), ('net', partner[0])]))
            partner = table.get(mask ^ word ^ other)
            if partner is not None and not partner[1]:
                found.append(('xnor2', [('net', net), ('net', partner[0])]))
        for target, inverted_output in ((word, False), (mask ^ word, True)):
            outside = mask ^ target
            covers = sorted(((bin(other).count('1'), other, literal) for other, literal in table.items()
                             if other and not other & outside), key=lambda item: -item[0])
            for _count, first, first_literal in covers[:64]:
                rest = target & ~first
                if not rest:
                    continue
                for _other_count, second, second_literal in covers:
                    if second & rest != rest:
                        continue
                    if inverted_output:
                        found.append(('nor2', [self.literal_node(first_literal, False),
                                               self.literal_node(second_literal, False)]))
                    else:
                        found.append(('nand2', [self.literal_node(first_literal, True),
                                                self.literal_node(second_literal, True)]))
                        found.append(('inv', [('nor2', [self.literal_node(first_literal, False),
                                                        self.literal_node(second_literal, False)])]))
                    break
        return found

    def merges(self, word):
        """Structures of one literal or-ed with the and of two, E | X & Y, or the complement of that, as
        an AOI22 with both B inputs on E."""
        mask = self.first.mask
        table = self.literals()
        found = []
        for target, inverted_output in ((word, False), (mask ^ word, True)):
            outside = mask ^ target
            inside = sorted(((bin(other).count('1'), other, literal) for other, literal in table.items()
                             if other and not other & outside), key=lambda item: -item[0])
            for _count, first, first_literal in inside[:16]:
                rest = target & ~first
                if not rest:
                    continue
                over = sorted(((bin(other).count('1'), other, literal) for other, literal in table.items()
                               if other & rest == rest and other != mask), key=lambda item: item[0])
                for _x_count, second, second_literal in over[:16]:
                    spill = second & outside
                    if not spill:
                        continue
                    third = next((literal for _y_count, other, literal in over if not other & spill), None)
                    if third is None:
                        continue
                    product = [self.literal_node(second_literal, False), self.literal_node(third, False)]
                    term = self.literal_node(first_literal, False)
                    aoi = ('aoi22', product + [term, term])
                    if inverted_output:
                        found.append(aoi)
                    else:
                        found.append(('inv', [aoi]))
                        found.append(('nand2', [self.literal_node(first_literal, True), ('nand2', product)]))
                    break
        return found

    def evaluate(self, node, values, mask):
        if node[0] == 'net':
            return values[node[1]]
        function = self.library_function(node[0])
        inputs = [self.evaluate(child, values, mask) for child in node[1]]
        return next(iter(function.outputs.values()))(inputs, mask) & mask

    def library_function(self, kind):
        master = self.kind_masters.get(kind)
        if master is None:
            raise PatchError(f'no spare kind {kind}')
        return self.start.library[master]

    def gate_count(self, node):
        return 0 if node[0] == 'net' else 1 + sum(self.gate_count(child) for child in node[1])

    def rewire(self, net):
        word = self.new_value.get(net)
        if word is None:
            return None
        limit = self.copy_cost(net, set())
        if limit < 2:
            return None
        candidates = self.structures(word)
        if limit > 2 and min((self.gate_count(node) for node in candidates), default=limit) > 1:
            candidates += self.merges(word)
        best = None
        for node in candidates:
            cost = self.gate_count(node)
            if cost >= limit or (best is not None and cost >= best[0]):
                continue
            if self.evaluate(node, self.start_value, self.first.mask) != word:
                continue
            if self.evaluate(node, self.start_check, self.second.mask) != self.new_check.get(net):
                continue
            best = (cost, node)
        if best is None:
            return None
        self.rewired.append((net, best[0], limit))
        return self.build(best[1], net)

    def build(self, node, net=None):
        if node[0] == 'net':
            self.reused.add(node[1])
            return node[1]
        key = repr(node)
        if net is None and key in self.built:
            return self.built[key]
        inputs = [self.build(child) for child in node[1]]
        master = self.kind_masters[node[0]]
        self.rewire_count += 1
        name = self.cell_name(f'rewire_{self.rewire_count}')
        self.start.add(name, master)
        self.added_cells.append((name, master))
        for pin, source in zip(self.start.library[master].pins, inputs):
            self.start.connect(name, pin, source)
        output = next(iter(self.start.library[master].outputs))
        if net is None:
            target = self.net_name(f'rewire_{self.rewire_count}')
            self.added_nets.append(target)
        else:
            target = self.output_net_name(net)
        self.start.connect(name, output, target)
        self.built[key] = target
        return target

    def output_net_name(self, net):
        name = self.net_name(net)
        self.resolved[net] = name
        self.added_nets.append(name)
        return name

    def add_register(self, instance):
        """A new register takes a spare flop on the same clock port, with no gate or inversion between."""
        source = self.clock_source(instance)
        if source[0] != 'port' or source[2]:
            raise PatchError(f'new register {instance} is clocked from {source[0]} {source[1]}, and spare flops '
                             f'only from a clock port')
        self.clocks[instance] = source[1]
        super().add_register(instance)

    #---- Places ----
    def place_of(self, instance, targets):
        if instance in targets:
            return targets[instance]
        if instance in self.mapped:
            return self.spares[self.mapped[instance]].place
        return self.places.get(self.start.layout_name(instance).replace('\\', ''))

    def connected_pins(self, instance):
        """The driver of each input of a cell and the loads of each output."""
        function = self.start.function(instance)
        pins = []
        for pin, net in self.start.pins[instance].items():
            if net in self.ties or net in CONSTANTS:
                continue
            if function.cell.directions.get(bus_of(pin)) == 'output':
                pins += sorted(self.start.loads.get(net, ()))
            elif net in self.start.driver:
                pins.append(self.start.driver[net])
        return pins

    def pull_points(self, instance, targets):
        """Places of the pins that a new cell connects."""
        points = []
        for other, other_pin in self.connected_pins(instance):
            if other == '':
                point = self.places.get(f'port:{other_pin}')
            else:
                point = self.place_of(other, targets)
            if point is not None:
                points.append(point)
        return points

    def targets(self, cells):
        """Each new cell at the mean place of the pins it connects, the new ones at their place of the round
        before."""
        xs = [point[0] for point in self.places.values()]
        ys = [point[1] for point in self.places.values()]
        middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        targets = {instance: middle for instance in cells}
        for _round in range(100):
            for instance in cells:
                points = self.pull_points(instance, targets)
                if points:
                    targets[instance] = (sum(point[0] for point in points) / len(points),
                                         sum(point[1] for point in points) / len(points))
        return targets

    #---- Mapping ----
    def map_spares(self):
        flops = [name for name, _master in self.added_cells if self.start.function(name).cell.register]
        gates = [name for name, _master in self.added_cells if name not in flops]
        for name in gates:
            if self.start.cells[name] not in self.kind_of:
                raise PatchError(f'new gate {name} is {self.start.cells[name]}, of which there is no spare')
        targets = self.targets(flops + gates)
        taken = {spare.name for spare in self.spares.values() if spare.state != 'free'}
        for name in flops + gates:
            master = self.start.cells[name]
            kind = 'flop' if name in flops else self.kind_of[master]
            del targets[name]
            points = self.pull_points(name, targets)
            best = None
            for spare in self.spares.values():
                if spare.kind != kind or spare.name in taken:
                    continue
                if kind == 'flop' and spare.clock != self.clocks[name]:
                    continue
                if spare.master != master:
                    raise PatchError(f'spare {spare.name} is {spare.master}, and {name} needs {master}')
                cost = sum(abs(spare.place[0] - x) + abs(spare.place[1] - y) for x, y in points)
                if best is None or (cost, spare.name) < best[0]:
                    best = ((cost, spare.name), spare)
            if best is None:
                clock = f' on clock {self.clocks[name]}' if kind == 'flop' else ''
                raise PatchError(f'no free spare {kind}{clock} is left for {name}')
            taken.add(best[1].name)
            self.mapped[name] = best[1].name
        for name in flops + gates:
            self.take_spare(name, self.mapped[name])

    def start_name(self, spare):
        """The spare's instance as the start netlist writes it."""
        for name in (spare, '\\' + spare):
            if name in self.start.cells:
                return name
        raise PatchError(f'spare {spare} is not in the start netlist')

    def take_spare(self, copy, spare):
        """Moves the provisional cell's connections onto the spare, which leaves its tie nets."""
        target = self.start_name(spare)
        group = self.spares[spare].group
        function = self.start.function(copy)
        connections = {}
        for pin, net in list(self.start.pins[copy].items()):
            self.start.disconnect(copy, pin)
            if pin in function.outputs:
                present = self.start.pins[target].get(pin)
                if present is not None:
                    # The spare flop's output keeps its scan net, which takes the new loads.
                    for load in list(self.start.loads.get(net, ())):
                        self.start.disconnect(*load)
                        self.start.connect(load[0], load[1], present)
                    self.net_alias[net] = present
                    self.added_nets.remove(net)
                    continue
            elif net in self.ties:
                net = f'{group}_{"hi" if self.ties[net] else "lo"}'
            if pin in self.start.pins[target]:
                self.start.disconnect(target, pin)
            self.start.connect(target, pin, net)
            connections[pin] = net
        self.start.remove(copy)
        self.uses[spare] = connections

    def final_net(self, net):
        return self.net_alias.get(net, net)

    def wire_lengths(self):
        """For each used spare, the farthest pin that it connects: drivers of its inputs, loads of its
        outputs."""
        result = {}
        for spare in self.uses:
            here = self.spares[spare].place
            farthest = (0.0, '')
            for other, other_pin in self.connected_pins(self.start_name(spare)):
                plain = self.start.layout_name(other).replace('\\', '')
                if other == '':
                    point = self.places.get(f'port:{other_pin}')
                elif plain in self.spares:
                    point = self.spares[plain].place
                else:
                    point = self.places.get(plain)
                if point is None:
                    continue
                distance = abs(point[0] - here[0]) + abs(point[1] - here[1])
                if distance > farthest[0]:
                    farthest = (distance, f'{plain or "port"}/{other_pin}')
            result[spare] = farthest
        return result


#==============================================================================
# Output
#==============================================================================

def odb_name(name):
    """A name as the layout database keeps it: brackets inside an escaped name carry a backslash."""
    plain = name.replace('\\', '')
    if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', plain):
        return plain
    return plain.replace('[', r'\[').replace(']', r'\]')


def word(name):
    return '{' + odb_name(name) + '}'


def write_edits(path, patch, removed, removed_nets):
    lines = [
        '#' + '=' * 78,
        f'# {Path(path).name}',
        f'# Database edits of {patch.prefix.rstrip("_")} from the new netlist',
        '#' + '=' * 78,
        '',
        'set block   [ord::get_db_block]',
        'set library [ord::get_db]',
        '',
        '#---- Edit commands ----',
        'proc edit_inst {name} {',
        '    set inst [$::block findInst $name]',
        '    if {$inst eq "NULL"} {',
        '        error "eco: no instance $name"',
        '    }',
        '    return $inst',
        '}',
        '',
        'proc edit_net {name} {',
        '    set net [$::block findNet $name]',
        '    if {$net eq "NULL"} {',
        '        error "eco: no net $name"',
        '    }',
        '    return $net',
        '}',
        '',
        'proc add_cell {name master connections} {',
        '    set library_cell [$::library findMaster $master]',
        '    if {$library_cell eq "NULL"} {',
        '        error "eco: no master $master"',
        '    }',
        '    set inst [odb::dbInst_create $::block $library_cell $name]',
        '    if {$inst eq "NULL"} {',
        '        error "eco: cannot create $name"',
        '    }',
        '    foreach {pin net} $connections {',
        '        [$inst findITerm $pin] connect [edit_net $net]',
        '    }',
        '}',
        '',
        'proc move_pin {name pin net} {',
        '    set iterm [[edit_inst $name] findITerm $pin]',
        '    $iterm disconnect',
        '    $iterm connect [edit_net $net]',
        '}',
        '',
        f'#---- Nets added ({len(patch.added_nets)}) ----',
    ]
    for net in patch.added_nets:
        lines.append(f'odb::dbNet_create $block {word(net)}')
    lines += ['', f'#---- Cells added ({len(patch.added_cells)}) ----']
    for name, master in patch.added_cells:
        connections = ' '.join(f'{pin} {word(net)}' for pin, net in sorted(patch.start.pins.get(name, {}).items()))
        lines.append(f'add_cell {word(name)} {master} {{{connections}}}')
    lines += ['', f'#---- Pins moved ({len(patch.moves)}) ----']
    for instance, pin, _old, target in patch.moves:
        lines.append(f'move_pin {word(instance)} {pin} {word(target)}')
    lines += ['', f'#---- Cells removed ({len(removed)}) ----']
    for instance in removed:
        lines.append(f'odb::dbInst_destroy [edit_inst {word(instance)}]')
    lines += ['', f'#---- Nets removed ({len(removed_nets)}) ----']
    for net in removed_nets:
        lines.append(f'odb::dbNet_destroy [edit_net {word(net)}]')
    lines += ['', '#---- For the layout stage ----',
              f'set eco_prefix  {patch.prefix}',
              'set eco_flops {']
    for instance, (kind, source, parity) in patch.new_flops:
        lines.append(f'    {{{word(instance)} {kind} {word(source)} {parity}}}')
    lines.append('}')
    lines.append('set eco_changed {')
    for instance, pin, _old, _target in patch.moves:
        if pin == 'D':
            lines.append(f'    {word(instance)}')
    lines.append('}')
    Path(path).write_text('\n'.join(lines) + '\n')


def write_report(path, arguments, patch, changed, added, macro_pins, removed, start_count):
    masters = Counter(master for _name, master in patch.added_cells)
    limit = start_count // 100
    lines = [
        f'start netlist   {arguments.start}',
        f'new netlist     {arguments.new}',
        f'patterns        {patch.first.width} to find, {patch.second.width} to confirm',
        f'start cells     {start_count}',
        f'cells added     {len(patch.added_cells)}',
        f'cells removed   {len(removed)}',
        f'limit           {limit} added or moved (1% of the start cells)',
        f'nets added      {len(patch.added_nets)}',
        f'nets reused     {len(patch.reused)}',
        '',
        f'registers changed ({len(changed)})',
    ]
    lines += [f'    {name}' for name in changed]
    lines += ['', f'registers added ({len(added)})']
    lines += [f'    {name}' for name in added]
    if macro_pins:
        lines += ['', f'macro pins changed ({len(macro_pins)})']
        lines += [f'    {instance}/{pin}' for instance, pin in macro_pins]
    lines += ['', 'cells added by master']
    lines += [f'    {count:5d}  {master}' for master, count in sorted(masters.items())]
    lines += ['', f'cells removed ({len(removed)})']
    lines += [f'    {name}' for name in removed]
    Path(path).write_text('\n'.join(lines) + '\n')


def write_spare_edits(path, patch, kinds):
    lines = [
        '#' + '=' * 78,
        f'# {Path(path).name}',
        f'# Database edits of {patch.prefix.rstrip("_")} on spare cells',
        '#' + '=' * 78,
        '',
        '# The stage defines the edit commands (use_spare, move_pin).',
        '',
        f'#---- Nets added ({len(patch.added_nets)}) ----',
    ]
    for net in patch.added_nets:
        lines.append(f'odb::dbNet_create $block {word(net)}')
    lines += ['', f'#---- Spares used ({len(patch.uses)}) ----']
    for spare, connections in patch.uses.items():
        pins = ' '.join(f'{pin} {word(patch.final_net(net))}' for pin, net in sorted(connections.items()))
        lines.append(f'use_spare {word(spare)} {{{pins}}}')
    lines += ['', f'#---- Pins moved ({len(patch.moves)}) ----']
    for instance, pin, _old, target in patch.moves:
        lines.append(f'move_pin {word(patch.start.layout_name(instance))} {pin} {word(patch.final_net(target))}')
    lines += ['', '#---- For the layout stage ----',
              f'set eco_prefix {patch.prefix}',
              'set eco_spares {']
    for spare in patch.uses:
        lines.append(f'    {{{word(spare)} {patch.spares[spare].group} {kinds[spare]}}}')
    lines.append('}')
    lines.append('set eco_changed {')
    for instance, pin, _old, _target in patch.moves:
        if pin == 'D':
            lines.append(f'    {word(patch.start.layout_name(instance))}')
    for spare in patch.uses:
        if patch.spares[spare].kind == 'flop':
            lines.append(f'    {word(spare)}')
    lines.append('}')
    Path(path).write_text('\n'.join(lines) + '\n')


def write_spare_report(path, arguments, patch, changed, added, macro_pins, wires, idle, start_count):
    by_group = Counter((patch.spares[spare].group, patch.spares[spare].kind) for spare in patch.uses)
    longest = max(wires.items(), key=lambda item: item[1][0]) if wires else None
    lines = [
        f'start netlist   {arguments.start}',
        f'new netlist     {arguments.new}',
        f'inventory       {arguments.spares}',
        f'patterns        {patch.first.width} to find, {patch.second.width} to confirm',
        f'start cells     {start_count}',
        f'cells added     0',
        f'cells removed   0',
        f'spares used     {len(patch.uses)}',
        f'nets added      {len(patch.added_nets)}',
        f'nets reused     {len(patch.reused)}',
        f'longest wire    ' + (f'{longest[1][0]:.2f} um, {longest[0]} to {longest[1][1]}' if longest else 'none'),
        '',
        f'registers changed ({len(changed)})',
    ]
    lines += [f'    {name}' for name in changed]
    lines += ['', f'registers added ({len(added)}), on spare flops']
    lines += [f'    {name:<40} {patch.mapped[patch.new.registers()[name]]}' for name in added]
    if macro_pins:
        lines += ['', f'macro pins changed ({len(macro_pins)})']
        lines += [f'    {instance}/{pin}' for instance, pin in macro_pins]
    lines += ['', 'spares used by group and kind']
    lines += [f'    {group:<18} {kind:<6} {count:3d}' for (group, kind), count in sorted(by_group.items())]
    lines += ['', f'{"spare":<26} {"kind":<6} {"wire (um)":>9}  {"farthest pin":<50} in place of']
    copies = {spare: copy for copy, spare in patch.mapped.items()}
    for spare in patch.uses:
        distance, pin = wires[spare]
        lines.append(f'{spare:<26} {patch.spares[spare].kind:<6} {distance:9.2f}  {pin:<50} '
                     f'{copies[spare].replace(patch.prefix, "", 1).replace(chr(92), "")}')
    lines += ['', f'nets built from start nets in place of their cones ({len(patch.rewired)})']
    lines += [f'    {net.replace(chr(92), ""):<40} {gates} gates for {cone}' for net, gates, cone in patch.rewired]
    lines += ['', f'start nets left without loads ({len(idle)}), their drivers kept in place']
    lines += [f'    {net.replace(chr(92), "")}' for net in idle]
    Path(path).write_text('\n'.join(lines) + '\n')


#==============================================================================
# Check
#==============================================================================

def check_patched(patch, seed, block_bits, constants):
    """The patched start netlist must give every register and macro pin the next state of the new
    netlist on a third set of patterns."""
    patterns = Patterns(seed, block_bits, constants)
    patched = simulate(patch.start, patterns, 'start')
    wanted = simulate(patch.new, patterns, 'new')
    patched_next = next_states(patch.start, patched, patterns)
    wanted_next = next_states(patch.new, wanted, patterns)
    wrong = sorted(name for name, word in wanted_next.items() if patched_next.get(name) != word)
    patched_pins = macro_inputs(patch.start, patched)
    wrong += sorted(f'{instance}/{pin}' for (instance, pin), word in macro_inputs(patch.new, wanted).items()
                    if patched_pins.get((instance, pin)) != word)
    return wrong


#==============================================================================
# Main
#==============================================================================

def spare_main(arguments, constants, scan_swap, library):
    """The patch on spare cells: no cell is added or removed."""
    from spare_inventory import InventoryError, centre, read_layout
    spares = read_spares(arguments.spares)
    try:
        layout = read_layout(arguments.def_file)
    except InventoryError as error:
        raise PatchError(str(error)) from error
    masters = read_lef(arguments.lef)
    places = {name: centre(layout, masters, name) for name in layout.components}
    places.update({f'port:{name}': (x / layout.dbu, y / layout.dbu) for name, (x, y) in layout.ports.items()})

    spare_registers = read_spare_registers(arguments.registers)
    start = SpareDesign(arguments.start, library, arguments.top, spares, spare_registers)
    new = Design(arguments.new, library, arguments.top)
    start_count = len(start.cells)
    first = Patterns(arguments.seed, arguments.block_bits, constants)
    second = Patterns(arguments.seed + 1, arguments.block_bits, constants)
    patch = SparePatch(start, new, arguments.prefix, scan_swap, first, second, spares, places)

    changed, added, start_registers, new_registers = patch.changed_registers()
    macro_pins = patch.changed_macro_pins()
    outputs = patch.changed_outputs(arguments.skip_output)
    if outputs:
        raise PatchError(f'outputs whose function changed, which this patch cannot rewire: '
                         f'{", ".join(outputs[:10])}')

    for name in added:
        patch.add_register(new_registers[name])
    lost = []
    for name in added:
        patch.connect_register_data(new_registers[name])
    for name in changed:
        lost.append(patch.reconnect(start_registers[name], 'D', new.pins[new_registers[name]]['D']))
    for instance, pin in macro_pins:
        lost.append(patch.reconnect(instance, pin, new.pins[instance][pin]))
    idle = sorted({net for net in lost if not start.loads.get(net) and net not in CONSTANTS})

    patch.map_spares()
    wires = patch.wire_lengths()
    kinds = {spare: spares[spare].kind for spare in patch.uses}
    write_spare_edits(arguments.output, patch, kinds)
    write_spare_report(arguments.report, arguments, patch, changed, added, macro_pins, wires, idle, start_count)

    # The used spare flop takes the new register's name for the check, so
    # that both netlists draw its state alike.
    for name in added:
        register = new_registers[name]
        start.rename(patch.start_name(patch.mapped[register]), register)
    wrong = check_patched(patch, arguments.seed + 2, arguments.block_bits, constants)
    if wrong:
        Path(arguments.output).unlink()
        raise PatchError(f'the patched netlist differs from the new one at {len(wrong)} registers or pins, '
                         f'such as {", ".join(wrong[:5])}')
    longest = max(wires.values(), default=(0.0, ''))
    print(f'eco_patch: {len(changed)} registers changed, {len(added)} added, {len(macro_pins)} macro pins; '
          f'{len(patch.uses)} spares used, {len(patch.reused)} nets reused, longest wire {longest[0]:.2f} um')


def main():
    parser = argparse.ArgumentParser(description='Database edits that give a routed netlist the function of '
                                                 'a new synthesis')
    parser.add_argument('--start', required=True, help='netlist of the start database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--settings', required=True, help="the level's layout settings, for the scan flops")
    parser.add_argument('--prefix', required=True, help='start of the names of added cells and nets')
    parser.add_argument('--constant', action='append', default=[], metavar='PORT=VALUE',
                        help='input held in functional mode, such as scan_en=0')
    parser.add_argument('--skip-output', action='append', default=[], metavar='PATTERN',
                        help='outputs that the layout rewires, such as scan_out*')
    parser.add_argument('--block-bits', type=int, default=2048, help='patterns in each block of one bias')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--report', required=True)
    parser.add_argument('-o', '--output', required=True, help='Tcl file of database edits')
    parser.add_argument('--spares', help='spare inventory of the start layout: new logic takes spare cells')
    parser.add_argument('--def', dest='def_file', help='start layout, for the places of the cells')
    parser.add_argument('--lef', nargs='+', help='cell and macro LEF files, for their sizes')
    parser.add_argument('--registers', nargs='+', default=[], metavar='REPORT',
                        help='reports of earlier patches on the start layout, whose spare flops hold registers')
    arguments = parser.parse_args()
    if arguments.spares and not (arguments.def_file and arguments.lef):
        parser.error('--spares needs --def and --lef')

    try:
        settings = read_settings(arguments.settings)
        swap_list = tcl_list(settings['scan_swap'])
        scan_swap = list(zip(swap_list[0::2], swap_list[1::2]))
        constants = {}
        for item in arguments.constant:
            port, _, bit = item.partition('=')
            constants[f'port:{port}'] = int(bit)

        library = FunctionLibrary(read_liberty(arguments.liberty))
        if arguments.spares:
            spare_main(arguments, constants, scan_swap, library)
            return
        start = Design(arguments.start, library, arguments.top)
        new = Design(arguments.new, library, arguments.top)
        start_count = len(start.cells)
        first = Patterns(arguments.seed, arguments.block_bits, constants)
        second = Patterns(arguments.seed + 1, arguments.block_bits, constants)
        patch = Patch(start, new, arguments.prefix, scan_swap, first, second)

        changed, added, start_registers, new_registers = patch.changed_registers()
        macro_pins = patch.changed_macro_pins()
        outputs = patch.changed_outputs(arguments.skip_output)
        if outputs:
            raise PatchError(f'outputs whose function changed, which this patch cannot rewire: '
                             f'{", ".join(outputs[:10])}')

        # New registers first, so that cones that read them find their outputs.
        for name in added:
            patch.add_register(new_registers[name])
        lost = []
        for name in added:
            patch.connect_register_data(new_registers[name])
        for name in changed:
            lost.append(patch.reconnect(start_registers[name], 'D', new.pins[new_registers[name]]['D']))
        for instance, pin in macro_pins:
            lost.append(patch.reconnect(instance, pin, new.pins[instance][pin]))

        removed, removed_nets = patch.sweep(lost)

        wrong = check_patched(patch, arguments.seed + 2, arguments.block_bits, constants)
        if wrong:
            raise PatchError(f'the patched netlist differs from the new one at {len(wrong)} registers or pins, '
                             f'such as {", ".join(wrong[:5])}')
    except (PatchError, NetlistError) as error:
        sys.exit(f'eco_patch: {error}')

    write_edits(arguments.output, patch, removed, removed_nets)
    write_report(arguments.report, arguments, patch, changed, added, macro_pins, removed, start_count)
    print(f'eco_patch: {len(changed)} registers changed, {len(added)} added, {len(macro_pins)} macro pins; '
          f'{len(patch.added_cells)} cells added, {len(removed)} removed, {len(patch.reused)} nets reused')


if __name__ == '__main__':
    main()
