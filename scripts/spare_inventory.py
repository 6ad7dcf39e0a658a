#!/usr/bin/env python3
#==============================================================================
# spare_inventory.py
# Spare cells of a routed level, free or used
#==============================================================================

import argparse
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import read_lef, tcl_list  # noqa: E402


class InventoryError(Exception):
    pass


#==============================================================================
# Settings
#==============================================================================

# The grade's settings read the level's and the level's folder, so they are
# sourced in the flow's order with both set.
DUMP_SPARE_SETTINGS = r'''
set level [lindex $argv 0]
foreach file [lrange $argv 1 end] {
    source $file
}
foreach name {spare_kinds spare_units register_pattern} {
    puts "$name\t[string map {\n { }} [set $name]]"
}
'''


def read_spare_settings(level, files):
    environment = dict(os.environ, LEVEL=f'fast/{level}')
    result = subprocess.run(['tclsh', '/dev/stdin', level, *files], input=DUMP_SPARE_SETTINGS,
                            capture_output=True, text=True, env=environment)
    if result.returncode:
        raise InventoryError(f'settings {" ".join(files)} not read: {result.stderr.strip()}')
    values = dict(line.split('\t', 1) for line in result.stdout.splitlines())
    kinds = tcl_list(values['spare_kinds'])
    if not kinds or len(kinds) % 3:
        raise InventoryError(f'spare_kinds is not a list of kind, master and count: {values["spare_kinds"]}')
    cells = {}
    masters = {}
    for kind, master, count in zip(kinds[0::3], kinds[1::3], kinds[2::3]):
        masters[kind] = master
        for index in range(int(count)):
            cells[kind if int(count) == 1 else f'{kind}_{index}'] = kind
    units = tcl_list(values['spare_units'])
    return cells, masters, dict(zip(units[0::2], units[1::2])), values['register_pattern']


#==============================================================================
# DEF
#==============================================================================

@dataclass
class Layout:
    path: str
    dbu: int = 0
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    pin_net: dict = field(default_factory=dict)
    faults: list = field(default_factory=list)


COMPONENT = re.compile(r'- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?'
                       r'(?: \+ HALO .*)? ;$')
PIN_TUPLE = re.compile(r'\( (\S+) (\S+) \)')
SECTION = re.compile(r'^(COMPONENTS|PINS|NETS) (\d+) ;$')


def unescape(name):
    return name.replace('\\', '')


