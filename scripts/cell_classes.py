#!/usr/bin/env python3
#==============================================================================
# cell_classes.py
# Placed cells of a level by class and unit
#==============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import layout_data
import scan_netlist

sys.setrecursionlimit(100000)

# Synthesis names the cells that it creates with a bare number.
ANONYMOUS = re.compile(r'^_\d+_$')
CLOCK_PINS = {'CLK', 'clk', 'ring_clk'}
CLOCK_PASS = re.compile(r'^(BUF|INV|CKINV|HB|ICG)')

# Name prefixes of the cells that layout adds, by class
LAYOUT_PREFIXES = [
    ('scan stitching', r'scan_out_buffer'),
    ('hold buffers', r'hold\d'),
    ('port buffers', r'(input|output)\d'),
    ('repair buffers', r'(rebuffer|load_slew|split|wire|max_length|gain|fanout)\d'),
    ('repair logic', r'(remap|clone)\d'),
]

CLASS_ORDER = ['synthesized logic', 'scan stitching', 'clock tree', 'port buffers', 'repair buffers',
               'repair logic', 'hold buffers', 'tie cells', 'spare cells', 'taps', 'row ends', 'decaps', 'fillers', 'SRAMs', 'lanes']


def unit_of(name, top):
    """Unit of a named instance: the first level of its hierarchy, with the
    instance under a generate block."""
    parts = name.split('.')
    if len(parts) == 1:
        return top
    if parts[0].startswith('g_') and len(parts) > 2:
        return f'{parts[0]}.{parts[1]}'
    return parts[0]


def pin_direction(masters, cell, pin):
    master = masters.get(cell)
    if master is None:
        return None
    if pin in master.pins:
        return master.pins[pin]
    return master.pins.get(re.sub(r'\[\d+\]$', '', pin))


#---- Netlist ----

class Netlist:
    """Drivers and loads of every net of a flat netlist, by the LEF pin
    directions."""

    def __init__(self, path, top, masters):
        modules = scan_netlist.read_netlist(path)
        if top not in modules:
            raise SystemExit(f'cell_classes: no module {top} in {path}')
        self.module = modules[top]
        self.connections = scan_netlist.Connections(self.module, {})
        self.cells = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown = set()
        for instance in self.module.instances:
            name = scan_netlist.plain_name(instance.name)
            self.cells[name] = instance.cell
            for pin, bits in instance.pins.items():
                names = [pin] if len(bits) == 1 else [f'{pin}[{index}]' for index in range(len(bits) - 1, -1, -1)]
                for bit_pin, net in zip(names, bits):
                    net = self.connections.find(net)
                    direction = pin_direction(masters, instance.cell, bit_pin)
                    if direction is None:
                        self.unknown.add(instance.cell)
                    elif direction == 'OUTPUT':
                        self.outputs[name].append((bit_pin, net))
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.inputs[name].append((bit_pin, net))
                        self.loads[net].append((name, bit_pin))

    def units(self, top):
        """Unit of every cell. A cell without a hierarchical name belongs to the
        unit whose registers it feeds, else to the one that feeds it, else to
        several units."""
        forward = {}
        backward = {}

        def reached(name):
            if name in forward:
                return forward[name]
            forward[name] = set()
            found = set()
            for _, net in self.outputs[name]:
                for load, _ in self.loads[net]:
                    found |= {unit_of(load, top)} if not ANONYMOUS.match(load) else reached(load)
            forward[name] = found
            return found

        def feeding(name):
            if name in backward:
                return backward[name]
            backward[name] = set()
            found = set()
            for _, net in self.inputs[name]:
                if net not in self.driver:
                    continue
                source, _ = self.driver[net]
                found |= {unit_of(source, top)} if not ANONYMOUS.match(source) else feeding(source)
            backward[name] = found
            return found

        result = {}
        for name in self.cells:
            if not ANONYMOUS.match(name):
                result[name] = unit_of(name, top)
                continue
            ahead = reached(name)
            if len(ahead) == 1:
                result[name] = next(iter(ahead))
                continue
            behind = feeding(name)
            if len(behind) == 1:
                result[name] = next(iter(behind))
            elif not ahead and not behind:
                result[name] = 'between ports'
            else:
                result[name] = 'several units'
        return result

    def clock_cells(self):
        """Cells that pass a clock on its way to a clock pin."""
        found = set()
        frontier = [net for name in self.cells for pin, net in self.inputs[name] if pin in CLOCK_PINS]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            if not CLOCK_PASS.match(self.cells[name]):
                continue
            found.add(name)
            for pin, source in self.inputs[name]:
                if pin in ('A', 'CLK'):
                    frontier.append(source)
        return found


