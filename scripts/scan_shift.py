#!/usr/bin/env python3
#==============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a level
#==============================================================================

import argparse
import random
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_netlist import (Connections, NetlistError, chain_numbers, read_chain_report, read_netlist,
                          trace_chain)

SHIFT_PERIOD_NS = 10.0
CHECKED_BITS    = 64
SEED            = 7

BENCH = """\
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = {chains};
  localparam int  CYCLES = {cycles};
  localparam real HALF   = {half};

  logic              clk        = 1'b0;
  logic              ring_clk   = 1'b0;
  logic              rst_n      = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             trace_file;
  int                trace;

  {top} dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  //---- Shift clocks ----
  // Both clocks run together in shift mode.
  always #HALF begin
    clk      = ~clk;
    ring_clk = ~ring_clk;
  end

  //---- Shift ----
  // scan_out is written before each new bit is driven, one line a cycle.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_shift_tb: +patterns= and +trace= are needed");
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fwrite(trace, "%b\\n", scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
    end
    $fwrite(trace, "%b\\n", scan_out);
    $fclose(trace);
    $display("scan_shift_tb: %0d cycles shifted", CYCLES);
    $finish;
  end

endmodule
"""


#---- Chains from the netlist ----
def trace_level(args, report):
    """Chains of the level, held to the chain report, and a list of faults found before
    simulation."""
    faults = []
    block_chains = {}
    blocks = {}
    if args.block_netlist:
        block_modules = read_netlist(args.block_netlist)
        if args.block not in block_modules:
            raise NetlistError(f'{args.block_netlist} has no module {args.block}')
        block = block_modules[args.block]
        blocks[args.block] = block
        connections = Connections(block, {})
        block_chains[args.block] = {chain: trace_chain(connections, chain) for chain in chain_numbers(block)}

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise NetlistError(f'{args.netlist} has no module {args.top}')
    top = modules[args.top]
    connections = Connections(top, blocks)
    chains = {chain: trace_chain(connections, chain, block_chains) for chain in chain_numbers(top)}
    if not chains:
        raise NetlistError(f'{args.top} has no scan_in port')

    for chain, traced in chains.items():
        own = [flop for flop in traced.flops if '/' not in flop]
        listed = report.get(chain, [])
        if traced.error is None and own != listed:
            first = next((index for index, (a, b) in enumerate(zip(own, listed)) if a != b), min(len(own), len(listed)))
            traced.error = (f'netlist order differs from the chain report at flop {first} '
                            f'({len(own)} in the netlist, {len(listed)} in the report)')
        if traced.error is None and traced.end != f'scan_out[{chain}]':
            traced.error = f'ends at {traced.end}'

    on_chains = {flop for traced in chains.values() for flop in traced.flops if '/' not in flop}
    flops = {flop.name for flop in connections.scan_flops()}
    if len(flops) != len(on_chains):
        faults.append(f'{len(on_chains)} of {len(flops)} scan flops of {args.top} lie on a traced chain')
    return chains, faults