def read_layout(path):
    """Components, port places and net connections of a DEF, read strictly: a line of those sections that
    does not parse, or a count that does not match, is an error."""
    layout = Layout(path)
    section = None
    expected = 0
    statement = None
    in_header = False
    port = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            where = f'{path} line {number}'
            if section is None:
                if text.startswith('UNITS DISTANCE MICRONS'):
                    layout.dbu = int(text.split()[3])
                match = SECTION.match(text)
                if match:
                    section, expected = match.group(1), int(match.group(2))
                    count = 0
                continue
            if text == f'END {section}':
                if statement is not None:
                    raise InventoryError(f'{where}: {section} ends inside a statement')
                if count != expected:
                    layout.faults.append(f'{where}: {section} holds {count} statements, its header says {expected}')
                section = None
                continue

            if section == 'COMPONENTS':
                match = COMPONENT.match(text)
                if not match:
                    raise InventoryError(f'{where}: component not read: {text[:120]}')
                name, master, status, x, y, orient = match.groups()
                if status is None:
                    raise InventoryError(f'{where}: component {unescape(name)} is not placed')
                layout.components[unescape(name)] = (master, int(x), int(y), orient)
                count += 1

            elif section == 'PINS':
                if text.startswith('- '):
                    match = re.match(r'- (\S+) \+ NET (\S+)', text)
                    if not match:
                        raise InventoryError(f'{where}: pin not read: {text[:120]}')
                    port = unescape(match.group(1))
                    count += 1
                elif port is None:
                    raise InventoryError(f'{where}: line outside a pin: {text[:120]}')
                place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', text)
                if place and port not in layout.ports:
                    layout.ports[port] = (int(place.group(2)), int(place.group(3)))
                if text.endswith(';'):
                    port = None

            elif section == 'NETS':
                if text.startswith('- '):
                    if statement is not None:
                        raise InventoryError(f'{where}: net starts inside net {statement}')
                    statement = unescape(text.split()[1])
                    layout.nets[statement] = []
                    in_header = True
                    rest = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ''
                    count += 1
                elif statement is None:
                    raise InventoryError(f'{where}: line outside a net: {text[:120]}')
                elif text.startswith('('):
                    if not in_header:
                        raise InventoryError(f'{where}: connection after the wires of net {statement}')
                    rest = text
                elif text.startswith('+') or text.startswith('NEW'):
                    in_header = False
                    rest = ''
                else:
                    raise InventoryError(f'{where}: line of net {statement} not read: {text[:120]}')
                if in_header and rest:
                    head, plus, _tail = rest.partition('+')
                    pins = PIN_TUPLE.findall(head)
                    if PIN_TUPLE.sub('', head).strip() not in ('', ';'):
                        raise InventoryError(f'{where}: connections of net {statement} not read: {head[:120]}')
                    for instance, pin in pins:
                        instance = '' if instance == 'PIN' else unescape(instance)
                        pin = unescape(pin)
                        layout.nets[statement].append((instance, pin))
                        if instance:
                            layout.pin_net[instance, pin] = statement
                    if plus:
                        in_header = False
                if text.endswith(';'):
                    statement = None
                    in_header = False

    if section is not None:
        raise InventoryError(f'{path}: the file ends inside {section}')
    if not layout.dbu or not layout.components or not layout.nets:
        raise InventoryError(f'{path}: no units, components or nets')
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance and instance not in layout.components:
                layout.faults.append(f'{path}: net {net} names {instance}/{pin}, which is no component')
    return layout


def centre(layout, masters, name):
    master, x, y, orient = layout.components[name]
    cell = masters[master]
    width, height = cell.width, cell.height
    if orient in ('W', 'E', 'FW', 'FE', 'R90', 'R270', 'MXR90', 'MYR90'):
        width, height = height, width
    return (x / layout.dbu + width / 2, y / layout.dbu + height / 2)


#==============================================================================
# Inventory
#==============================================================================

@dataclass
class Spare:
    name: str
    group: str
    cell: str
    kind: str
    master: str
    x: float
    y: float
    clock: str = '-'
    state: str = 'free'
    why: str = ''
    change: str = ''


LOGIC_CLASSES = ('CORE', 'CORE TIEHIGH', 'CORE TIELOW', 'CORE ANTENNACELL')