#---- Classes ----

def classify(design, masters, synthesized, clock):
    """Class of every placed component, and the names that fit no class."""
    classes = {}
    unknown = []
    for name, component in design.components.items():
        master = masters.get(component.master)
        kind = master.kind if master else ''
        if kind.startswith('BLOCK'):
            classes[name] = 'SRAMs' if component.master.startswith('fakeram') else 'lanes'
        elif name.startswith('spare_'):
            classes[name] = 'spare cells'
        elif component.master.startswith('FILLER'):
            classes[name] = 'fillers'
        elif component.master.startswith('DECAP'):
            classes[name] = 'decaps'
        elif kind == 'CORE WELLTAP':
            classes[name] = 'row ends' if name.startswith('PHY_EDGE') else 'taps'
        elif kind in ('CORE TIEHIGH', 'CORE TIELOW'):
            classes[name] = 'tie cells'
        elif name in synthesized:
            classes[name] = 'synthesized logic'
        elif name in clock:
            classes[name] = 'clock tree'
        else:
            for label, pattern in LAYOUT_PREFIXES:
                if re.match(pattern, name):
                    classes[name] = label
                    break
            else:
                unknown.append(name)
    return classes, unknown


def area_of(design, masters, names):
    total = 0.0
    for name in names:
        master = masters.get(design.components[name].master)
        if master:
            total += master.width * master.height
    return total


