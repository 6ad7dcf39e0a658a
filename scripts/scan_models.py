#!/usr/bin/env python3
#==============================================================================
# scan_models.py
# Cell models for netlist simulation from the kit's models
#==============================================================================

import argparse
import re
import sys
from pathlib import Path

# The kit has behavioural models of its RVT cells only. The other flavours
# have the same functions, so each model is written again under their names.
BLOCK = re.compile(r'(primitive\s+(\w+)\b.*?endprimitive)|(module\s+(\w+)\b.*?endmodule)', re.S)

# Flops and latches settle their output from a primitive in the active region,
# so with zero-delay gates a flop on a deeper clock branch can see its
# neighbour's new value. A 10 ps clock-to-output delay lets every flop sample
# before any flop output moves.
SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL)')
OUTPUT_BUFFER = re.compile(r'^(\s*)buf\s*\((\s*QN?\s*,)', re.M)
OUTPUT_DELAY = '0.01'

# Physical cells without a model
EMPTY_CELLS = ('TAPCELL', 'FILLER', 'FILLERxp5', 'DECAPx1', 'DECAPx2', 'DECAPx4', 'DECAPx6', 'DECAPx10')


def main():
    parser = argparse.ArgumentParser(description='Cell models for netlist simulation')
    parser.add_argument('models', nargs='+', help="the kit's model files")
    parser.add_argument('--from-suffix', default='_ASAP7_75t_R')
    parser.add_argument('--to-suffix', action='append', required=True, help='library suffix to write, repeatable')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    primitives = {}
    cells = {}
    for path in args.models:
        for match in BLOCK.finditer(Path(path).read_text()):
            if match.group(1):
                primitives.setdefault(match.group(2), match.group(1))
            elif match.group(4).endswith(args.from_suffix):
                cells[match.group(4)[:-len(args.from_suffix)]] = match.group(3)
    if not cells:
        sys.exit(f'scan_models: no cell ending in {args.from_suffix} in {" ".join(args.models)}')

    lines = ['`timescale 1ns / 1ps', '']
    lines.extend(primitives[name] + '\n' for name in sorted(primitives))
    for suffix in args.to_suffix:
        for base in sorted(cells):
            text = cells[base].replace(args.from_suffix, suffix)
            if SEQUENTIAL.match(base):
                text, count = OUTPUT_BUFFER.subn(rf'\1buf #({OUTPUT_DELAY}) (\2', text)
                if count != 1:
                    sys.exit(f'scan_models: no single output buffer in {base}')
            lines.extend(['`celldefine', text, '`endcelldefine', ''])
        for base in EMPTY_CELLS:
            if base not in cells:
                lines.extend([f'module {base}{suffix};', 'endmodule', ''])

    Path(args.output).write_text('\n'.join(lines))
    print(f'scan_models: {len(cells)} cells, {len(primitives)} primitives, '
          f'for {" ".join(args.to_suffix)}')


if __name__ == '__main__':
    main()