def take_inventory(layout, masters, cells, kind_masters, units):
    """Spares by group with their state, and the faults found on the way."""
    faults = list(layout.faults)
    spares = {}
    groups = {}
    by_length = sorted(cells, key=len, reverse=True)
    for name, (master, _x, _y, _orient) in layout.components.items():
        if not name.startswith('spare_'):
            continue
        for cell in by_length:
            if name.endswith('_' + cell) and len(name) > len('spare__' + cell):
                group = name[len('spare_'):-len(cell) - 1]
                break
        else:
            faults.append(f'{name} is no cell of a spare group')
            continue
        if master not in masters:
            faults.append(f'{name}: master {master} is in no LEF file')
            continue
        kind = cells[cell]
        if master != kind_masters[kind]:
            faults.append(f'{name} is {master}, where a group holds {kind_masters[kind]}')
        x, y = centre(layout, masters, name)
        spares[name] = Spare(name, f'spare_{group}', cell, kind, master, x, y)
        groups.setdefault(f'spare_{group}', []).append(name)

    # Every group holds every cell, the grid's groups are numbered without a
    # gap, and each control unit has its own.
    for group, names in sorted(groups.items()):
        missing = sorted(cell for cell in cells if f'{group}_{cell}' not in spares)
        if missing:
            faults.append(f'group {group} is incomplete: no {", ".join(missing)}')
    grid = sorted(int(group[len('spare_g'):]) for group in groups if re.fullmatch(r'spare_g\d+', group))
    if grid != list(range(len(grid))):
        gaps = sorted(set(range(max(grid, default=-1) + 1)) - set(grid))
        faults.append(f'grid groups are not numbered 0 to {len(grid) - 1}: no ' +
                      ', '.join(f'spare_g{index:02d}' for index in gaps))
    for unit in units:
        if f'spare_{unit}' not in groups:
            faults.append(f'control unit {unit} has no group spare_{unit}')

    # State: a gate is free while its inputs are on its group's tie nets and
    # its output is open; the flop while D is tied low and QN feeds only the
    # scan chain.
    for spare in spares.values():
        cell = masters[spare.master]
        low, high = f'{spare.group}_lo', f'{spare.group}_hi'
        nets = {pin: layout.pin_net.get((spare.name, pin)) for pin in cell.pins
                if cell.pins[pin] in ('INPUT', 'OUTPUT')}
        if spare.kind in ('tiehi', 'tielo'):
            wanted = high if spare.kind == 'tiehi' else low
            outputs = [net for pin, net in nets.items() if cell.pins[pin] == 'OUTPUT']
            if outputs != [wanted]:
                faults.append(f'{spare.name} does not drive {wanted}')
            spare.state = 'tie'
            spare.why = f'{len(layout.nets.get(wanted, [])) - 1} loads'
            continue
        if spare.kind == 'flop':
            for pin in ('CLK', 'SE', 'SI'):
                if not nets.get(pin):
                    faults.append(f'{spare.name}/{pin} is open')
            spare.clock = clock_root(layout, masters, nets.get('CLK')) or '-'
            if spare.clock == '-':
                faults.append(f'{spare.name}/CLK is not clocked from a port')
            functional = scan_loads(layout, masters, nets.get('QN'), spare.name)
            if nets.get('D') != low or functional:
                spare.state = 'used'
                spare.why = f'D on {nets.get("D")}' + (f', QN drives {", ".join(functional[:3])}' if functional else '')
            continue
        inputs = {pin: net for pin, net in nets.items() if cell.pins[pin] == 'INPUT'}
        outputs = {pin: net for pin, net in nets.items() if cell.pins[pin] == 'OUTPUT'}
        opened = sorted(pin for pin, net in inputs.items() if net is None)
        if opened:
            faults.append(f'{spare.name}: input {", ".join(opened)} open')
        driven = {pin: net for pin, net in outputs.items() if net and len(layout.nets[net]) > 1}
        untied = {pin: net for pin, net in inputs.items() if net not in (low, high)}
        if driven or untied:
            spare.state = 'used'
            spare.why = ', '.join(f'{pin} on {net}' for pin, net in {**untied, **driven}.items())

    for group in groups:
        for suffix, kind in (('lo', 'TIELO'), ('hi', 'TIEHI')):
            net = f'{group}_{suffix}'
            drivers = [instance for instance, pin in layout.nets.get(net, [])
                       if instance in layout.components
                       and masters[layout.components[instance][0]].pins.get(pin) == 'OUTPUT']
            if drivers != [f'{group}_tie{suffix}']:
                faults.append(f'tie net {net} of {group} is driven by {", ".join(drivers) or "nothing"}, '
                              f'not by its {kind} cell')

    return spares, groups, faults


