#!/usr/bin/env python3
#==============================================================================
# scan_hop_summary.py
# Scan hops under the hold margin, by leaf relation
#==============================================================================
"""Summarize a table written by flow/scan_hop_hold.tcl.

Exits 1 on an unread line, an untimed scan input, a table without hops or a
missing header line.
"""

import argparse
import statistics
import sys

COLUMNS = ("launch capture launch_leaf capture_leaf slack data_delay "
           "capture_late launch_early crpr hold_time").split()
FIGURES = ("slack", "data_delay", "clock_spread", "crpr", "hold_time")


def read_table(path):
    margin = None
    hops = []
    problems = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "margin" and len(words) == 2:
                margin = float(words[1])
            elif words[0] == "columns":
                if words[1:] != COLUMNS:
                    problems.append(f"{path}:{number}: columns {' '.join(words[1:])}")
            elif words[0] == "hop" and len(words) == len(COLUMNS) + 1:
                hop = dict(zip(COLUMNS, words[1:]))
                try:
                    for name in COLUMNS[4:]:
                        hop[name] = float(hop[name])
                except ValueError:
                    problems.append(f"{path}:{number}: unread figures: {line.strip()}")
                    continue
                hop["clock_spread"] = hop["capture_late"] - hop["launch_early"]
                hops.append(hop)
            elif words[0] == "untimed" and len(words) == 2:
                problems.append(f"{path}:{number}: scan input of {words[1]} is untimed")
            else:
                problems.append(f"{path}:{number}: unread line: {line.strip()}")
    if margin is None:
        problems.append(f"{path}: no margin line")
    if not hops:
        problems.append(f"{path}: no scan hops")
    return margin, hops, problems


def relation(hop):
    if hop["launch_leaf"] == "port":
        return "from a port"
    if hop["launch_leaf"] == hop["capture_leaf"]:
        return "within a leaf"
    return "between leaves"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    arguments = parser.parse_args()

    margin, hops, problems = read_table(arguments.table)
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1

    print(f"scan hops of {arguments.table}, hold margin {margin:g} ps, medians in ps")
    print(f"{'hops':16} {'count':>6} {'under':>6} " + " ".join(f"{name:>12}" for name in FIGURES))
    for name in ("within a leaf", "between leaves", "from a port"):
        group = [hop for hop in hops if relation(hop) == name]
        if not group:
            continue
        under = sum(1 for hop in group if hop["slack"] < margin)
        medians = [statistics.median(hop[figure] for hop in group) for figure in FIGURES]
        print(f"{name:16} {len(group):6d} {under:6d} " + " ".join(f"{value:12.1f}" for value in medians))
    return 0


if __name__ == "__main__":
    sys.exit(main())