#---- Simulation ----
def simulate(args, chains, longest):
    """Writes the patterns and the bench, runs the simulator and returns the patterns and the
    recorded scan outputs, one string per cycle with chain 0 last."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    width = max(chains) + 1
    cycles = longest + CHECKED_BITS

    rng = random.Random(SEED)
    patterns = [[rng.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / 'patterns.txt').write_text(''.join(''.join(str(bit) for bit in reversed(row)) + '\n' for row in patterns))
    bench = work / 'scan_shift_tb.sv'
    bench.write_text(BENCH.format(chains=width, cycles=cycles, half=SHIFT_PERIOD_NS / 2, top=args.top))

    trace = work / 'scan_out.txt'
    trace.unlink(missing_ok=True)
    command = shlex.split(args.simulator) + args.sources + [str(bench),
                                                            f'+patterns={work / "patterns.txt"}', f'+trace={trace}']
    log = work / 'simulation.log'
    start = time.time()
    with open(log, 'w') as stream:
        stream.write(' '.join(command) + '\n')
        stream.flush()
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    print(f'simulation: {cycles} shift cycles at {SHIFT_PERIOD_NS:.0f} ns in {time.time() - start:.0f} s, log {log}')
    if status != 0:
        sys.exit(f'FAIL  simulation: exit status {status}, see {log}')
    if not trace.exists():
        sys.exit(f'FAIL  simulation: no {trace} written, see {log}')
    samples = trace.read_text().split()
    if len(samples) != cycles + 1 or any(len(sample) != width for sample in samples):
        sys.exit(f'FAIL  simulation: {len(samples)} samples in {trace}, {cycles + 1} expected')
    return patterns, samples


def measured_delay(patterns, samples, chain, expected):
    """The shift delay and inversion that explain every sample of a chain, or None. The expected
    delay is tried first."""
    width = len(samples[0])
    column = [sample[width - 1 - chain] for sample in samples]
    known = len(column)
    while known > 0 and column[known - 1] in '01':
        known -= 1
    delays = [expected] + [delay for delay in range(max(known, 1), len(samples) - CHECKED_BITS + 1) if delay != expected]
    for delay in delays:
        if delay < known:
            continue
        for inverted in (0, 1):
            if all(int(bit) == patterns[index][chain] ^ inverted for index, bit in enumerate(column[delay:])):
                return delay, bool(inverted)
    return None


#---- Verdicts ----
def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation through every chain of a level')
    parser.add_argument('--top', required=True, help='module of the level')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help="the level's chain report")
    parser.add_argument('--block', default='vse_lane', help='module of the hardened blocks')
    parser.add_argument('--block-netlist', help='netlist of the hardened blocks that the chains pass')
    parser.add_argument('--simulator', required=True, help='simulator command, given sources and plusargs')
    parser.add_argument('--work', required=True, help='folder for the bench and its results')
    parser.add_argument('sources', nargs='+', help='cell and macro models and every netlist')
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.sources + ([args.block_netlist] if args.block_netlist else []):
        if not Path(path).is_file():
            sys.exit(f'FAIL  input: {path} not found')
    try:
        report = read_chain_report(args.chains)
        chains, faults = trace_level(args, report)
    except (NetlistError, OSError, ValueError) as error:
        sys.exit(f'FAIL  netlist: {error}')

    # A chain whose trace broke is shifted for its reported length, so that
    # the simulation still shows what the chain does.
    expected = {chain: traced.length if not traced.error else len(report.get(chain, [])) for chain, traced in chains.items()}
    patterns, samples = simulate(args, chains, max(expected.values()))

    failed = len(faults)
    for fault in faults:
        print(f'FAIL  coverage: {fault}')
    for chain in sorted(chains):
        traced = chains[chain]
        found = measured_delay(patterns, samples, chain, expected[chain])
        if found is None:
            seen = 'no shift delay explains scan_out'
        else:
            seen = f'scan_out {"inverted" if found[1] else "true"} after {found[0]} cycles'
        if traced.error:
            detail = (f'netlist trace broken after {traced.length} flops ({traced.error}), '
                      f'{expected[chain]} flops in the chain report, {seen}')
            ok = False
        else:
            wanted = f'scan_out {"inverted" if traced.inverting else "true"} after {traced.length} cycles'
            ok = found == (traced.length, traced.inverting)
            detail = f'{traced.length} flops, {traced.inverters} inverters, ' + (wanted if ok else f'{wanted} expected, {seen}')
        detail += ''.join(f', {name} chain {index} after {position}' for name, index, position in traced.blocks)
        print(f'{"PASS" if ok else "FAIL"}  chain {chain}: {detail}')
        failed += not ok

    total = sum(traced.length for traced in chains.values())
    print(f'{"PASS" if not failed else "FAIL"}  scan shift of {args.top}: {len(chains)} chains, {total} flops, '
          f'{failed} faults')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
