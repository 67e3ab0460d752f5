#!/usr/bin/env python3
"""Change of the worst pin transition of every net that an ECO round left alone.

Reads two dumps of scripts/net_slew.tcl, before and after the round. A net
counts as untouched when it has the same pins on cells of the same master and
place in both.
"""
import argparse
import statistics
import sys


def read_dump(path):
    nets = {}
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            name, slew, pins = fields
            nets[name] = (float(slew), pins)
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=float, default=0.6, help="ns")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    before = read_dump(args.before)
    after = read_dump(args.after)
    rises = []
    for name, (slew, pins) in after.items():
        if name in before and before[name][1] == pins:
            rises.append((slew - before[name][0], name, before[name][0], slew))
    if not rises:
        sys.exit("no untouched nets")
    rises.sort()
    change = [rise[0] * 1000 for rise in rises]
    count = len(change)

    def percentile(share):
        return change[min(count - 1, int(share / 100 * count))]

    print(f"untouched nets    {count} of {len(after)}")
    print(f"change, ps        median {statistics.median(change):.1f}, 99th {percentile(99):.1f}, "
          f"99.9th {percentile(99.9):.1f}, largest rise {change[-1]:.1f}, largest fall {change[0]:.1f}")
    print(f"untouched over {args.limit} ns  before {sum(1 for r in rises if r[2] > args.limit)}, "
          f"after {sum(1 for r in rises if r[3] > args.limit)}")
    print(f"all nets over {args.limit} ns   after {sum(1 for slew, pins in after.values() if slew > args.limit)}")
    for rise, name, old, new in rises[-args.top:]:
        print(f"  {name:50s} {old:.4f} -> {new:.4f} ns ({rise * 1000:+.1f} ps)")


if __name__ == "__main__":
    main()
