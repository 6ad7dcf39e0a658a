#==============================================================================
# scan_netlist.py
# Structural netlist reader and scan chain tracer
#==============================================================================

import re
from collections import defaultdict

#---- Reading ----
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.#=]|\S")
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
DIRECTIONS = ('input', 'output', 'inout')


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """Bit nets of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port, way in self.ports.items() if way == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(' ', text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError('unexpected end of netlist')
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != '[':
            return None
        self.take('[')
        msb = self.number()
        self.take(':')
        lsb = self.number()
        self.take(']')
        return msb, lsb

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == 'module':
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == '(':
            self.skip_to(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in DIRECTIONS or token in ('wire', 'reg', 'tri', 'supply0', 'supply1'):
                self.declaration(module, token)
            elif token == 'assign':
                self.assignment(module)
            elif token in ('specify', 'initial', 'always', 'timeunit', 'timeprecision', 'parameter', 'localparam'):
                raise NetlistError(f"'{token}' in module {module.name}: not a structural netlist")
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        if self.peek() in ('wire', 'reg', 'logic'):
            self.take()
        bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in DIRECTIONS:
                module.ports[name] = kind
            if self.take() == ';':
                return

    def assignment(self, module):
        left = self.expression(module)
        self.take('=')
        right = self.expression(module)
        self.take(';')
        if len(left) != len(right):
            raise NetlistError(f'assign of {len(right)} bits to {len(left)} in {module.name}')
        module.aliases.extend(zip(left, right))

    def instance(self, module, cell):
        if self.peek() == '#':
            self.take('#')
            self.take('(')
            depth = 1
            while depth:
                token = self.take()
                depth += {'(': 1, ')': -1}.get(token, 0)
        instance = Instance(cell, self.take().lstrip('\\'))
        self.take('(')
        while self.peek() != ')':
            self.take('.')
            pin = self.take()
            self.take('(')
            instance.pins[pin] = [] if self.peek() == ')' else self.expression(module)
            self.take(')')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append(instance)

    def expression(self, module):
        if self.peek() == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == '}':
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] in 'hH' else 2 if value[0] in 'bB' else 10))[2:] \
                if not re.search('[xXzZ?]', value) else value[1:]
            width = int(width) if width else len(digits)
            return [f"1'b{bit}" for bit in digits.rjust(width, '0')[-width:]]
        if token.isdigit():
            raise NetlistError(f'unsized constant {token} in {module.name}')
        if self.peek() == '[':
            self.take('[')
            high = self.number()
            low = high
            if self.peek() == ':':
                self.take(':')
                low = self.number()
            self.take(']')
            step = -1 if high >= low else 1
            return [f'{token}[{index}]' for index in range(high, low + step, step)]
        return module.bits(token)


def read_netlist(path):
    with open(path) as source:
        return Parser(source.read()).modules()


def plain_name(name):
    """An instance name as the layout database and its reports write it, without escapes."""
    return name.replace('\\', '').strip()


#---- Connectivity ----
SCAN_FLOP = re.compile(r'SDF')
BUFFER    = re.compile(r'(BUF|HB)')
INVERTER  = re.compile(r'(CK)?INV')


class Connections:
    """Loads and pins of every bit net of one module."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.root = {}
        for left, right in module.aliases:
            self.root[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.pin_net = {}
        for instance in module.instances:
            ports = blocks[instance.cell].ranges if instance.cell in blocks else {}
            for pin, bits in instance.pins.items():
                if pin in ports or len(bits) > 1:
                    msb, lsb = ports.get(pin, (len(bits) - 1, 0))
                    step = -1 if msb >= lsb else 1
                    names = [f'{pin}[{index}]' for index in range(msb, lsb + step, step)]
                    if len(names) != len(bits):
                        raise NetlistError(f'{instance.name}.{pin}: {len(bits)} bits on a {len(names)}-bit pin')
                else:
                    names = [pin]
                for name, net in zip(names, bits):
                    net = self.find(net)
                    self.pin_net[instance.name, name] = net
                    self.loads[net].append((instance, name))
        self.outputs = {self.find(bit): bit for bit in module.port_bits('output') if bit.startswith('scan_out[')}

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def scan_flops(self):
        return [instance for instance in self.module.instances if SCAN_FLOP.match(instance.cell)]

    def reach(self, net):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters, with the
        inverters passed on the way."""
        found = []
        frontier = [(self.find(net), 0)]
        visited = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in self.outputs:
                found.append(('port', self.outputs[current], inversions))
            for instance, pin in self.loads[current]:
                if SCAN_FLOP.match(instance.cell) and pin == 'SI':
                    found.append(('flop', instance, inversions))
                elif instance.cell in self.blocks and pin.startswith('scan_in['):
                    found.append(('block', (instance, pin), inversions))
                elif pin == 'A' and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    step = 1 if INVERTER.match(instance.cell) else 0
                    frontier.append((self.pin_net[instance.name, 'Y'], inversions + step))
        return found


#---- Chains ----
class Chain:
    """A traced chain: its flops in shift order, the inverters between them and the blocks passed."""

    def __init__(self, name):
        self.name = name
        self.flops = []
        self.inverters = 0
        self.blocks = []
        self.end = None
        self.error = None

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverting(self):
        return (len(self.flops) + self.inverters) % 2 == 1


def trace_chain(connections, chain, block_chains=None):
    """Follows chain from port scan_in[chain] to the output port it reaches. block_chains maps a
    block cell name to its own traced chains, indexed by chain number."""
    result = Chain(chain)
    net = f'scan_in[{chain}]'
    visited = set()
    while True:
        reached = connections.reach(net)
        if len(reached) != 1:
            places = ', '.join(describe(kind, what) for kind, what, _ in reached) or 'nothing'
            last = result.flops[-1] if result.flops else f'scan_in[{chain}]'
            result.error = f'after {last} the chain reaches {places}'
            return result
        kind, what, inversions = reached[0]
        result.inverters += inversions
        if kind == 'port':
            result.end = what
            return result
        if kind == 'flop':
            if what.name in visited:
                result.error = f'loop at {what.name}'
                return result
            visited.add(what.name)
            result.flops.append(plain_name(what.name))
            net = connections.pin_net.get((what.name, 'QN'))
            if net is None:
                result.error = f'{what.name} has no QN connection'
                return result
            continue
        instance, pin = what
        index = int(pin[len('scan_in['):-1])
        inner = (block_chains or {}).get(instance.cell, {}).get(index)
        if inner is None or inner.error or inner.end != f'scan_out[{index}]':
            result.error = f'{instance.name} chain {index} is not a whole chain'
            return result
        result.blocks.append((instance.name, index, len(result.flops)))
        result.flops.extend(f'{instance.name}/{flop}' for flop in inner.flops)
        result.inverters += inner.inverters
        net = connections.pin_net.get((instance.name, f'scan_out[{index}]'))
        if net is None:
            result.error = f'{instance.name} has no scan_out[{index}] connection'
            return result


def describe(kind, what):
    if kind == 'port':
        return f'port {what}'
    if kind == 'flop':
        return f'flop {plain_name(what.name)}'
    return f'{what[0].name}.{what[1]}'


def chain_numbers(module):
    """Chain numbers given by the module's scan_in port."""
    return sorted(int(bit[len('scan_in['):-1]) for bit in module.bits('scan_in') if bit.startswith('scan_in['))


def read_chain_report(path):
    """Flop names by chain from the layout flow's chain report: one line of chain and flop."""
    chains = defaultdict(list)
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                chains[int(fields[0])].append(plain_name(fields[1]))
            elif fields:
                raise NetlistError(f'{path}: cannot read line: {line.strip()}')
    return chains
