#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CLOCKS = ("clk_core", "clk_div2", "clk_div4")
INSERTION_LIMIT_PS = {"clk_core": 350.0, "clk_div2": 420.0, "clk_div4": 420.0}
SKEW_LIMIT_PS = 80.0
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
DIRECTIONS = [(launch, capture) for launch in CLOCKS for capture in CLOCKS if launch != capture]
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_clock_groups", "set_disable_timing")


def read_corner(path):
    """Domain and crossing figures of one corner report."""
    if not path.is_file():
        sys.exit(f"clock tree: {path} is missing")
    corner = None
    domains = {}
    crossings = {}
    worst = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "CORNER" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "DOMAIN" and len(fields) == 8:
                count = int(fields[3])
                low, mean, high, skew = (float(value) for value in fields[4:])
                domains[(fields[1], fields[2])] = (count, low, mean, high, skew)
            elif fields[0] == "CROSSING" and len(fields) == 7:
                bound, paths = float(fields[3]), int(fields[4])
                if paths == 0 and fields[5:] == ["none", "none"]:
                    low = high = None
                else:
                    low, high = float(fields[5]), float(fields[6])
                crossings[(fields[1], fields[2])] = (bound, paths, low, high)
            elif fields[0] == "WORST" and len(fields) == 5 and fields[4] == "none":
                worst[(fields[1], fields[2], fields[3])] = None
            elif fields[0] == "WORST" and len(fields) == 7 and fields[3] in ("setup", "hold"):
                worst[(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5], fields[6])
            elif fields[0] == "END" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"clock tree: {path}:{number} not understood: {line}")
    wanted_domains = {(clock, kind) for clock in CLOCKS for kind in ("registers", "all")}
    wanted_crossings = {(launch, capture) for launch in CLOCKS for capture in CLOCKS if launch != capture}
    wanted_worst = {(launch, capture, check) for launch, capture in wanted_crossings for check in ("setup", "hold")}
    if corner not in CORNER_NAMES or not ended or set(domains) != wanted_domains \
            or set(crossings) != wanted_crossings or set(worst) != wanted_worst:
        sys.exit(f"clock tree: {path} is incomplete")
    if any(domains[(clock, "all")][0] == 0 for clock in CLOCKS):
        sys.exit(f"clock tree: {path} has a domain without sinks")
    return corner, domains, crossings, worst


def read_exceptions(path):
    """Every exception of one constraints file, with the comment above it."""
    if not path.is_file():
        sys.exit(f"clock tree: {path} is missing")
    found = []
    comment = []
    command_text = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if command_text:
            command_text = command_text[:-1].rstrip() + " " + text
            if not text.endswith("\\"):
                found[-1] = found[-1][:2] + (command_text,) + found[-1][3:]
                command_text = ""
            continue
        if text.startswith("#"):
            words = text.lstrip("#").strip()
            # section labels are in capitals, with a note in parentheses
            label = re.sub(r"\(.*\)", "", words)
            if words and label != label.upper():
                comment.append(words)
            continue
        command = text.split()[0] if text else ""
        if command in EXCEPTIONS:
            found.append((number, command, text, " ".join(comment)))
            if text.endswith("\\"):
                command_text = text
        if not text or command in EXCEPTIONS or not text.endswith("\\"):
            comment = []
    return found


def kind_of(command, text):
    if command == "set_max_delay" and re.search(r"get_ports\s+\{?rst_", text):
        return "reset bound"
    if command == "set_false_path":
        return "false path, hold only" if "-hold" in text else "false path"
    if command == "set_max_delay":
        return "max delay"
    if command == "set_multicycle_path":
        return "multicycle"
    return command


def clocks_named(text):
    named = set()
    for group in re.findall(r"get_clocks\s+\{?([^\]}]*)", text):
        named.update(group.split())
    return sorted(named)


