#!/usr/bin/env python3
#==============================================================================
# hold_causes.py
# Hold buffers of a final layout by cause
#==============================================================================

import argparse
import re
import sys
from collections import Counter

import cell_classes
import layout_data
import scan_netlist

HOLD       = re.compile(r'hold\d+$')
PORT_NAME  = re.compile(r'(input|output)\d+$')
HOLD_CELL  = re.compile(r'HB\d+xp\d+')
SEQUENTIAL = re.compile(r'(DFF|SDF|DHL|DLL)')
CAUSES     = ['scan hop', 'SRAM input', 'port', 'lane pin', 'other']
SHOWN      = 50


class TraceError(Exception):
    pass


#---- Chains ----

class Chains:
    """Start and end pins of the buffer chains in a flat netlist."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        find = netlist.connections.find
        self.inputs = {find(bit): bit for bit in netlist.module.port_bits('input')}
        self.outputs = {find(bit): bit for bit in netlist.module.port_bits('output')}
        self.kind = {}
        for name, cell in netlist.cells.items():
            master = masters.get(cell)
            if master and master.kind.startswith('BLOCK'):
                self.kind[name] = 'SRAM' if cell.startswith('fakeram') else 'lane'
            elif scan_netlist.BUFFER.match(cell) or scan_netlist.INVERTER.match(cell):
                self.kind[name] = 'repeater'

    def net(self, name, side):
        pins = (self.netlist.inputs if side == 'input' else self.netlist.outputs)[name]
        if len(pins) != 1:
            raise TraceError(f'{name} has {len(pins)} {side} nets')
        return pins[0][1]

    def start(self, name):
        """Driver pin of the chain, or (None, port) for an input port."""
        net = self.net(name, 'input')
        seen = set()
        while net not in self.inputs:
            if net in seen:
                raise TraceError(f'{name} lies on a loop of buffers at net {net}')
            seen.add(net)
            if net not in self.netlist.driver:
                raise TraceError(f'{name} is fed by net {net}, which has no driver')
            source, pin = self.netlist.driver[net]
            if self.kind.get(source) != 'repeater':
                return source, pin
            net = self.net(source, 'input')
        return None, self.inputs[net]

    def ends(self, name):
        """Load pins of the chain, and (None, port) for an output port."""
        found = []
        frontier = [self.net(name, 'output')]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                raise TraceError(f'{name} lies on a loop of buffers at net {net}')
            seen.add(net)
            if net in self.outputs:
                found.append((None, self.outputs[net]))
            for load, pin in self.netlist.loads[net]:
                if self.kind.get(load) == 'repeater':
                    frontier.append(self.net(load, 'output'))
                else:
                    found.append((load, pin))
        if not found:
            raise TraceError(f'{name} reaches no pin or port')
        return found

    def end_kind(self, load, pin):
        if load is None:
            return 'scan hop' if pin.startswith('scan_out[') else 'port'
        kind = self.kind.get(load)
        if kind == 'SRAM':
            return 'SRAM input'
        if kind == 'lane':
            return 'scan hop' if pin.startswith('scan_in[') else 'lane pin'
        if pin == 'SI' and scan_netlist.SCAN_FLOP.match(self.netlist.cells[load]):
            return 'scan hop'
        return 'other'

    def start_kind(self, source):
        if source is None:
            return 'port'
        if self.kind.get(source) == 'lane':
            return 'lane pin'
        return None

    def pin_label(self, load, pin):
        if SEQUENTIAL.match(self.netlist.cells[load]):
            return f'flop {pin}'
        return 'logic input'


#---- Inputs ----

def declared_components(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r'COMPONENTS (\d+) ;', line)
            if match:
                return int(match.group(1))
    return None


def number(name):
    return int(name[len('hold'):])


def main():
    parser = argparse.ArgumentParser(description='Splits the hold buffers of a final layout by cause.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--def', dest='def_file', required=True, help='final placed design')
    parser.add_argument('--netlist', required=True, help='final netlist')
    parser.add_argument('--lef', nargs='+', required=True)
    args = parser.parse_args()

    print(f'Hold buffers of {args.top} by cause')
    print(f'design {args.def_file}, netlist {args.netlist}')
    print()

    # A file that cannot be read ends the run here.
    source = ' '.join(args.lef)
    try:
        masters = layout_data.read_lef(args.lef)
        source = args.def_file
        design = layout_data.read_def(args.def_file)
        declared = declared_components(args.def_file)
        source = args.netlist
        netlist = cell_classes.Netlist(args.netlist, args.top, masters)
    except (OSError, ValueError, AttributeError, scan_netlist.NetlistError) as error:
        print(f'FAIL  {source} not read: {error}')
        print('hold causes: FAIL, inputs not read')
        return 1

    #---- Inputs against each other ----
    problems = []
    for cell in sorted(netlist.unknown):
        problems.append(f'cell {cell} has no pin directions in the LEF files')
    if declared is None:
        problems.append(f'{args.def_file} has no COMPONENTS section')
    elif declared != len(design.components):
        problems.append(f'{args.def_file} declares {declared} components, of which {len(design.components)} were read')
    placed = {name: component for name, component in design.components.items() if HOLD.match(name)}
    for name in sorted(placed, key=number):
        component = placed[name]
        if component.master not in masters:
            problems.append(f'master {component.master} of {name} is in no LEF file')
        if component.status == 'UNPLACED':
            problems.append(f'{name} is not placed')
        cell = netlist.cells.get(name)
        if cell is None:
            problems.append(f'{name} of the DEF is not in the netlist')
        elif cell != component.master:
            problems.append(f'{name} is {component.master} in the DEF and {cell} in the netlist')

    # The flow always adds hold buffers at both levels, so none at all means
    # that their names changed.
    if not placed:
        problems.append(f'no hold<N> instances in {args.def_file}')

    # Hold repair may size a port buffer to a hold cell in place of adding a
    # buffer. Such a cell keeps its input<N> or output<N> name, and inserted
    # hold buffers may stand between it and its port.
    sized_in_def = {name for name, component in design.components.items()
                    if PORT_NAME.match(name) and HOLD_CELL.match(component.master)}

    #---- Causes ----
    chains = Chains(netlist, masters)
    lanes = 'lane' in chains.kind.values()
    causes = Counter()
    mixed = Counter()
    other_pins = Counter()
    buffers = sorted((name for name in netlist.cells if HOLD.match(name)), key=number)
    for name in buffers:
        try:
            source, _ = chains.start(name)
            ends = chains.ends(name)
        except TraceError as error:
            problems.append(str(error))
            continue
        end_kinds = {chains.end_kind(load, pin) for load, pin in ends}
        kinds = end_kinds | {chains.start_kind(source)}
        cause = next(kind for kind in CAUSES if kind in kinds)
        causes[cause] += 1
        if len(end_kinds) > 1:
            mixed[', '.join(kind for kind in CAUSES if kind in end_kinds)] += 1
        if cause == 'other':
            other_pins.update(chains.pin_label(load, pin) for load, pin in ends)

    total = sum(causes.values())
    if total != len(placed):
        problems.append(f'{total} hold buffers were classified, but the DEF holds {len(placed)}')

    #---- Port buffers sized for hold ----
    sized = Counter()
    sized_names = set()
    for name, cell in netlist.cells.items():
        if not PORT_NAME.match(name) or not HOLD_CELL.match(cell):
            continue
        try:
            source, _ = chains.start(name)
            at_port = source is None or any(load is None for load, _ in chains.ends(name))
        except TraceError as error:
            problems.append(str(error))
            continue
        if not at_port:
            problems.append(f'{name} is a {cell} with a port buffer name, but joins no port')
            continue
        sized[cell] += 1
        sized_names.add(name)
    for name in sorted(sized_names ^ sized_in_def):
        component = design.components.get(name)
        problems.append(f'{name} is {netlist.cells.get(name)} in the netlist and '
                        f'{component.master if component else None} in the DEF')

    print(f'{"Cause":28s} {"Buffers":>8s} {"Share":>7s}')
    for cause in CAUSES:
        if cause == 'lane pin' and not lanes:
            continue
        share = 100.0 * causes[cause] / total if total else 0.0
        print(f'{cause:28s} {causes[cause]:8d} {share:6.1f}%')
    print(f'{"total":28s} {total:8d}')
    print(f'{"hold<N> in the DEF":28s} {len(placed):8d}')
    print(f'{"port buffer sized for hold":28s} {sum(sized.values()):8d}')

    print()
    print('A port buffer sized for hold is an input<N> or output<N> buffer whose master is a hold')
    print('cell (HB*xp*) and which reaches a port through buffers and inverters only. Hold repair')
    print('resized it in place, so it is not in the total.')
    if sized:
        print(f'{"Master":28s} {"Buffers":>8s}')
        for cell, count in sorted(sized.items()):
            print(f'{cell:28s} {count:8d}')

    print()
    if mixed:
        print(f'{sum(mixed.values())} buffers fan out to endpoints of several kinds. Each is counted under the first')
        print('of its kinds in the table above.')
        print(f'{"Endpoint kinds":36s} {"Buffers":>8s}')
        for kinds, count in mixed.most_common():
            print(f'{kinds:36s} {count:8d}')
    else:
        print('No buffer fans out to endpoints of more than one kind.')

    if other_pins:
        print()
        print('Pins reached by the buffers counted as other')
        print(f'{"Pin":20s} {"Pins":>8s}')
        for label, count in other_pins.most_common():
            print(f'{label:20s} {count:8d}')

    print()
    for text in problems[:SHOWN]:
        print(f'FAIL  {text}')
    if len(problems) > SHOWN:
        print(f'FAIL  and {len(problems) - SHOWN} more')
    if problems:
        print(f'hold causes: FAIL, {len(problems)} problems')
        return 1
    print('hold causes: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
