#!/usr/bin/env python3
#==============================================================================
# eco_room.py
# Setup slack and placement density around the ECO registers
#==============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

import layout_data

# Registers that the two ECOs change or sit beside
REGISTERS = {
    'drop test': r'g_bank\[\d+\]\.u_bank\.drop',
    'bound': r'g_bank\[\d+\]\.u_bank\.bound_q',
    'bound base': r'g_bank\[\d+\]\.u_bank\.bound_base_q',
    'threshold': r'u_query_store\.threshold_q\[\d+\]',
    'threshold valid': r'u_query_store\.threshold_ok_q',
    'register bank': r'u_regs\.\w+',
}

# The margin of ECO 1 enters ahead of the bound base, which keeps more
# room than the rest.
ROOM_PS = {
    'bound base': 150.0,
}

# Cells whose neighbourhood is measured as one area
AREAS = {
    'ring node': r'u_ring_node\.',
}

# Instance names end in the register, a bit index and the flop kind that
# synthesis gave it (bound_q[5]$_DFF_P_).
BIT = re.compile(r'(\[\d+\])?\$_\w+$')


def register_of(instance):
    return BIT.sub('', instance)


#---- Timing ----

def run_timing(args, failures):
    """Endpoint slacks of the register cells, by register."""
    os.makedirs(args.work, exist_ok=True)
    table = os.path.join(args.work, 'eco_room_timing.tsv')
    log = os.path.join(args.work, 'eco_room_sta.log')
    if os.path.exists(table):
        os.remove(table)
    cells = '^(' + '|'.join(REGISTERS.values()) + r')(\[\d+\])?\$_'
    environment = dict(os.environ,
                       ROOM_LIBERTY=' '.join(args.liberty), ROOM_NETLIST=args.netlist,
                       ROOM_TOP=args.top, ROOM_SPEF=args.spef, ROOM_SDC=args.sdc,
                       ROOM_CELLS=cells, ROOM_TABLE=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'eco_room.tcl')
    with open(log, 'w') as stream:
        result = subprocess.run(['sta', '-no_init', '-no_splash', '-threads', str(args.threads),
                                 '-exit', script], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT)
    if result.returncode:
        failures.append(f'timing session exited with {result.returncode}, see {log}')

    registers = defaultdict(lambda: {'bits': set(), 'endpoints': [], 'unconstrained': []})
    done = False
    lines = open(table).read().splitlines() if os.path.exists(table) else []
    for line in lines:
        fields = line.split('\t')
        if fields[0] == 'problem':
            failures.append(f'timing: {fields[1]}')
        elif fields[0] == 'cell':
            registers[register_of(fields[1])]['bits'].add(fields[1])
        elif fields[0] == 'endpoint':
            instance, pin = fields[1].rsplit('/', 1)
            registers[register_of(instance)]['endpoints'].append((float(fields[2]), instance, pin))
        elif fields[0] == 'unconstrained':
            instance, pin = fields[1].rsplit('/', 1)
            registers[register_of(instance)]['unconstrained'].append(fields[1])
        elif fields[0] == 'done':
            done = True
    if not done:
        failures.append(f'timing session did not finish, see {log}')
    return registers


#---- Placement ----

def read_site_height(paths):
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        match = re.search(r'^SITE \S+.*?SIZE ([\d.]+) BY ([\d.]+)', text, re.M | re.S)
        if match:
            return float(match.group(2))
    return None


def overlap(boxes, window):
    """Area that each box of an array shares with a window."""
    width = np.minimum(boxes[:, 2], window[2]) - np.maximum(boxes[:, 0], window[0])
    height = np.minimum(boxes[:, 3], window[3]) - np.maximum(boxes[:, 1], window[1])
    return np.clip(width, 0, None) * np.clip(height, 0, None)


class Floor:
    """Row area and standard-cell area of a placed design, in um."""

    def __init__(self, design, masters, site_height):
        scale = 1.0 / design.dbu
        self.rows = np.array([(x * scale, y * scale, (x + count * step) * scale, y * scale + site_height)
                              for x, y, count, step in design.rows])
        macros = []
        cells = []
        self.boxes = {}
        self.missing = set()
        for component in design.components.values():
            master = masters.get(component.master)
            if master is None:
                self.missing.add(component.master)
                continue
            box = tuple(value * scale for value in layout_data.component_box(component, master, design.dbu))
            self.boxes[component.name] = box
            if master.kind.startswith('BLOCK'):
                macros.append(box)
            elif master.kind == 'CORE SPACER':
                continue
            elif master.kind.startswith('CORE'):
                cells.append(box)
        self.macros = np.array(macros).reshape(-1, 4)
        self.cells = np.array(cells).reshape(-1, 4)

    def density(self, window):
        """Cell area and free row area inside a window."""
        free = overlap(self.rows, window).sum()
        clipped = self.rows.copy()
        clipped[:, 0] = np.maximum(clipped[:, 0], window[0])
        clipped[:, 1] = np.maximum(clipped[:, 1], window[1])
        clipped[:, 2] = np.minimum(clipped[:, 2], window[2])
        clipped[:, 3] = np.minimum(clipped[:, 3], window[3])
        for macro in self.macros:
            free -= overlap(clipped, macro).sum()
        used = overlap(self.cells, window).sum()
        return float(used), float(free)


def windows_around(boxes, grow, tile):
    left = min(box[0] for box in boxes) - grow
    bottom = min(box[1] for box in boxes) - grow
    right = max(box[2] for box in boxes) + grow
    top = max(box[3] for box in boxes) + grow
    columns = max(1, math.ceil((right - left) / tile))
    rows = max(1, math.ceil((top - bottom) / tile))
    for row in range(rows):
        for column in range(columns):
            x = left + column * tile
            y = bottom + row * tile
            yield (x, y, x + tile, y + tile)