def assign_changes(spares, reports):
    """The change that used each spare, from the report of each change's layout stage, and the faults
    where the reports and the layout disagree."""
    faults = []
    for item in reports:
        change, _, path = item.partition('=')
        if not change or not path:
            raise InventoryError(f'--used-by {item}: not CHANGE=REPORT')
        lines = Path(path).read_text().splitlines()
        heading = [number for number, line in enumerate(lines) if re.fullmatch(r'spares used \(\d+\)', line)]
        if len(heading) != 1:
            raise InventoryError(f'{path}: no list of spares used')
        count = int(re.search(r'\d+', lines[heading[0]]).group())
        rows = lines[heading[0] + 1:heading[0] + 1 + count]
        if len(rows) != count or (heading[0] + 1 + count < len(lines) and lines[heading[0] + 1 + count].strip()):
            raise InventoryError(f'{path}: the list of spares used does not hold {count} rows')
        for row in rows:
            fields = row.split()
            if len(fields) != 3 or not row.startswith('    '):
                raise InventoryError(f'{path}: spare used not read: {row}')
            spare = spares.get(fields[0])
            if spare is None:
                faults.append(f'{change} used {fields[0]}, which is no spare of this layout')
            elif spare.change:
                faults.append(f'{fields[0]} is used by {spare.change} and by {change}')
            elif spare.state != 'used':
                faults.append(f'{change} used {fields[0]}, which is {spare.state} in this layout')
            else:
                spare.change = change
    for spare in spares.values():
        if spare.state == 'used' and not spare.change:
            faults.append(f'{spare.name} is used by none of the changes given')
    return faults


# The clock port behind a clock pin, through the tree's buffers, inverters
# and clock gates
CLOCK_CELLS = re.compile(r'^(BUF|HB|INV|CKINV|ICG)')


def clock_root(layout, masters, net):
    for _step in range(64):
        drivers = []
        for instance, pin in layout.nets.get(net, []):
            if not instance:
                drivers.append(('', pin))
            elif instance in layout.components and \
                    masters[layout.components[instance][0]].pins.get(pin) == 'OUTPUT':
                drivers.append((instance, pin))
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if not instance:
            return pin
        master = layout.components[instance][0]
        if not CLOCK_CELLS.match(master):
            return None
        source = 'CLK' if master.startswith('ICG') else next(
            (name for name, way in masters[master].pins.items() if way == 'INPUT'), None)
        net = layout.pin_net.get((instance, source))
    return None


# Hold repair may put buffers on a scan hop, and a chain ends in its scan
# output buffer or port.
CHAIN_CELLS = re.compile(r'^(BUF|HB|INV)')


def scan_loads(layout, masters, net, flop):
    """Loads of a spare flop's output other than the next scan input and the buffers in front of it."""
    result = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in layout.nets.get(current, []):
            if instance == flop or pin == 'SI' or instance.startswith('scan_out_buffer'):
                continue
            if not instance:
                if not pin.startswith('scan_out'):
                    result.append(f'port {pin}')
                continue
            if instance not in layout.components:
                continue
            master = masters[layout.components[instance][0]]
            if master.pins.get(pin) != 'INPUT':
                continue
            if CHAIN_CELLS.match(master.name) and len([p for p in master.pins.values() if p == 'INPUT']) == 1:
                pending.extend(layout.pin_net.get((instance, output)) for output, way in master.pins.items()
                               if way == 'OUTPUT')
            else:
                result.append(f'{instance}/{pin}')
    return result


def logic_cells(layout, masters):
    """Placed standard cells that carry logic: no filler, tap, decap, macro or spare."""
    names = []
    for name, (master, _x, _y, _orient) in layout.components.items():
        if name.startswith('spare_'):
            continue
        if master not in masters:
            raise InventoryError(f'component {name}: master {master} is in no LEF file')
        if masters[master].kind in LOGIC_CLASSES:
            names.append(name)
    return names


def reach_by_kind(layout, masters, spares, kinds):
    """For each kind, the standard cell farthest from its nearest free spare of that kind."""
    names = logic_cells(layout, masters)
    places = numpy.array([centre(layout, masters, name) for name in names])
    result = {}
    for kind in kinds:
        free = [spare for spare in spares.values() if spare.kind == kind and spare.state == 'free']
        if not free:
            result[kind] = (0, None, None, None)
            continue
        targets = numpy.array([(spare.x, spare.y) for spare in free])
        nearest = numpy.empty(len(places))
        which = numpy.empty(len(places), dtype=int)
        for start in range(0, len(places), 4096):
            block = places[start:start + 4096]
            distance = numpy.hypot(block[:, None, 0] - targets[None, :, 0], block[:, None, 1] - targets[None, :, 1])
            which[start:start + 4096] = distance.argmin(axis=1)
            nearest[start:start + 4096] = distance.min(axis=1)
        far = int(nearest.argmax())
        result[kind] = (len(free), float(nearest[far]), names[far], free[which[far]].name)
    return result, len(names)


