#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
parser.add_argument("--clock", required=True)
parser.add_argument("--period-ps", type=int, required=True)
args = parser.parse_args()

design = json.loads(args.source.read_text())
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    sys.exit(f"grade design: {args.source} has {len(clocks)} entries for {args.clock}")

# The period goes in ns, with no more digits than the picoseconds need
period_ns = round(args.period_ps / 1000.0, 3)
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns

args.target.parent.mkdir(parents=True, exist_ok=True)
args.target.write_text(json.dumps(design, indent=2) + "\n")
print(f"grade design: {args.target} with {args.clock} at {period_ns} ns")
