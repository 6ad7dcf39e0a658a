#!/usr/bin/env python3
#==============================================================================
# grid_compare.py
# Special nets of a final DEF against its start
#==============================================================================

import argparse
import re
import sys
from collections import Counter


class GridError(Exception):
    pass


#==============================================================================
# DEF
#==============================================================================

SECTION = re.compile(r'^SPECIALNETS (\d+) ;$')
NET = re.compile(r'^- (\S+)((?: \( \S+ \S+ \))*)((?: \+ (?:USE|SOURCE|WEIGHT|VOLTAGE) \S+)*)( ;)?$')
PATH = re.compile(r'^(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)((?: \+ (?:SHAPE|STYLE|MASK) \S+)*) (\(.*?)( ;)?$')
VIA_NAME = re.compile(r'^[A-Za-z_][^\s();*]*$')
ORIENTATIONS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}


class SpecialNet:
    def __init__(self, use, header):
        self.use = use
        self.header = header
        self.shapes = Counter()


def read_points(text):
    """Points and vias of one routing path, with every '*' replaced by the coordinate it repeats."""
    tokens = text.split()
    items = []
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            if ')' not in tokens[index:]:
                return None
            end = tokens.index(')', index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                return None
            if '*' in values[:2] and last is None:
                return None
            x = last[0] if values[0] == '*' else values[0]
            y = last[1] if values[1] == '*' else values[1]
            if not (x.lstrip('-').isdigit() and y.lstrip('-').isdigit()):
                return None
            last = (x, y)
            items.append('( ' + ' '.join([x, y] + values[2:]) + ' )')
            index = end + 1
        elif VIA_NAME.match(token) and last is not None:
            via = [token]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                via.append(tokens[index])
                index += 1
            if tokens[index:index + 1] == ['DO']:
                array = tokens[index:index + 7]
                if len(array) < 7 or array[2] != 'BY' or array[4] != 'STEP':
                    return None
                via += array
                index += 7
            items.append(' '.join(via))
        else:
            return None
    return tuple(items) if last is not None else None


def read_grid(path):
    """Special nets of a DEF, each with its routing as a multiset of paths, and the VIAS section's
    definitions. The file is read up to the end of SPECIALNETS, and a line there that does not parse
    is an error."""
    vias = {}
    nets = {}
    with open(path) as stream:
        lines = enumerate(stream, 1)

        # Via definitions and the start of the section. COMPONENTS is passed
        # over line by line and never held.
        expected = None
        for number, line in lines:
            if line.startswith('VIAS '):
                statement = ''
                for number, line in lines:
                    text = line.strip()
                    if text == 'END VIAS':
                        break
                    statement = f'{statement} {text}'.strip()
                    if statement.endswith(';'):
                        vias[statement.split()[1]] = ' '.join(statement.split())
                        statement = ''
            elif line.startswith('SPECIALNETS'):
                match = SECTION.match(line.strip())
                if not match:
                    raise GridError(f'{path} line {number}: section header not read: {line.strip()[:120]}')
                expected = int(match.group(1))
                break
        if expected is None:
            raise GridError(f'{path}: no SPECIALNETS section')

        # Special nets
        net = None
        for number, line in lines:
            text = line.strip()
            where = f'{path} line {number}'
            if text == 'END SPECIALNETS':
                if net is not None:
                    raise GridError(f'{where}: SPECIALNETS ends inside net {net}')
                if not nets:
                    raise GridError(f'{where}: SPECIALNETS is empty')
                if len(nets) != expected:
                    raise GridError(f'{where}: SPECIALNETS holds {len(nets)} nets, its header says {expected}')
                return nets, vias
            if text.startswith('- '):
                match = NET.match(text)
                if net is not None or not match:
                    raise GridError(f'{where}: special net line not read: {text[:120]}')
                net = match.group(1)
                if net in nets:
                    raise GridError(f'{where}: special net {net} is given twice')
                use = re.search(r'\+ USE (\S+)', match.group(3))
                nets[net] = SpecialNet(use.group(1) if use else '-', match.group(2) + match.group(3))
                if match.group(4):
                    net = None
                continue
            match = PATH.match(text)
            points = read_points(match.group(4)) if match else None
            if net is None or points is None:
                raise GridError(f'{where}: special net line not read: {text[:120]}')
            layer, width, options = match.group(1), match.group(2), match.group(3)
            nets[net].shapes[(layer, width, options.replace('+ ', '').strip(), points)] += 1
            if match.group(5):
                net = None

    raise GridError(f'{path}: the file ends inside SPECIALNETS')


def shape_text(shape):
    layer, width, options, points = shape
    return ' '.join(part for part in (layer, width, options, ' '.join(points)) if part)


#==============================================================================
# Comparison
#==============================================================================

def compare(start, final, start_vias, final_vias):
    """Rows of the net table, the shapes that differ and the faults."""
    rows = []
    changes = []
    faults = []
    for name in list(start) + [name for name in final if name not in start]:
        if name not in final:
            faults.append(f'special net {name} is in the start only')
            rows.append((name, start[name].use, sum(start[name].shapes.values()), '-', '-', '-'))
            continue
        if name not in start:
            faults.append(f'special net {name} is in the final layout only')
            rows.append((name, final[name].use, '-', sum(final[name].shapes.values()), '-', '-'))
            continue
        before, after = start[name], final[name]
        if before.header != after.header:
            faults.append(f'{name}: connections or use differ: "{before.header.strip()}" at the start, '
                          f'"{after.header.strip()}" at the end')
        missing = before.shapes - after.shapes
        added = after.shapes - before.shapes
        rows.append((name, after.use, sum(before.shapes.values()), sum(after.shapes.values()),
                     sum(missing.values()), sum(added.values())))
        if not before.shapes or not after.shapes:
            faults.append(f'{name}: no routing at the {"start" if not before.shapes else "end"}')
        if missing or added:
            faults.append(f'{name} changed: {sum(missing.values())} missing, {sum(added.values())} added')
        changes += [(name, 'missing', shape, count) for shape, count in sorted(missing.items())]
        changes += [(name, 'added', shape, count) for shape, count in sorted(added.items())]

    if not any(net.use in ('POWER', 'GROUND') for net in list(start.values()) + list(final.values())):
        faults.append('no power or ground net')

    # A via of the grid is the same only if its definition is.
    used = {item.split()[0] for nets in (start, final) for net in nets.values()
            for shape in net.shapes for item in shape[3] if not item.startswith('(')}
    for via in sorted(used):
        if start_vias.get(via) != final_vias.get(via):
            faults.append(f'via {via} is defined differently: "{start_vias.get(via, "not in the DEF")}" at the '
                          f'start, "{final_vias.get(via, "not in the DEF")}" at the end')
    defined = sum(via in start_vias for via in used)
    return rows, changes, faults, f'{len(used)} vias used, {defined} of them defined in the start DEF'


#==============================================================================
# Report
#==============================================================================

def write_report(stream, arguments, rows, changes, faults, via_note):
    lines = [
        f'start  {arguments.start}',
        f'final  {arguments.final}',
        '',
        '#---- Special nets ----',
        f'{"net":<12} {"use":<8} {"start":>8} {"final":>8} {"missing":>8} {"added":>8}',
    ]
    lines += [f'{name:<12} {use:<8} {before:>8} {after:>8} {missing:>8} {added:>8}'
              for name, use, before, after, missing, added in rows]
    lines.append(via_note)
    if changes:
        lines += ['', '#---- Shapes that differ ----']
        lines += [f'{way:<8} {name} {shape_text(shape)}' + (f'  (x{count})' if count > 1 else '')
                  for name, way, shape, count in changes]
    lines.append('')
    lines += [f'FAIL  {fault}' for fault in faults]
    if faults:
        lines.append(f'FAIL  grid compare: {len(faults)} fault' + ('s' if len(faults) > 1 else ''))
    else:
        shapes = sum(row[3] for row in rows)
        lines.append(f'PASS  grid kept: {len(rows)} special nets, {shapes} shapes')
    stream.write('\n'.join(lines) + '\n')


#==============================================================================
# Main
#==============================================================================

def main():
    parser = argparse.ArgumentParser(description='Compares the special nets of a final DEF with its start')
    parser.add_argument('--start', required=True, help='DEF the change started from')
    parser.add_argument('--final', required=True, help='final DEF of the change')
    parser.add_argument('-o', '--output', help='report, else standard output')
    arguments = parser.parse_args()

    stream = open(arguments.output, 'w') if arguments.output else sys.stdout
    try:
        start, start_vias = read_grid(arguments.start)
        final, final_vias = read_grid(arguments.final)
        rows, changes, faults, via_note = compare(start, final, start_vias, final_vias)
    except (GridError, OSError, UnicodeDecodeError) as error:
        stream.write(f'FAIL  {error}\nFAIL  grid compare: not compared\n')
        sys.exit(1)
    write_report(stream, arguments, rows, changes, faults, via_note)
    if stream is not sys.stdout:
        stream.close()
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