def scope_of(command, text):
    """Which clocks an exception lies between, as far as its text says."""
    clocks = clocks_named(text)
    if command == "set_clock_groups" or len(clocks) > 1:
        return "between " + " and ".join(clocks), True
    if "get_ports" in text and not clocks:
        ports = re.search(r"get_ports\s+\{?([^\]}]*)", text).group(1).strip()
        return f"from or to ports {ports}, no clock domain", False
    if clocks:
        return f"within {clocks[0]}", False
    return "names pins or cells, domains not resolved", True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", action="append", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    corners = {}
    for path in args.corner:
        corner, domains, crossings, worst = read_corner(path)
        corners[corner] = (domains, crossings, worst)
    if set(corners) != set(CORNER_NAMES):
        sys.exit("clock tree: both the slow and the fast corner report are needed")

    failures = []
    lines = ["Crossing report of doubs_prp, generated by scripts/check_clock_tree.py from the",
             "routed database with extracted parasitics. Times in ps.", ""]

    # LATENCY BY DOMAIN
    lines.append("Clock latency (registers and SRAM clock pins)")
    lines.append(f"{'corner':<7}{'clock':<10}{'sinks':>7}{'min':>8}{'mean':>8}{'max':>8}{'skew':>8}"
                 f"{'skew of registers':>19}")
    for corner in CORNER_NAMES:
        domains = corners[corner][0]
        for clock in CLOCKS:
            count, low, mean, high, skew = domains[(clock, "all")]
            register_skew = domains[(clock, "registers")][4]
            lines.append(f"{CORNER_NAMES[corner]:<7}{clock:<10}{count:>7}{low:>8.1f}{mean:>8.1f}{high:>8.1f}"
                         f"{skew:>8.1f}{register_skew:>19.1f}")
            if high > INSERTION_LIMIT_PS[clock]:
                failures.append(f"{CORNER_NAMES[corner]} {clock}: insertion delay {high:.1f} ps, "
                                f"limit {INSERTION_LIMIT_PS[clock]:.0f} ps")
            if skew > SKEW_LIMIT_PS:
                failures.append(f"{CORNER_NAMES[corner]} {clock}: skew {skew:.1f} ps, limit {SKEW_LIMIT_PS:.0f} ps")
    lines.append("")

    # SKEW BY DIRECTION
    lines.append("Skew across each crossing, by direction")
    lines.append("The bound is the widest latency difference between any sink of the two domains.")
    lines.append("Path skew is the capture minus the launch latency on the worst setup path to each")
    lines.append("endpoint of the direction; timed paths counts those endpoints. Paths to and from")
    lines.append("ports are not crossings and are left out.")
    lines.append(f"{'corner':<7}{'launch > capture':<22}{'bound':>8}{'timed paths':>13}"
                 f"{'path skew min':>15}{'max':>8}")
    for corner in CORNER_NAMES:
        crossings = corners[corner][1]
        for launch, capture in DIRECTIONS:
            bound, paths, low, high = crossings[(launch, capture)]
            direction = f"{launch} > {capture}"
            if paths == 0:
                lines.append(f"{CORNER_NAMES[corner]:<7}{direction:<22}{bound:>8.1f}   no timed path")
            else:
                lines.append(f"{CORNER_NAMES[corner]:<7}{direction:<22}{bound:>8.1f}{paths:>13}"
                             f"{low:>15.1f}{high:>8.1f}")
            if bound > SKEW_LIMIT_PS:
                failures.append(f"{CORNER_NAMES[corner]} {direction}: skew {bound:.1f} ps, "
                                f"limit {SKEW_LIMIT_PS:.0f} ps")
    lines.append("")

    # WORST PATHS BY DIRECTION
    lines.append("Worst setup and hold path of each direction, register to register")
    lines.append(f"{'corner':<7}{'launch > capture':<22}{'check':<7}{'slack':>8}  start point, end point")
    for corner in CORNER_NAMES:
        worst = corners[corner][2]
        for launch, capture in DIRECTIONS:
            direction = f"{launch} > {capture}"
            for check in ("setup", "hold"):
                path = worst[(launch, capture, check)]
                if path is None:
                    lines.append(f"{CORNER_NAMES[corner]:<7}{direction:<22}{check:<7}{'':>8}  no timed path")
                    continue
                slack, start, end = path
                lines.append(f"{CORNER_NAMES[corner]:<7}{direction:<22}{check:<7}{slack:>+8.1f}  {start}")
                lines.append(f"{'':<36}{'':>8}  {end}")
                if slack < 0:
                    failures.append(f"{CORNER_NAMES[corner]} {direction}: {check} slack {slack:.1f} ps")
    lines.append("")

    # EXCEPTIONS
    lines.append("Timing exceptions of both modes, as written in the constraints")
    between = 0
    for sdc in args.sdc:
        exceptions = read_exceptions(sdc)
        lines.append(f"{sdc} ({len(exceptions)} exceptions)")
        for number, command, text, reason in exceptions:
            scope, crosses = scope_of(command, text)
            between += crosses
            lines.append(f"  {kind_of(command, text)}, line {number}: {text}")
            lines.append(f"    scope: {scope}")
            lines.append(f"    reason: {reason or '(none written)'}")
            if not reason:
                failures.append(f"{sdc}:{number}: {command} has no written reason")
            # every path among the functional clocks must stay timed
            if crosses and command in ("set_false_path", "set_clock_groups") and "-hold" not in text:
                failures.append(f"{sdc}:{number}: {command} removes a crossing from timing")
    if between == 0:
        lines.append("No exception lies between two clock domains, so every crossing above is timed")
        lines.append("as a synchronous path.")
    lines.append("")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("clock tree: " + ("PASS" if not failures else f"{len(failures)} limits missed"))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL clock tree: {failure}")
    for corner in CORNER_NAMES:
        domains, crossings, _ = corners[corner]
        figures = ", ".join(f"{clock} {domains[(clock, 'all')][3]:.1f}/{domains[(clock, 'all')][4]:.1f}"
                            for clock in CLOCKS)
        worst = max(bound for bound, _, _, _ in crossings.values())
        print(f"clock tree {CORNER_NAMES[corner]}: insertion/skew {figures} ps, worst crossing {worst:.1f} ps")
    if failures:
        sys.exit(1)
    print(f"PASS clock tree: report in {args.output}")


if __name__ == "__main__":
    main()
