#!/usr/bin/env python3
#==============================================================================
# scan_si_moved.py
# Netlist copy with one scan input moved back a flop
#==============================================================================

import argparse
import re
import sys
from pathlib import Path


def statement(text, name):
    """Start and end of the instance statement of a flop named as the chain report names it."""
    plain = name.replace('\\', '')
    match = re.search(r'(^|\s)\\?' + re.escape(plain) + r'\s+\(', text)
    if match is None:
        sys.exit(f'scan_si_moved: no instance {plain}')
    return match.start(), text.index(';', match.end())


def scan_input(text, span):
    match = re.search(r'\.SI\(([^()]*)\)', text[span[0]:span[1]])
    if match is None:
        sys.exit('scan_si_moved: flop without SI')
    return span[0] + match.start(1), span[0] + match.end(1)


def main():
    parser = argparse.ArgumentParser(description='Netlist copy with one scan input moved back a flop')
    parser.add_argument('netlist')
    parser.add_argument('chains', help='chain report of the netlist')
    parser.add_argument('--chain', type=int, default=3)
    parser.add_argument('--position', type=int, default=10)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    flops = [line.split()[1] for line in Path(args.chains).read_text().splitlines()
             if line.split() and line.split()[0] == str(args.chain)]
    if not 2 <= args.position < len(flops):
        sys.exit(f'scan_si_moved: chain {args.chain} has {len(flops)} flops')

    # The flop at the position takes the scan input of the flop before it, so
    # that flop drops out of the chain and the chain is one flop shorter.
    text = Path(args.netlist).read_text()
    earlier = scan_input(text, statement(text, flops[args.position - 1]))
    moved = scan_input(text, statement(text, flops[args.position]))
    net = text[earlier[0]:earlier[1]]
    Path(args.output).write_text(text[:moved[0]] + net + text[moved[1]:])
    print(f'scan_si_moved: SI of {flops[args.position]} moved to {net}, chain {args.chain}')


if __name__ == '__main__':
    main()
