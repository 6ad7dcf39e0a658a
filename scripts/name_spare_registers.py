#!/usr/bin/env python3
#==============================================================================
# name_spare_registers.py
# Spare flops of a patched netlist named after their registers
#==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import PatchError, read_spare_registers  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Copy of a netlist whose used spare flops carry the names of '
                                                 'the registers that the patches put on them')
    parser.add_argument('netlist')
    parser.add_argument('--reports', nargs='+', required=True, help='patch reports of every change on the layout')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    try:
        registers = read_spare_registers(arguments.reports)
    except (PatchError, OSError) as error:
        sys.exit(f'name_spare_registers: {error}')
    text = Path(arguments.netlist).read_text()
    for spare, register in sorted(registers.items()):
        pattern = re.compile(rf'^( \w+ ){re.escape(spare)} \((.*?)\);$', re.M | re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f'name_spare_registers: {spare} is declared {len(found)} times in {arguments.netlist}')
        data = re.search(r'\.D\(([^)]*)\)', found[0][1])
        if data is None or re.fullmatch(r'spare_\w+_lo', data.group(1).strip()):
            sys.exit(f'name_spare_registers: {spare} is a free spare in {arguments.netlist}, not {register}')
        text = pattern.sub(lambda match: f'{match.group(1)}\\{register} ({match.group(2)});', text)
        print(f'{spare} holds {register}')
    Path(arguments.output).write_text(text)


if __name__ == '__main__':
    main()
