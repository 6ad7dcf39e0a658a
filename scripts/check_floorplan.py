#!/usr/bin/env python3
#==============================================================================
# check_floorplan.py
# Placed layout held to the floorplan and scan targets
#==============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

from layout_data import read_def, read_lef, read_settings, tcl_dict, tcl_list, component_box

DEF_ORIENT = {'R0': 'N', 'R180': 'S', 'MX': 'FS', 'MY': 'FN'}
PHYSICAL = ('CORE WELLTAP', 'ENDCAP', 'CORE SPACER')


class Checks:
    """Collects one verdict line per rule."""

    def __init__(self):
        self.failed = 0

    def judge(self, rule, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {rule}: {detail}")
        if not ok:
            self.failed += 1


def layer_number(name):
    match = re.fullmatch(r'M(\d+)', name)
    return int(match.group(1)) if match else 0


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def register_name(name):
    return re.sub(r'\$_\w+_$', '', name)


#---- Geometry of the level ----

def core_box(design, settings):
    margin = round(float(settings['core_margin']) * design.dbu)
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    return (min(xs) + margin, min(ys) + margin, max(xs) - margin, max(ys) - margin)


def cell_areas(design, masters):
    cells = 0.0
    macros = 0.0
    for component in design.components.values():
        master = masters[component.master]
        area = master.width * master.height
        if master.kind.startswith('BLOCK'):
            macros += area
        elif not master.kind.startswith(PHYSICAL):
            cells += area
    return cells, macros


#---- Rules ----

def check_outline(checks, design, masters, settings):
    core = core_box(design, settings)
    dbu = design.dbu
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    cells, macros = cell_areas(design, masters)
    utilization = (cells + macros) / (width * height)
    target = float(settings['target_utilization'])

    macro_height = max(m.height for m in masters.values() if m.kind.startswith('BLOCK') and m.name in tcl_list(settings['macro_masters']))
    least = 2 * macro_height + float(settings['sram_stack_margin'])
    raised = height < least + 0.27 and height >= least
    if raised:
        checks.judge('utilization', utilization <= target + 0.01,
                     f'{100 * utilization:.2f}% with the height raised to the SRAM column ({least:.2f} um)')
    else:
        checks.judge('utilization', abs(utilization - target) <= 0.01,
                     f'{100 * utilization:.2f}% of a {width:.2f} x {height:.2f} um core, target {100 * target:.0f}% +- 1')
    ratio = float(settings['height_over_width'])
    checks.judge('aspect', raised or abs(height / width - ratio) <= 0.01 * ratio,
                 f'height over width {height / width:.3f}, target {ratio}')
    checks.judge('SRAM column', height >= least, f'core height {height:.2f} um, least {least:.2f} um')


def lane_macros(design, masters, settings):
    pattern = re.compile(settings['sram_instance_pattern'])
    found = {}
    for component in design.components.values():
        if component.master in tcl_list(settings['macro_masters']):
            match = pattern.search(component.name)
            if match:
                found[(int(match.group(1)), int(match.group(2)))] = component
            else:
                found[('unmatched', component.name)] = component
    return found


def check_lane_macros(checks, design, masters, settings):
    core = core_box(design, settings)
    found = lane_macros(design, masters, settings)
    edges = tcl_dict(settings['sram_bank_edge'])
    orients = tcl_dict(settings['sram_bank_orient'])
    checks.judge('macro count', len(found) == 4 and all(isinstance(k[0], int) for k in found),
                 f'{len(found)} SRAMs found by name')
    for (bank, position), component in sorted(found.items(), key=lambda item: str(item[0])):
        if not isinstance(bank, int):
            continue
        box = component_box(component, masters[component.master], design.dbu)
        want = DEF_ORIENT[orients[str(bank)]]
        checks.judge(f'macro orientation {component.name}', component.orient == want,
                     f'{component.orient}, wanted {want} ({orients[str(bank)]})')
        edge = edges[str(bank)]
        flush = box[0] == core[0] if edge == 'west' else box[2] == core[2]
        checks.judge(f'macro edge {component.name}', flush, f'bank {bank} at the {edge} edge of the core')
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        checks.judge(f'macro inside {component.name}', inside, f'{box} in core {core}')
        checks.judge(f'macro fixed {component.name}', component.status in ('FIXED', 'FIRM'), component.status)
    for bank in (0, 1):
        if (bank, 0) in found and (bank, 1) in found:
            south, north = found[(bank, 0)], found[(bank, 1)]
            checks.judge(f'bank {bank} column', south.x == north.x and south.y < north.y,
                         f'SRAM 0 at y {south.y / design.dbu:.2f}, SRAM 1 at y {north.y / design.dbu:.2f}')


def halo_boxes(design, masters, settings):
    dbu = design.dbu
    pin_side = round(float(settings['macro_halo_pin_side']) * dbu)
    other = round(float(settings['macro_halo_other']) * dbu)
    edges = tcl_dict(settings['sram_bank_edge'])
    core = core_box(design, settings)
    boxes = []
    for (bank, position), component in lane_macros(design, masters, settings).items():
        if not isinstance(bank, int):
            continue
        box = component_box(component, masters[component.master], dbu)
        west = pin_side if edges[str(bank)] == 'east' else other
        east = pin_side if edges[str(bank)] == 'west' else other
        halo = (max(core[0], box[0] - west), max(core[1], box[1] - other),
                min(core[2], box[2] + east), min(core[3], box[3] + other))
        boxes.append((component.name, halo))
    return boxes


def check_keepouts(checks, design, masters, settings):
    for name, halo in halo_boxes(design, masters, settings):
        covered = any(kind == 'PLACEMENT' and b[0] <= halo[0] and b[1] <= halo[1] and b[2] >= halo[2] and b[3] >= halo[3]
                      for kind, *b in design.blockages)
        checks.judge(f'keep-out blockage {name}', covered, 'a placement blockage covers the macro and its halo')
        intruders = []
        for component in design.components.values():
            master = masters[component.master]
            if master.kind.startswith('BLOCK') or component.status == 'UNPLACED':
                continue
            if overlap(component_box(component, master, design.dbu), halo) > 0:
                intruders.append(component.name)
        checks.judge(f'halo {name}', not intruders,
                     f'{len(intruders)} cells in the halo' + (f', such as {intruders[0]}' if intruders else ''))


def expand_groups(settings):
    groups = []
    for group, members in zip(*[iter(tcl_list(settings['pin_groups']))] * 2):
        names = []
        for member in tcl_list(members):
            match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', member)
            if match:
                names += [f'{match.group(1)}[{bit}]' for bit in range(int(match.group(2)), int(match.group(3)) + 1)]
            else:
                names.append(member)
        groups.append((group, names))
    return groups


def check_lane_pins(checks, design, settings):
    die_ly = min(y for _, y in design.die)
    signal = {name: pin for name, pin in design.pins.items() if pin.use not in ('POWER', 'GROUND')}
    unplaced = [name for name, pin in signal.items() if not pin.placed]
    checks.judge('pins placed', not unplaced, f'{len(unplaced)} of {len(signal)} unplaced')
    off_edge = [name for name, pin in signal.items() if pin.placed and min(box[1] for box in pin.boxes) != die_ly]
    checks.judge('pin side', not off_edge,
                 f'{len(signal) - len(off_edge)} of {len(signal)} on the south edge' + (f', not {off_edge[0]}' if off_edge else ''))
    wrong_layer = [name for name, pin in signal.items() if set(pin.layers) != {settings['pin_layer']}]
    checks.judge('pin layer', not wrong_layer, f'all on {settings["pin_layer"]}' if not wrong_layer else f'{wrong_layer[0]} on {signal[wrong_layer[0]].layers}')
    groups = expand_groups(settings)
    grouped = {name for _, names in groups for name in names}
    checks.judge('pin groups', grouped == set(signal), f'{len(grouped)} grouped names for {len(signal)} pins')
    spans = []
    for group, names in groups:
        xs = [signal[name].boxes[0][0] for name in names if name in signal and signal[name].placed]
        if xs:
            spans.append((group, min(xs), max(xs)))
    ordered = all(spans[index][2] < spans[index + 1][1] for index in range(len(spans) - 1))
    checks.judge('pin order', ordered, 'groups from west to east: ' + ' '.join(group for group, _, _ in spans))


def check_layers(checks, design, settings):
    top_signal = layer_number(settings['top_signal_layer'])
    top_supply = layer_number(settings['top_supply_layer'])
    high = layer_number(settings['signal_layers'].split('-')[1])
    checks.judge('routing layers', high <= top_signal, f'signal range {settings["signal_layers"]}, top {settings["top_signal_layer"]}')
    pin_layers = {layer for pin in design.pins.values() if pin.use not in ('POWER', 'GROUND') for layer in pin.layers}
    checks.judge('signal pin layers', all(layer_number(layer) <= top_signal for layer in pin_layers), ' '.join(sorted(pin_layers)))
    supply_layers = {wire[0] for wires in design.special.values() for wire in wires}
    checks.judge('supply layers', all(layer_number(layer) <= top_supply for layer in supply_layers), ' '.join(sorted(supply_layers)))
    supply_pins = {layer for pin in design.pins.values() if pin.use in ('POWER', 'GROUND') for layer in pin.layers}
    checks.judge('supply pins', supply_pins == {settings['top_supply_layer']}, ' '.join(sorted(supply_pins)) or 'none')


def check_strap_symmetry(checks, design, settings):
    core = core_box(design, settings)
    pitch = round(float(settings['grid_m6_pitch']) * design.dbu)
    centres = {}
    for net in ('VDD', 'VSS'):
        centres[net] = sorted({wire[4] for wire in design.special.get(net, []) if wire[0] == 'M6' and wire[2] == 'STRIPE'})
    mirrored = {net: [core[1] + core[3] - y for y in ys] for net, ys in centres.items()}
    symmetric = all(sorted(mirrored[net]) == centres[net] for net in centres) and centres['VDD']
    checks.judge('M6 strap symmetry', bool(symmetric),
                 f'{len(centres["VDD"])} VDD and {len(centres["VSS"])} VSS straps map onto themselves under MX')
    halfway = centres['VSS'] and all(any(abs(v - (d + pitch // 2)) <= 1 or abs(v - (d - pitch // 2)) <= 1 for d in centres['VDD']) for v in centres['VSS'])
    checks.judge('M6 VSS midway', bool(halfway), f'VSS straps half a pitch ({pitch / 2 / design.dbu:.2f} um) from VDD')


#---- Cluster rules ----

def cluster_outline(design):
    """Box and inner corner of the L."""
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in design.die if box[0] < x < box[2] and box[1] < y < box[3]]
    return box, inner


def check_cluster_outline(checks, design, masters, settings):
    box, inner = cluster_outline(design)
    dbu = design.dbu
    width = (box[2] - box[0]) / dbu
    height = (box[3] - box[1]) / dbu
    checks.judge('outline', len(design.die) == 6 and len(inner) == 1,
                 f'L of {len(design.die)} corners, box {width:.1f} x {height:.1f} um')
    if len(inner) == 1:
        nx, ny = inner[0]
        quarter = abs(nx - (box[0] + box[2]) / 2) <= 0.054 * dbu and abs(ny - (box[1] + box[3]) / 2) <= 0.27 * dbu
        notch_free = all(x <= nx or y <= ny for x, y in design.die)
        checks.judge('notch', quarter and notch_free,
                     f'northeast quarter cut from x {nx / dbu:.2f}, y {ny / dbu:.2f} um')


def cluster_lanes(design, settings):
    pattern = re.compile(settings['lane_instance_pattern'])
    lanes = {}
    for component in design.components.values():
        if component.master == settings['lane_master']:
            match = pattern.search(component.name)
            lanes[int(match.group(1)) if match else component.name] = component
    return lanes


def check_cluster_macros(checks, design, masters, settings):
    dbu = design.dbu
    box, inner = cluster_outline(design)
    nx, ny = inner[0] if inner else (box[2], box[3])
    lanes = cluster_lanes(design, settings)
    orients = tcl_dict(settings['lane_orient'])
    checks.judge('lane count', sorted(lanes, key=str) == [0, 1, 2, 3], f'{len(lanes)} lanes found by name')
    boxes = {}
    for index, lane in sorted(lanes.items(), key=lambda item: str(item[0])):
        if not isinstance(index, int):
            continue
        boxes[index] = component_box(lane, masters[lane.master], dbu)
        want = DEF_ORIENT[orients[str(index)]]
        facing = 'south' if want == 'N' else 'north'
        checks.judge(f'lane {index} orientation', lane.orient == want, f'{lane.orient}, wanted {want}, pins facing {facing}')
        checks.judge(f'lane {index} fixed', lane.status in ('FIXED', 'FIRM'), lane.status)
    if len(boxes) == 4:
        south = [boxes[index] for index in (1, 2, 3)]
        row = all(b[1] == south[0][1] for b in south) and south[0][0] < south[1][0] < south[2][0]
        channels = [(south[i + 1][0] - south[i][2]) / dbu for i in range(2)]
        most = float(settings['channel_most'])
        checks.judge('south arm', row and max(south[i][3] for i in range(3)) <= ny,
                     f'lanes 1, 2, 3 side by side below the notch at y {ny / dbu:.2f}')
        checks.judge('channels', all(0 < c <= most for c in channels), ' and '.join(f'{c:.2f}' for c in channels) + f' um, most {most}')
        north = boxes[0]
        checks.judge('lane 0 place', north[2] <= nx and north[1] >= ny,
                     f'northwest quarter, x {north[0] / dbu:.2f} to {north[2] / dbu:.2f}, y {north[1] / dbu:.2f} to {north[3] / dbu:.2f}')

    srams = [c for c in design.components.values() if c.master in tcl_list(settings['macro_masters'])]
    core = core_box(design, settings)
    want = DEF_ORIENT[settings['sram_orient']]
    for sram in srams:
        sbox = component_box(sram, masters[sram.master], dbu)
        west = sbox[0] == core[0] and (not boxes or sbox[2] <= boxes[0][0])
        checks.judge(f'buffer {sram.master}', sram.orient == want and west,
                     f'{sram.orient} at x {sbox[0] / dbu:.2f} to {sbox[2] / dbu:.2f}, y {sbox[1] / dbu:.2f}, pins facing east')
    if len(srams) == 2:
        top = {s.master: s.y for s in srams}
        checks.judge('buffer order', top.get('fakeram7_64x256', 0) > top.get('fakeram_256x64', 0), 'query buffer above result buffer')


def check_cluster_keepouts(checks, design, masters, settings):
    dbu = design.dbu
    lane_halo = round(float(settings['lane_halo']) * dbu)
    pin_side = round(float(settings['macro_halo_pin_side']) * dbu)
    other = round(float(settings['macro_halo_other']) * dbu)
    halos = []
    for component in design.components.values():
        master = masters[component.master]
        if not master.kind.startswith('BLOCK'):
            continue
        box = component_box(component, master, dbu)
        if component.master == settings['lane_master']:
            halos.append((component.name, (box[0] - lane_halo, box[1] - lane_halo, box[2] + lane_halo, box[3] + lane_halo)))
        else:
            halos.append((component.name, (box[0], box[1] - other, box[2] + pin_side, box[3] + other)))
    for name, halo in halos:
        covered = any(kind == 'PLACEMENT' and b[0] <= halo[0] and b[1] <= halo[1] and b[2] >= halo[2] and b[3] >= halo[3]
                      for kind, *b in design.blockages)
        intruders = [c.name for c in design.components.values()
                     if not masters[c.master].kind.startswith('BLOCK') and c.status != 'UNPLACED'
                     and overlap(component_box(c, masters[c.master], dbu), halo) > 0]
        checks.judge(f'keep-out {name}', covered and not intruders,
                     f'blockage {"present" if covered else "missing"}, {len(intruders)} cells in the halo')


def check_cluster_pins(checks, design, settings):
    dbu = design.dbu
    box, inner = cluster_outline(design)
    nx, ny = inner[0] if inner else (box[2], box[3])
    reach = 40 * dbu
    inset = round(float(settings.get('notch_pin_inset', 0)) * dbu)
    sides = {
        'notch_south': lambda b: b[3] == ny - inset and nx <= b[0] <= nx + reach,
        'notch_west': lambda b: b[2] == nx - inset and ny <= b[1] <= ny + reach,
        'west_query': lambda b: b[0] == box[0],
        'west_result': lambda b: b[0] == box[0],
        'south': lambda b: b[1] == box[1],
    }
    signal = {name: pin for name, pin in design.pins.items() if pin.use not in ('POWER', 'GROUND')}
    grouped = set()
    for group, names in expand_groups(settings):
        grouped.update(names)
        wrong = [name for name in names if name not in signal or not signal[name].placed
                 or not all(sides[group](b) for b in signal[name].boxes)]
        checks.judge(f'pins {group}', not wrong, f'{len(names) - len(wrong)} of {len(names)} on their edge' + (f', not {wrong[0]}' if wrong else ''))
    checks.judge('pin groups', grouped == set(signal), f'{len(grouped)} grouped names for {len(signal)} pins')


def check_landings(checks, design, masters, settings):
    """M9 straps cross each lane's M6 supply pins at the same offsets in every lane."""
    dbu = design.dbu
    half = float(settings['grid_m9_width']) * dbu / 2
    lanes = cluster_lanes(design, settings)
    lane = masters[settings['lane_master']]
    for net in ('VDD', 'VSS'):
        rects = [rect for layer, rect in lane.shapes.get(net, []) if layer == 'M6']
        low = min(rect[0] for rect in rects) * dbu if rects else 0
        high = max(rect[2] for rect in rects) * dbu if rects else 0
        straps = [wire for wire in design.special.get(net, []) if wire[0] == 'M9' and wire[2] == 'STRIPE']
        offsets = {}
        for index, component in lanes.items():
            box = component_box(component, lane, dbu)
            offsets[index] = tuple(sorted({wire[3] - box[0] for wire in straps
                                           if box[0] + low < wire[3] + half and wire[3] - half < box[0] + high
                                           and min(wire[4], wire[6]) < box[3] and max(wire[4], wire[6]) > box[1]}))
        first = next(iter(offsets.values()), ())
        gaps = [b - a for a, b in zip(first, first[1:])] + ([first[0] - low, high - first[-1]] if first else [])
        same = len(set(offsets.values())) == 1 and first
        checks.judge(f'{net} landings', bool(same) and max(gaps) <= 20 * dbu,
                     f'{len(first)} M9 straps cross every lane at ' + ' '.join(f'{x / dbu:.2f}' for x in first)
                     + f' um, at most {max(gaps, default=0) / dbu:.2f} um apart')


#---- Scan chains ----

class Netlist:
    """Connections of the DEF, with drivers found by pin direction."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins_of = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == 'PIN':
                    port = design.pins.get(pin)
                    if port and port.direction == 'INPUT':
                        self.driver[net] = ('PIN', pin)
                    else:
                        self.loads[net].append(('PIN', pin))
                    continue
                self.pins_of[component][pin] = net
                master = masters[design.components[component].master]
                if master.pins.get(pin) == 'OUTPUT':
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.design.components[component].master

    def clock_root(self, net, seen=0):
        driver = self.driver.get(net)
        if driver is None or seen > 64:
            return ''
        component, pin = driver
        if component == 'PIN':
            return pin
        master = self.master(component)
        if master.startswith('ICG'):
            return self.clock_root(self.pins_of[component].get('CLK', ''), seen + 1)
        if re.match(r'(BUF|INV|HB|CKINV)', master):
            return self.clock_root(self.pins_of[component].get('A', ''), seen + 1)
        return ''

    def next_scan(self, net, lane_master=None):
        """Scan inputs, lane scan pins and ports that a net reaches through buffers and inverters."""
        found = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in self.loads[current]:
                if component == 'PIN':
                    found.append(('PIN', pin))
                elif pin == 'SI':
                    found.append((component, pin))
                elif self.master(component) == lane_master and pin.startswith('scan_in['):
                    found.append((component, pin))
                elif re.match(r'(BUF|INV|HB)', self.master(component)) and pin == 'A':
                    frontier.append(self.pins_of[component].get('Y', ''))
        return found

    def trace(self, chain, lane_master=None):
        """Flops of a chain from its scan input, the lane chains it passes and the ports at its end."""
        net = next((n for n, conns in self.design.nets.items() if ('PIN', f'scan_in[{chain}]') in conns), None)
        flops = []
        lanes = []
        ports = []
        while net is not None and len(flops) <= len(self.design.components):
            reached = self.next_scan(net, lane_master)
            scan_inputs = [(component, pin) for component, pin in reached if component != 'PIN']
            if len(scan_inputs) == 1 and scan_inputs[0][1] == 'SI':
                flops.append(scan_inputs[0][0])
                net = self.pins_of[scan_inputs[0][0]].get('QN')
            elif len(scan_inputs) == 1:
                lane, pin = scan_inputs[0]
                index = int(pin[8:-1])
                lanes.append((lane, index, len(flops)))
                net = self.pins_of[lane].get(f'scan_out[{index}]')
            else:
                ports = [pin for component, pin in reached if component == 'PIN']
                net = None
        return flops, lanes, ports


def check_synchronizers(checks, order, chain, settings):
    first_stage = re.compile(settings['sync_first_stage'])
    for index, flop in enumerate(order):
        name = register_name(flop)
        if first_stage.search(name):
            follower = order[index + 1] if index + 1 < len(order) else None
            partner = first_stage.sub(settings['sync_last_stage'], name)
            checks.judge(f'synchronizer {name}', follower is not None and register_name(follower) == partner,
                         f'followed on chain {chain} by {follower}')


def check_reset_flops(checks, design, netlist):
    async_flops = [name for name, c in design.components.items() if c.master.startswith('DFFASR')]
    stitched = [name for name in async_flops if 'SI' in netlist.pins_of[name]]
    checks.judge('reset synchronizers', not stitched, f'{len(async_flops)} reset synchronizer flops, none on a chain')


def check_lane_chains(checks, design, masters, settings):
    netlist = Netlist(design, masters)
    chain_sets = tcl_dict(settings['scan_chains'])
    limit = int(settings['scan_max_length'])
    scan_flops = {name for name, c in design.components.items() if c.master.startswith('SDFH')}
    expected = sum(len(tcl_list(ids)) for ids in chain_sets.values())
    chains = sorted(int(pin[8:-1]) for pin in design.pins if pin.startswith('scan_in['))
    checks.judge('chain count', len(chains) == expected, f'{len(chains)} scan inputs, {expected} chains in the settings')

    on_chain = set()
    for chain in chains:
        order, _, end = netlist.trace(chain)
        scan_ends = [port for port in end if port.startswith('scan_out[')]
        roots = {netlist.clock_root(netlist.pins_of[flop].get('CLK', '')) for flop in order}
        domain = [root for root, ids in chain_sets.items() if str(chain) in tcl_list(ids)]
        checks.judge(f'chain {chain}', scan_ends == [f'scan_out[{chain}]'] and len(order) <= limit and roots == set(domain),
                     f'{len(order)} flops on {" ".join(sorted(roots)) or "no clock"}, ends at {" ".join(scan_ends) or "no scan output"}')
        check_synchronizers(checks, order, chain, settings)
        on_chain.update(order)

    missing = scan_flops - on_chain
    checks.judge('scan coverage', not missing, f'{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on chains')
    check_reset_flops(checks, design, netlist)


def read_lane_chains(path):
    lengths = defaultdict(int)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words:
                lengths[int(words[0])] += 1
    return lengths


def check_cluster_chains(checks, design, masters, settings, lane_lengths):
    netlist = Netlist(design, masters)
    limit = int(settings['scan_max_length'])
    segment_most = int(settings['scan_segment_most'])
    lane_pattern = re.compile(settings['lane_instance_pattern'])
    scan_flops = {name for name, c in design.components.items() if c.master.startswith('SDFH')}
    chains = sorted(int(pin[8:-1]) for pin in design.pins if pin.startswith('scan_in['))
    checks.judge('chain count', len(chains) == 40, f'{len(chains)} scan inputs')

    on_chain = set()
    for chain in chains:
        order, lanes, end = netlist.trace(chain, settings['lane_master'])
        scan_ends = [port for port in end if port.startswith('scan_out[')]
        roots = {netlist.clock_root(netlist.pins_of[flop].get('CLK', '')) for flop in order}
        if chain < 36:
            wanted_lanes = [(chain // 9, chain % 9)]
            wanted_root = {'clk'}
        elif chain == 36:
            wanted_lanes = [(lane, 9) for lane in range(4)]
            wanted_root = {'ring_clk'}
        else:
            wanted_lanes = []
            wanted_root = {'clk'}
        # A chain passes its lane chains first, from the cluster's scan
        # input, so that the lanes' scan inputs stay where the RTL wires
        # them, and then its segment of cluster flops.
        passed = [(int(lane_pattern.search(lane).group(1)), index) for lane, index, _ in lanes]
        lanes_first = all(position == 0 for _, _, position in lanes)
        segment = len(order)
        length = len(order) + sum(lane_lengths.get(index, 0) for _, index in passed)
        ok = (passed == wanted_lanes and lanes_first and scan_ends == [f'scan_out[{chain}]'] and roots <= wanted_root
              and length <= limit and (not wanted_lanes or segment <= 1.05 * segment_most))
        checks.judge(f'chain {chain}', ok,
                     f'lanes {passed}{"" if lanes_first else " (not first)"}, then {segment} cluster flops on '
                     f'{" ".join(sorted(roots)) or "no clock"}, '
                     f'{length} flops in all, ends at {" ".join(scan_ends) or "no scan output"}')
        check_synchronizers(checks, order, chain, settings)
        on_chain.update(order)

    missing = scan_flops - on_chain
    checks.judge('scan coverage', not missing, f'{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on chains')
    check_reset_flops(checks, design, netlist)


#---- Density ----

def check_density(checks, design, masters, settings):
    watch = [re.compile(pattern) for pattern in tcl_list(settings['density_watch'])]
    half = round(float(settings['density_window']) * design.dbu / 2)
    limit = float(settings['free_density_max'])
    bucket = 20 * design.dbu
    cells = defaultdict(list)
    for component in design.components.values():
        master = masters[component.master]
        if master.kind.startswith('BLOCK') or component.status == 'UNPLACED':
            continue
        box = component_box(component, master, design.dbu)
        for bx in range(box[0] // bucket, box[2] // bucket + 1):
            for by in range(box[1] // bucket, box[3] // bucket + 1):
                cells[(bx, by)].append(box)
    row_height = round(0.27 * design.dbu)
    rows = [(x, y, x + count * step, y + row_height) for x, y, count, step in design.rows]

    worst = (0.0, '')
    for name, component in design.components.items():
        if not any(pattern.search(register_name(name)) for pattern in watch):
            continue
        master = masters[component.master]
        box = component_box(component, master, design.dbu)
        cx, cy = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        window = (cx - half, cy - half, cx + half, cy + half)
        free = sum(overlap(row, window) for row in rows)
        seen = set()
        used = 0
        for bx in range(window[0] // bucket, window[2] // bucket + 1):
            for by in range(window[1] // bucket, window[3] // bucket + 1):
                for cell in cells.get((bx, by), []):
                    if cell not in seen:
                        seen.add(cell)
                        used += overlap(cell, window)
        if free and used / free > worst[0]:
            worst = (used / free, name)
    checks.judge('density near the drop test and ring node', worst[0] < limit,
                 f'at most {100 * worst[0]:.1f}% in a {2 * half / design.dbu:.0f} um window (at {worst[1]}), limit {100 * limit:.0f}%')


#---- Main ----

def main():
    parser = argparse.ArgumentParser(description='Holds a placed level to its floorplan and scan targets.')
    parser.add_argument('--settings', required=True)
    parser.add_argument('--floorplan', required=True, help='DEF of the scan netlist before placement')
    parser.add_argument('--placed', required=True, help='DEF of the legalized placement')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lane-chains', help="the lane's chain report, for the cluster")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    checks = Checks()

    if settings['floorplan_shape'] == 'rectangle':
        check_outline(checks, floorplan, masters, settings)
        check_lane_macros(checks, placed, masters, settings)
        check_keepouts(checks, placed, masters, settings)
        check_lane_pins(checks, placed, settings)
        check_layers(checks, placed, settings)
        check_strap_symmetry(checks, placed, settings)
        check_lane_chains(checks, placed, masters, settings)
        check_density(checks, placed, masters, settings)
    else:
        check_cluster_outline(checks, floorplan, masters, settings)
        check_cluster_macros(checks, placed, masters, settings)
        check_cluster_keepouts(checks, placed, masters, settings)
        check_cluster_pins(checks, placed, settings)
        check_layers(checks, placed, settings)
        check_landings(checks, placed, masters, settings)
        lane_lengths = read_lane_chains(args.lane_chains) if args.lane_chains else {}
        checks.judge('lane chain lengths', bool(lane_lengths), args.lane_chains or 'not given')
        check_cluster_chains(checks, placed, masters, settings, lane_lengths)

    if checks.failed:
        print(f'check_floorplan: {checks.failed} rules failed')
        return 1
    print('check_floorplan: all rules pass')
    return 0


if __name__ == '__main__':
    sys.exit(main())