def group_reach(layout, masters, spares, groups):
    """The standard cell farthest from the centre of its nearest group."""
    names = logic_cells(layout, masters)
    places = numpy.array([centre(layout, masters, name) for name in names])
    centres = []
    for members in groups.values():
        xs = [spares[name].x for name in members]
        ys = [spares[name].y for name in members]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    targets = numpy.array(centres)
    nearest = numpy.empty(len(places))
    for start in range(0, len(places), 4096):
        block = places[start:start + 4096]
        distance = numpy.hypot(block[:, None, 0] - targets[None, :, 0], block[:, None, 1] - targets[None, :, 1])
        nearest[start:start + 4096] = distance.min(axis=1)
    far = int(nearest.argmax())
    return float(nearest[far]), names[far]


def unit_reach(layout, masters, spares, units, register_pattern):
    """Distance from each control unit's registers to its group."""
    result = {}
    for unit, pattern in units.items():
        group = [spare for spare in spares.values() if spare.group == f'spare_{unit}']
        if not group:
            continue
        x = (min(spare.x for spare in group) + max(spare.x for spare in group)) / 2
        y = (min(spare.y for spare in group) + max(spare.y for spare in group)) / 2
        registers = []
        for name, (master, _x, _y, _orient) in layout.components.items():
            if re.fullmatch(register_pattern.replace('*', '.*'), master) and \
                    re.search(pattern, re.sub(r'\$_\w+_$', '', name)):
                registers.append(centre(layout, masters, name))
        if not registers:
            result[unit] = None
            continue
        places = numpy.array(registers)
        mean = places.mean(axis=0)
        distances = numpy.hypot(places[:, 0] - x, places[:, 1] - y)
        result[unit] = (len(registers), (x, y), float(numpy.hypot(mean[0] - x, mean[1] - y)),
                        float(numpy.median(distances)), float(distances.max()))
    return result


#==============================================================================
# Report
#==============================================================================