def main():
    parser = argparse.ArgumentParser(description='Counts the placed cells of a level by class and unit.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--def', dest='def_file', required=True, help='final placed design')
    parser.add_argument('--netlist', required=True, help='final netlist')
    parser.add_argument('--synth', required=True, help='synthesized netlist')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--signoff-report', default=None,
                        help="the level's sign-off report, whose placed_cells is matched to the classes")
    parser.add_argument('--placed-cells', type=int, default=None, help='placed_cells, where no report is at hand')
    args = parser.parse_args()

    masters = layout_data.read_lef(args.lef)
    design = layout_data.read_def(args.def_file)
    final = Netlist(args.netlist, args.top, masters)
    synth = Netlist(args.synth, args.top, masters)
    problems = []
    placed_cells = args.placed_cells
    if args.signoff_report:
        try:
            with open(args.signoff_report) as stream:
                placed_cells = int(json.load(stream)['figures']['placed_cells'])
        except (OSError, ValueError, KeyError, TypeError) as error:
            problems.append(f'placed_cells not read from {args.signoff_report}: {error}')
    for cell in sorted(final.unknown | synth.unknown):
        problems.append(f'cell {cell} has no pin directions in the LEF files')
    for name, component in design.components.items():
        if component.master not in masters:
            problems.append(f'master {component.master} of {name} is in no LEF file')

    units = synth.units(args.top)
    classes, unknown = classify(design, masters, set(units), final.clock_cells())
    strays = Counter(re.sub(r'\d+$', '', name) for name in unknown)
    for prefix, number in strays.most_common():
        problems.append(f'{number} cells named {prefix}* fit no class')
    missing = [name for name in final.cells if name not in design.components]
    for name in missing[:10]:
        problems.append(f'{name} of the netlist is not placed')

    members = defaultdict(list)
    for name, label in classes.items():
        members[label].append(name)

    print(f'Placed cells of {args.top} by class')
    print(f'design {args.def_file}, netlists {args.netlist} and {args.synth}')
    print()
    print(f'{"Class":28s} {"Cells":>8s} {"Area (um^2)":>12s}')
    total = 0
    for label in CLASS_ORDER:
        names = members.get(label, [])
        total += len(names)
        print(f'{label:28s} {len(names):8d} {area_of(design, masters, names):12.1f}')
    print(f'{"total":28s} {total:8d} {area_of(design, masters, list(classes)):12.1f}')
    scan_flops = sum(1 for name in members.get('synthesized logic', [])
                     if design.components[name].master.startswith('SDF'))
    print(f'Of the synthesized logic, {scan_flops} cells are scan flops.')
    ties = members.get('tie cells', [])
    from_synthesis = sum(1 for name in ties if name in units)
    print(f'Of the tie cells, {from_synthesis} come from synthesis and {len(ties) - from_synthesis} from layout.')

    # Cells that layout added, by the prefix of their names
    added = Counter(re.sub(r'[\d_]+$', '', re.sub(r'_\d.*', '', name)) for name, label in classes.items()
                    if label in ('scan stitching', 'clock tree', 'port buffers', 'repair buffers', 'repair logic',
                                 'hold buffers'))
    print()
    print('Cells that layout added, by name prefix')
    for prefix, number in sorted(added.items(), key=lambda item: -item[1]):
        print(f'{prefix:28s} {number:8d}')

    # Which classes the sign-off counts
    count = {label: len(members.get(label, [])) for label in CLASS_ORDER}
    physical = count['fillers'] + count['decaps']
    candidates = [
        ('every component', total),
        ('without fillers and decaps', total - physical),
        ('without fillers, decaps, taps and row ends', total - physical - count['taps'] - count['row ends']),
        ('without fillers, decaps, taps, row ends and macros',
         total - physical - count['taps'] - count['row ends'] - count['SRAMs'] - count['lanes']),
    ]
    print()
    for text, value in candidates:
        mark = ''
        if value == placed_cells:
            mark = '  = placed_cells of the sign-off'
        print(f'{text:52s} {value:8d}{mark}')
    if placed_cells is not None and not any(value == placed_cells for _, value in candidates):
        problems.append(f'no sum of classes gives placed_cells {placed_cells}')

    # Synthesized logic by unit, against the synthesized netlist
    # Macros are counted above and stay out of the units.
    logic = {name: unit for name, unit in units.items()
             if not getattr(masters.get(synth.cells[name]), 'kind', '').startswith('BLOCK')}
    present = [name for name in logic if name in design.components]
    synthesized = Counter(logic.values())
    placed = Counter(logic[name] for name in present)
    registers = Counter(logic[name] for name in present if '$_' in name)
    print()
    print('Standard cells of the synthesized netlist by unit, and those of them still placed')
    print(f'{"Unit":28s} {"Synthesis":>9s} {"Placed":>8s} {"Change":>7s} {"Registers":>9s}')
    for unit in sorted(synthesized, key=lambda unit: -synthesized[unit]):
        print(f'{unit:28s} {synthesized[unit]:9d} {placed[unit]:8d} {placed[unit] - synthesized[unit]:+7d} '
              f'{registers[unit]:9d}')
    print(f'{"total":28s} {sum(synthesized.values()):9d} {sum(placed.values()):8d} '
          f'{sum(placed.values()) - sum(synthesized.values()):+7d} {sum(registers.values()):9d}')
    removed = Counter(synth.cells[name] for name in logic if name not in design.components)
    if removed:
        print()
        print('Synthesized cells that layout removed, by master')
        for master, number in removed.most_common():
            print(f'{master:28s} {number:8d}')

    print()
    for text in problems:
        print(f'FAIL  {text}')
    if problems:
        print(f'cell classes: FAIL, {len(problems)} problems')
        return 1
    print('cell classes: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
