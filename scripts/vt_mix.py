#!/usr/bin/env python3
#==============================================================================
# vt_mix.py
# Threshold-voltage share of the cells in a netlist or DEF
#==============================================================================

import argparse
import re
import sys
from collections import Counter

# ASAP7 cell names end in the flavour: _L (LVT), _R (RVT), _SL (SLVT), _SRAM.
FLAVOUR = re.compile(r'_ASAP7_75t_(SL|SRAM|L|R)$')
NAMES = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)')
SPARE = re.compile(r'^\\?spare_')


def masters_of_verilog(path):
    pattern = re.compile(r'^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                yield match.group(2), match.group(1)


def masters_of_def(path):
    pattern = re.compile(r'^\s*- (\S+) (\w+_ASAP7_75t_\w+)\b')
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description='Counts cells by threshold voltage.')
    parser.add_argument('design', help='netlist (.v) or placed design (.def)')
    parser.add_argument('--max-slvt', type=float, default=None,
                        help='largest allowed SLVT share in percent; exceeding it fails')
    args = parser.parse_args()

    reader = masters_of_def if args.design.endswith('.def') else masters_of_verilog
    # Spare cells are counted apart, and the share is that of the cells in
    # use, which the unused spares would otherwise dilute.
    counts = Counter()
    spares = Counter()
    for name, master in reader(args.design):
        if PHYSICAL.match(master) and not SPARE.match(name):
            continue
        match = FLAVOUR.search(master)
        if not match:
            continue
        if SPARE.match(name):
            spares[NAMES[match.group(1)]] += 1
        else:
            counts[NAMES[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f'vt_mix: no library cells found in {args.design}')
        return 1

    for flavour in ('LVT', 'RVT', 'SLVT', 'SRAM'):
        print(f'{flavour:5s} {counts[flavour]:8d}  {100 * counts[flavour] / total:5.1f}%')
    share = 100 * counts['SLVT'] / total
    print(f'total {total:8d}')
    if spares:
        listed = ', '.join(f'{count} {flavour}' for flavour, count in sorted(spares.items()))
        print(f'spare cells {sum(spares.values())} apart ({listed})')
    if args.max_slvt is not None and share > args.max_slvt:
        print(f'vt_mix: SLVT share {share:.1f}% exceeds {args.max_slvt:.1f}%')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
