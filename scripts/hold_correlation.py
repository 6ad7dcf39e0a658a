#!/usr/bin/env python3
#==============================================================================
# hold_correlation.py
# Flow against sign-off hold slack, endpoint by endpoint
#==============================================================================

import argparse
import math
import sys


def read_slacks(path, prefix=''):
    """Endpoint slacks; a third field is the flat check's place of the
    worst path, and port paths, which it reports apart, are left out."""
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) not in (2, 3):
                raise ValueError(f'{path} line {number} not read: {line.strip()}')
            if len(fields) == 3 and fields[2] == 'ports':
                continue
            name, value = fields[:2]
            if prefix:
                if not name.startswith(prefix):
                    continue
                name = name[len(prefix):]
            slacks[name] = float(value)
    if not slacks:
        raise ValueError(f'{path} holds no endpoints')
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description='Compares hold slack read with two extractions.')
    parser.add_argument('--flow', required=True, help="endpoint slacks with the flow's parasitics")
    parser.add_argument('--signoff', required=True, help="endpoint slacks with sign-off's parasitics")
    parser.add_argument('--flat', help='endpoint slacks of the flat check, to compare with --flow')
    parser.add_argument('--flat-prefix', default='', help='instance path of this level in the flat check')
    parser.add_argument('--window', type=float, default=60.0, help='flow slack below which an endpoint counts (ps)')
    parser.add_argument('--least-common', type=float, default=0.99, help='share of endpoints found in both')
    args = parser.parse_args()

    try:
        flow = read_slacks(args.flow)
        signoff = read_slacks(args.signoff)
        flat = read_slacks(args.flat, args.flat_prefix) if args.flat else None
    except (OSError, ValueError) as error:
        print(f'FAIL  {error}')
        print('hold correlation: FAIL, inputs not read')
        return 1

    problems = []
    common = [name for name in flow if name in signoff]
    if len(common) < args.least_common * len(flow):
        problems.append(f'only {len(common)} of {len(flow)} flow endpoints are in the sign-off reading')
    near = [name for name in common if flow[name] < args.window]
    if not near:
        problems.append(f'no endpoint has flow slack under {args.window} ps')

    print(f'Hold slack at FF, flow less sign-off, endpoints with flow slack under {args.window:.0f} ps')
    differences = sorted(flow[name] - signoff[name] for name in near)
    largest_flat = 0.0
    if differences:
        print(f'endpoints            {len(differences):8d}')
        print(f'median               {percentile(differences, 0.5):+8.2f}')
        print(f'99.9th percentile    {percentile(differences, 0.999):+8.2f}')
        print(f'largest              {differences[-1]:+8.2f}')
        worst = max(near, key=lambda name: flow[name] - signoff[name])
        print(f'largest at           {worst} (flow {flow[worst]:.2f}, sign-off {signoff[worst]:.2f})')
    if flat is not None:
        shared = [name for name in near if name in flat]
        if not shared:
            problems.append('no endpoint of the level is in the flat reading')
        if shared:
            largest_flat = max(max(flow[name] - flat[name] for name in shared), 0.0)
            print(f'flat less level, largest {largest_flat:+8.2f} over {len(shared)} endpoints')
    if differences:
        band = math.ceil(max(differences[-1], 0.0) + largest_flat)
        print(f'guard band           {band:8d} ps')

    for problem in problems:
        print(f'FAIL  {problem}')
    if problems:
        print(f'hold correlation: FAIL, {len(problems)} problems')
        return 1
    print('hold correlation: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
