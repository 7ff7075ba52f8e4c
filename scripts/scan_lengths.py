#!/usr/bin/env python3
"""Print the chain lengths of the layout's scan report as simulator plusargs.

The report must list one chain for every bit of the netlist's scan_out port,
numbered from 0, each with a positive length.
"""

import argparse
import re
import sys


def port_width(netlist, name):
    pattern = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?" + name + r"\s*;")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                if match.group(1) is None:
                    return 1
                return abs(int(match.group(1)) - int(match.group(2))) + 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    args = parser.parse_args()

    lengths = {}
    with open(args.report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0].isdigit() and fields[1].isdigit():
                lengths[int(fields[0])] = int(fields[1])

    width = port_width(args.netlist, "scan_out")
    if width == 0:
        sys.exit(f"scan_lengths: no scan_out port in {args.netlist}")
    if sorted(lengths) != list(range(width)):
        sys.exit(f"scan_lengths: report lists chains {sorted(lengths)}, netlist has {width} scan outputs")
    if min(lengths.values()) < 1:
        sys.exit("scan_lengths: a chain of no flops")

    words = [f"+chains={width}"]
    words += [f"+chain{chain}={lengths[chain]}" for chain in range(width)]
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