#---- Report ----

def main():
    parser = argparse.ArgumentParser(description='Setup slack and density around the ECO registers.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--min-slack', type=float, default=100.0, help='ps')
    parser.add_argument('--max-density', type=float, default=60.0, help='percent')
    parser.add_argument('--tile', type=float, default=10.0, help='window edge in um')
    parser.add_argument('--grow', type=float, default=5.0, help='margin around the cells in um')
    parser.add_argument('--min-free', type=float, default=10.0,
                        help='row area in um^2 below which a window is not judged')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--work', required=True, help='folder for the timing session')
    args = parser.parse_args()

    failures = []
    print(f'ECO room of {args.top}')
    print(f'netlist {args.netlist}, parasitics {args.spef}, constraints {args.sdc}')
    print(f'placement {args.def_file}')

    registers = run_timing(args, failures)

    # Setup slack by register
    print()
    print(f'Setup slack of every data pin by register, limit {args.min_slack:.1f} ps, '
          + ', '.join(f'{label} {limit:.1f} ps' for label, limit in ROOM_PS.items()))
    print(f'{"Register":40s} {"Bits":>4s} {"Endpoints":>9s} {"Worst (ps)":>10s}  Worst endpoint')
    groups = {}
    for label, pattern in REGISTERS.items():
        found = sorted(name for name in registers if re.fullmatch(pattern, name))
        if not found:
            failures.append(f'no register of the {label} ({pattern}) in the netlist')
        for name in found:
            groups[name] = label
            register = registers[name]
            for pin in register['unconstrained']:
                failures.append(f'unconstrained endpoint {pin}')
            if not register['endpoints']:
                failures.append(f'{name}: no timed endpoint')
                print(f'{name:40s} {len(register["bits"]):4d} {0:9d} {"-":>10s}')
                continue
            slack, instance, pin = min(register['endpoints'])
            print(f'{name:40s} {len(register["bits"]):4d} {len(register["endpoints"]):9d} '
                  f'{slack:10.1f}  {instance}/{pin}')
            limit = max(args.min_slack, ROOM_PS.get(label, args.min_slack))
            if slack < limit:
                failures.append(f'setup slack {slack:.1f} ps at {instance}/{pin} is below {limit:.1f} ps')
    # Every bank has the same registers.
    banks = defaultdict(set)
    for name in groups:
        match = re.match(r'(g_bank\[\d+\])\.u_bank\.(\w+)', name)
        if match:
            banks[match.group(1)].add(match.group(2))
    for bank, names in banks.items():
        for other in banks.values():
            if other - names:
                failures.append(f'{bank} lacks {" ".join(sorted(other - names))}')
                break

    # Density by area
    masters = layout_data.read_lef(args.lef)
    site_height = read_site_height(args.lef)
    design = layout_data.read_def(args.def_file)
    areas = {name: sorted(registers[name]['bits']) for name in groups}
    for label, pattern in AREAS.items():
        areas[label] = sorted(name for name in design.components if re.match(pattern, name))
    if site_height is None:
        failures.append('no SITE with a size in the LEF files')
    elif not design.rows:
        failures.append(f'no rows in {args.def_file}')
    else:
        floor = Floor(design, masters, site_height)
        for master in sorted(floor.missing):
            failures.append(f'master {master} is in no LEF file')
        print()
        print(f'Density of standard cells (fillers and decaps free) in {args.tile:g} x {args.tile:g} um windows '
              f'around each area grown by {args.grow:g} um, limit {args.max_density:.1f}%')
        print(f'{"Area":40s} {"Cells":>5s} {"Windows":>7s} {"Judged":>6s} {"Mean":>6s} {"Worst":>6s}  Worst window, lower left (um)')
        worst_all = None
        for name, cells in areas.items():
            boxes = [floor.boxes[cell] for cell in cells if cell in floor.boxes]
            for cell in cells:
                if cell not in floor.boxes:
                    failures.append(f'{cell} is not placed in {args.def_file}')
            if not boxes:
                failures.append(f'{name}: no placed cell')
                continue
            judged = 0
            total_used = total_free = 0.0
            worst = None
            windows = list(windows_around(boxes, args.grow, args.tile))
            for window in windows:
                used, free = floor.density(window)
                # A sliver of rows beside a macro or the die edge is not judged, as
                # one cell there would read as a dense window.
                if free < args.min_free:
                    continue
                judged += 1
                total_used += used
                total_free += free
                share = 100.0 * used / free
                if worst is None or share > worst[0]:
                    worst = (share, window)
            if worst is None:
                failures.append(f'{name}: no window with rows')
                continue
            corner = f'({worst[1][0]:.1f}, {worst[1][1]:.1f})'
            print(f'{name:40s} {len(boxes):5d} {len(windows):7d} {judged:6d} {100 * total_used / total_free:5.1f}% '
                  f'{worst[0]:5.1f}%  {corner}')
            if worst[0] > args.max_density:
                failures.append(f'density {worst[0]:.1f}% near {name} at {corner} is above {args.max_density:.1f}%')
            if worst_all is None or worst[0] > worst_all[0]:
                worst_all = (worst[0], name, corner)
        if worst_all:
            print(f'Worst window {worst_all[0]:.1f}% near {worst_all[1]} at {worst_all[2]}')

    print()
    for text in failures:
        print(f'FAIL  {text}')
    if failures:
        print(f'eco room: FAIL, {len(failures)} problems')
        return 1
    print('eco room: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