def write_report(stream, arguments, spares, groups, faults, reach, cell_count, units):
    kinds = list(dict.fromkeys(spare.kind for spare in spares.values()))
    free = sum(spare.state == 'free' for spare in spares.values())
    used = sum(spare.state == 'used' for spare in spares.values())
    changes = [item.partition('=')[0] for item in arguments.used_by]
    by_change = ''.join(f', {sum(spare.change == change for spare in spares.values())} by {change}'
                        for change in changes)
    lines = [
        f'def      {arguments.def_file}',
        f'groups   {len(groups)}',
        f'spares   {len(spares)}, {free} free, {used} used{by_change}, {len(spares) - free - used} ties',
        '',
        '#---- Groups ----',
        f'{"group":<18} {"x (um)":>9} {"y (um)":>9} {"cells":>6} {"free":>5} {"used":>5}',
    ]
    for group, names in sorted(groups.items()):
        members = [spares[name] for name in names]
        x = (min(spare.x for spare in members) + max(spare.x for spare in members)) / 2
        y = (min(spare.y for spare in members) + max(spare.y for spare in members)) / 2
        lines.append(f'{group:<18} {x:9.3f} {y:9.3f} {len(members):6d} '
                     f'{sum(spare.state == "free" for spare in members):5d} '
                     f'{sum(spare.state == "used" for spare in members):5d}')
    lines += ['', '#---- Spares ----',
              f'{"spare":<26} {"group":<18} {"kind":<6} {"master":<22} {"x (um)":>9} {"y (um)":>9} '
              f'{"clock":<9} state']
    for group in sorted(groups):
        for name in sorted(groups[group]):
            spare = spares[name]
            lines.append(f'{spare.name:<26} {spare.group:<18} {spare.kind:<6} {spare.master:<22} '
                         f'{spare.x:9.3f} {spare.y:9.3f} {spare.clock:<9} {spare.state}'
                         + (f' {spare.change}' if spare.change else '')
                         + (f'  ({spare.why})' if spare.why else ''))
    lines += ['', f'#---- Largest distance to a free spare, over {cell_count} standard cells ----',
              f'{"kind":<6} {"free":>5} {"distance (um)":>14}  {"cell":<40} nearest free spare']
    for kind in kinds:
        if kind in ('tiehi', 'tielo'):
            continue
        count, distance, cell, spare = reach[kind]
        if spare is None:
            lines.append(f'{kind:<6} {0:5d} {"none free":>14}')
        else:
            lines.append(f'{kind:<6} {count:5d} {distance:14.2f}  {cell:<40} {spare}')
    lines += ['', '#---- Control units ----',
              f'{"unit":<10} {"registers":>9} {"group x":>9} {"group y":>9} {"to mean":>8} {"median":>8} {"farthest":>9}']
    for unit, figures in units.items():
        if figures is None:
            lines.append(f'{unit:<10} {0:9d}')
            continue
        count, (x, y), mean, median, farthest = figures
        lines.append(f'{unit:<10} {count:9d} {x:9.3f} {y:9.3f} {mean:8.2f} {median:8.2f} {farthest:9.2f}')
    lines.append('')
    lines += [f'FAIL  {fault}' for fault in faults]
    lines.append('PASS  spare inventory' if not faults else f'FAIL  spare inventory: {len(faults)} faults')
    stream.write('\n'.join(lines) + '\n')


#==============================================================================
# Main
#==============================================================================

def main():
    parser = argparse.ArgumentParser(description='Spare cells of a routed level by group, kind and state')
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the level')
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEF files')
    parser.add_argument('--level', required=True, choices=('lane', 'cluster'))
    parser.add_argument('--settings', nargs='+', required=True, help="the level's and the grade's settings, in order")
    parser.add_argument('--max-group-distance', type=float, default=25.0,
                        help='largest distance in um from a standard cell to the centre of its nearest group')
    parser.add_argument('--used-by', nargs='+', default=[], metavar='CHANGE=REPORT',
                        help='layout-stage report of each metal-only change, whose spares used it lists')
    parser.add_argument('-o', '--output', help='report, else standard output')
    arguments = parser.parse_args()

    stream = open(arguments.output, 'w') if arguments.output else sys.stdout
    try:
        cells, kind_masters, units, register_pattern = read_spare_settings(arguments.level, arguments.settings)
        masters = read_lef(arguments.lef)
        layout = read_layout(arguments.def_file)
        spares, groups, faults = take_inventory(layout, masters, cells, kind_masters, units)
        faults += assign_changes(spares, arguments.used_by)
        if not spares:
            faults.append('no spare cells')
        reach, cell_count = reach_by_kind(layout, masters, spares, dict.fromkeys(cells.values()))
        unit_figures = unit_reach(layout, masters, spares, units, register_pattern)
        group_distance, group_far = group_reach(layout, masters, spares, groups)
        if group_distance > arguments.max_group_distance:
            faults.append(f'{group_far} lies {group_distance:.2f} um from the nearest group, '
                          f'over {arguments.max_group_distance:.1f} um')
        for unit, figures in unit_figures.items():
            if figures is None:
                faults.append(f'no registers of control unit {unit} match {units[unit]}')
    except (InventoryError, OSError, KeyError, ValueError) as error:
        stream.write(f'FAIL  {error}\nFAIL  spare inventory: not taken\n')
        sys.exit(1)
    stream.write(f'group reach {group_distance:.2f} um at most, from {group_far} '
                 f'(limit {arguments.max_group_distance:.1f} um)\n')
    write_report(stream, arguments, spares, groups, faults, reach, cell_count, unit_figures)
    if stream is not sys.stdout:
        stream.close()
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
