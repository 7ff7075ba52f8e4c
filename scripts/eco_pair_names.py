#!/usr/bin/env python3
"""Give the new netlist's registers the start's names where only the type
suffix differs.

Synthesis names a register after its RTL name and the kind of flop it
inferred (u_correlator.done_s3$_SDFF_PP0_). A change of a register's reset
changes the suffix alone, and the register would then count as removed and
added. Such a register keeps the start's name here, so it pairs with the
start's flop, which stays in place on its clock leaf and scan chain, and only
its input cone changes.
"""

import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(\s*(?:ASYNC_)?S?DF\w*_ASAP7_75t_\w+\s+)(\\\S+|\S+)(\s*\()", re.M)
SUFFIX = re.compile(r"\$_\w+_$")


def register_names(text):
    return [name.lstrip("\\") for _, name, _ in FLOP.findall(text)]


def base(name):
    return SUFFIX.sub("", name)


def rename_registers(text, renames):
    def rename(match):
        name = match.group(2).lstrip("\\")
        if name not in renames:
            return match.group(0)
        return f"{match.group(1)}\\{renames[name]} {match.group(3).lstrip()}"

    return FLOP.sub(rename, text)


def apply_map(map_path, netlist, output):
    """Give a netlist of the ECO the synthesis names back, for a check
    against the RTL that reads the synthesis's own stages."""
    renames = {}
    for line in open(map_path):
        new_name, start_name = line.split()
        renames[start_name] = new_name
    text = open(netlist).read()
    found = set(register_names(text))
    missing = sorted(set(renames) - found)
    if missing:
        sys.exit(f"eco_pair_names: registers of the map missing in {netlist}: {missing[:3]}")
    open(output, "w").write(rename_registers(text, renames))
    print(f"eco_pair_names: {len(renames)} registers take their synthesis names back")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--apply":
        apply_map(*sys.argv[2:])
        return
    if len(sys.argv) != 5:
        sys.exit("usage: eco_pair_names.py NEW_NETLIST START_NETLIST OUTPUT MAP\n"
                 "       eco_pair_names.py --apply MAP NETLIST OUTPUT")
    new_path, start_path, output, map_path = sys.argv[1:]
    new_text = open(new_path).read()
    new = set(register_names(new_text))
    start = set(register_names(open(start_path).read()))
    if not new or not start:
        sys.exit("eco_pair_names: no flip-flop found in one of the netlists")

    start_by_base = defaultdict(list)
    for name in start - new:
        start_by_base[base(name)].append(name)
    renames = {}
    for name in sorted(new - start):
        candidates = start_by_base.get(base(name), [])
        if len(candidates) > 1:
            sys.exit(f"eco_pair_names: {name} matches several registers of the start: {candidates}")
        if candidates:
            renames[name] = candidates[0]

    open(output, "w").write(rename_registers(new_text, renames))
    with open(map_path, "w") as map_file:
        for name, start_name in sorted(renames.items()):
            map_file.write(f"{name} {start_name}\n")
    for name, start_name in sorted(renames.items()):
        print(f"eco_pair_names: {name} takes the start's name {start_name}")
    print(f"eco_pair_names: {len(renames)} registers renamed")


if __name__ == "__main__":
    main()
