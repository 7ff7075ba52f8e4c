#!/usr/bin/env python3
"""Recorded witnesses of an ECO's comparison and of its proof's rounds.

record: writes the record of a build from its comparison and the witness
files of the proof's rounds. rounds: writes a record's rounds back as
witness files, which the difference script takes with the comparison's.
"""

import argparse
import json
import sys


def record(args):
    comparison = json.load(open(args.comparison))
    rounds = [json.load(open(path)) for path in args.rounds]
    for name, found in [(args.comparison, comparison)] + list(zip(args.rounds, rounds)):
        if not found.get("changed") or len(found.get("patterns", [])) != len(found["changed"]):
            sys.exit(f"record_witnesses: {name} holds no point with a witness")
    text = {"generator": f"scripts/record_witnesses.py record, from {args.comparison} and the proof's rounds "
                         f"of the build whose routed DEF has MD5 {args.def_md5} ({args.target})",
            "comparison": comparison, "rounds": rounds}
    with open(args.output, "w") as handle:
        json.dump(text, handle, indent=0, sort_keys=True)
        handle.write("\n")
    print(f"record_witnesses: {len(comparison['changed'])} points of the comparison and {len(rounds)} rounds "
          f"recorded in {args.output}")


def rounds(args):
    recorded = json.load(open(args.record))
    for number, found in enumerate(recorded.get("rounds", []), 1):
        json.dump(found, open(f"{args.prefix}{number}.json", "w"), indent=1)
    print(f"record_witnesses: {len(recorded.get('rounds', []))} recorded rounds of the proof written")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("record")
    making.add_argument("comparison")
    making.add_argument("rounds", nargs="*")
    making.add_argument("--def-md5", required=True)
    making.add_argument("--target", required=True)
    making.add_argument("--output", required=True)
    taking = commands.add_parser("rounds")
    taking.add_argument("record")
    taking.add_argument("prefix")
    args = parser.parse_args()
    if args.command == "record":
        record(args)
    else:
        rounds(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
