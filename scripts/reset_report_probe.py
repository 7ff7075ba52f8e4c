import argparse
import os
import re
import sys

CASE_LINES = 3
REPEAT_LINES = 8
DOMAINS = ("core", "div2", "div4")
CONDITIONS = ("waiting", "core", "drain", "loops", "header", "packet", "drain_alone", "loops_alone")

SETTING = re.compile(r"probe: setting (\S+) period (\d+) ps mask ([0-9a-f]{2}) delay (-?\d+) step (-?\d+) "
                     r"symbols (\d+) occasion (\d+) loop ([01]) domains (\S+) stops (-?\d+) (\d+) (-?\d+) "
                     r"stride (\d+) fine (\d+) backpressure (\S+) (\d+) (\d+) (\d+) seed (\d+)$")
HELD = re.compile(r"probe: held stop (-?\d+) slot (\d) symbol (\d+) staged (-?\d+) first (-?\d+) last (-?\d+) "
                  r"shown (-?\d+) taken (-?\d+) closed (-?\d+) stop_at (-?\d+)$")
STOP = re.compile(r"probe: stop (-?\d+) tail (\d+) div4 cycles, reports (\d+), focus (-?\d+) to (-?\d+)$")
POINT = re.compile(r"probe: point stop (-?\d+) domain (\S+) offset (\d+) phase (\d) fall (-?\d+) registered (-?\d+) "
                   r"required (-?\d) conditions ([0-9a-f]{2}) judged (\d+) missing (\d+) exempt (\d+) within (\d+) "
                   r"over (\d+) dropped (\d+) repeats (\d+)$")
FAIL = re.compile(r"probe: FAIL t=([0-9.]+) ns setting (\S+) stop (-?\d+) (\S+) reset (\d+) phase (\d) slot (\d) "
                  r"symbol (\d+) flags ([0-9a-f]{2}) (report|witness), built after (-?\d+), flag due at (-?\d+)$")
REPEAT = re.compile(r"probe: REPEAT t=([0-9.]+) ns (.*) slot (\d) symbol (\d+) flags ([0-9a-f]{2}) reported again$")
DRIFT = re.compile(r"probe: DRIFT (.*)$")
SUMMARY = re.compile(r"probe: summary points (\d+) repeats (\d+) closes (\d+) refused (\d+) drift (\d+)$")
DONE = re.compile(r"probe: done errors (\d+)$")
LOOPS = re.compile(r"probe: loops enable ([01]) reports (\d+) corr_d moved (\d+)$")


def read_sweep(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    names = lines[0]
    return [dict(zip(names, fields)) for fields in lines[1:]]


def stall_text(kind, percent, period, low):
    if kind == "random":
        return "random, %s%% low" % percent
    if kind == "period":
        return "%s low of every %s" % (low, period)
    return "none"


def stop_text(stop):
    return "right after the run" if stop < 0 else "%d samples after the first window" % stop


def parse_log(name, work):
    problems = []
    run = {"points": [], "fails": [], "repeats": [], "drifts": [], "stops": [], "held": [], "setting": None,
           "summary": None, "done": None, "loops": None}
    log = os.path.join(work, name + ".log")
    status = os.path.join(work, name + ".status")
    if not os.path.exists(log):
        return run, ["no log"]
    if not os.path.exists(status):
        problems.append("no exit status")
    else:
        with open(status) as handle:
            code = handle.read().strip()
        if code in ("124", "137"):
            problems.append("time-out")
        elif code != "0":
            problems.append("simulator exit %s" % code)
    finished = False
    patterns = ((POINT, "points"), (FAIL, "fails"), (REPEAT, "repeats"), (DRIFT, "drifts"), (STOP, "stops"),
                (HELD, "held"))
    singles = ((SETTING, "setting"), (SUMMARY, "summary"), (DONE, "done"), (LOOPS, "loops"))
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("ERROR"):
                problems.append(line)
                continue
            if line == "PROBE DONE":
                finished = True
                continue
            if line == "PROBE ERROR":
                problems.append("the bench ended with errors")
                continue
            if not line.startswith("probe: "):
                continue
            for pattern, key in patterns:
                match = pattern.match(line)
                if match:
                    run[key].append(match.groups())
                    break
            else:
                for pattern, key in singles:
                    match = pattern.match(line)
                    if match:
                        run[key] = match.groups()
                        break
                else:
                    problems.append("unparsed line: " + line)
    if not finished:
        problems.append("no PROBE DONE line")
    for key in ("setting", "summary", "done", "loops"):
        if run[key] is None:
            problems.append("no %s line" % key)
    # A setting with the loops on that never moves corr_d has not run its loops.
    if run["loops"] is not None and run["loops"][0] == "1" and int(run["loops"][2]) == 0:
        problems.append("loops enabled, but no report of %s shows a loop update in corr_d" % run["loops"][1])
    if run["summary"] is not None:
        if int(run["summary"][0]) != len(run["points"]):
            problems.append("summary gives %s points, the log %d" % (run["summary"][0], len(run["points"])))
        if int(run["summary"][1]) != sum(int(point[14]) for point in run["points"]):
            problems.append("summary and point lines disagree on the repeats")
        if int(run["summary"][4]) != 0:
            problems.append("%s reports drifted from their reference before the reset" % run["summary"][4])
        if not run["points"]:
            problems.append("no reset point ran")
    return run, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sweep", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    settings = read_sweep(arguments.sweep)
    runs = []
    problems = []
    for setting in settings:
        run, found = parse_log(setting["setting"], arguments.work)
        runs.append((setting, run))
        problems.extend("%s: %s" % (setting["setting"], problem) for problem in found)
    if not settings:
        problems.append("the sweep file lists no setting")

    lines = []
    lines.append("Reset and report probe: sources %s, core period %s ns" % (arguments.sources, arguments.period))
    lines.append("Sweep %s, %d settings, one simulation each, %d side by side, %d s" %
                 (arguments.sweep, len(settings), arguments.jobs, arguments.seconds))
    lines.append("")
    lines.append("Condition, from the reference run of each stop: a slot is held from the latest port-visible")
    lines.append("staging (first correlated sample less the wait count) to the tlast of its result packet. A reset")
    lines.append("is required when a slot is held from the pin's fall to one div4 cycle after the flag's")
    lines.append("registration edge, and idle when every report had left. After a required reset every header")
    lines.append("built more than one div4 cycle after that edge carries 0x20, the witness report included. A")
    lines.append("header counts as built from three div4 cycles before it is presented, or from the presentation")
    lines.append("of the beat ahead of it, to one div4 cycle before. No report leaves twice, and every report")
    lines.append("pending at a core or div2 reset leaves after it. A div4 reset may drop reports (counted only).")
    lines.append("")

    # BY SETTING
    header = ("setting", "mask", "delays", "M", "P", "loop", "back-pressure", "stops", "points", "required", "idle",
              "judged", "missing", "failing", "over", "dropped", "repeats", "corr_d moved")
    rows = []
    for setting, run in runs:
        points = run["points"]
        first = int(setting["delay"])
        step = int(setting["step"])
        rows.append((setting["setting"], setting["mask"], "%d+%d" % (first, step), setting["symbols"],
                     setting["period"], setting["loop"],
                     stall_text(setting["stall"], setting["percent"], setting["cycle"], setting["low"]),
                     str(len(run["stops"])), str(len(points)),
                     str(sum(1 for point in points if point[6] == "1")),
                     str(sum(1 for point in points if point[6] == "0")),
                     str(sum(int(point[8]) for point in points)),
                     str(sum(int(point[9]) for point in points)),
                     str(sum(1 for point in points if int(point[9]) > 0)),
                     str(sum(int(point[12]) for point in points)),
                     str(sum(int(point[13]) for point in points)),
                     str(sum(int(point[14]) for point in points)),
                     "%s of %s" % (run["loops"][2], run["loops"][1]) if run["loops"] else "none"))
    totals = ["all", "", "", "", "", "", "", ""]
    for column in range(8, len(header) - 1):
        totals.append(str(sum(int(row[column]) for row in rows)))
    totals.append("")
    rows.append(tuple(totals))
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines.append("By setting (corr_d moved: reports whose corr_d a loop update has changed)")
    for row in [header] + rows:
        lines.append("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")

    # BY DOMAIN
    every = [point for _, run in runs for point in run["points"]]
    header = ("domain", "points", "required", "idle", "undecided") + CONDITIONS + (
        "judged", "missing", "failing", "exempt", "within", "over", "dropped", "repeats")
    rows = []
    reached = {}
    for domain in DOMAINS:
        chosen = [point for point in every if point[1] == domain]
        required = [point for point in chosen if point[6] == "1"]
        reached[domain] = len(required)
        row = [domain, str(len(chosen)), str(len(required)),
               str(sum(1 for point in chosen if point[6] == "0")),
               str(sum(1 for point in chosen if point[6] == "-1"))]
        for bit in range(len(CONDITIONS)):
            row.append(str(sum(1 for point in required if int(point[7], 16) >> bit & 1)))
        for column in (8, 9):
            row.append(str(sum(int(point[column]) for point in chosen)))
        row.append(str(sum(1 for point in chosen if int(point[9]) > 0)))
        for column in (10, 11, 12, 13, 14):
            row.append(str(sum(int(point[column]) for point in chosen)))
        rows.append(tuple(row))
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines.append("By reset domain (condition columns count required points)")
    for row in [header] + rows:
        lines.append("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")

    lines.append("Tails by stop (div4 cycles from the stop to the idle block, no reset; finer sweep)")
    for setting, run in runs:
        parts = ["%s %s (%s-%s)" % (stop_text(int(stop[0])), stop[1], stop[3], stop[4]) for stop in run["stops"]]
        lines.append("  %s: %s" % (setting["setting"], "; ".join(parts) or "none"))
    lines.append("")

    lines.append("Reports without the reset flag (first %d of each setting and domain)" % CASE_LINES)
    shown = 0
    for setting, run in runs:
        for domain in DOMAINS:
            for fail in [fail for fail in run["fails"] if fail[3] == domain][:CASE_LINES]:
                time, name, stop, _, offset, phase, slot, symbol, flags, kind, built, due = fail
                lines.append("  t=%s ns, %s: stop %s, %s reset %s div4 cycles after the stop (phase %s); %s of "
                             "slot %s, symbol %s, flags %s, built after core edge %s of the point, flag due at %s" %
                             (time, name, stop_text(int(stop)), domain, offset, phase, kind, slot, symbol, flags,
                              built, due))
                shown += 1
    if shown == 0:
        lines.append("  none")
    lines.append("")

    lines.append("Reports sent twice (first %d)" % REPEAT_LINES)
    shown = 0
    for setting, run in runs:
        for repeat in run["repeats"]:
            if shown < REPEAT_LINES:
                lines.append("  t=%s ns, %s, slot %s, symbol %s, flags %s" % repeat)
            shown += 1
    if shown == 0:
        lines.append("  none")
    lines.append("")

    if problems:
        lines.append("Problems")
        lines.extend("  " + problem for problem in problems[:40])
        lines.append("")

    missing = sum(int(point[9]) for point in every)
    failing = sum(1 for point in every if int(point[9]) > 0)
    repeats = sum(int(point[14]) for point in every)
    lost = sum(int(point[13]) for point in every if point[1] in ("core", "div2"))
    causes = []
    if problems:
        causes.append("%d run problems" % len(problems))
    if missing:
        causes.append("%d reports lack the reset flag in %d points" % (missing, failing))
    if repeats:
        causes.append("%d reports sent twice" % repeats)
    if lost:
        causes.append("%d reports lost after a core or div2 reset" % lost)
    for domain in DOMAINS:
        if reached.get(domain, 0) == 0:
            causes.append("no %s reset met a held slot, so the sweep decides nothing there" % domain)
    if causes:
        lines.append("Verdict: FAIL: " + "; ".join(causes))
    else:
        lines.append("Verdict: PASS: %d points, %s required, every judged report carries the flag, none sent twice "
                     "or lost" %
                     (len(every), "/".join(str(reached[domain]) for domain in DOMAINS)))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if causes else 0


if __name__ == "__main__":
    sys.exit(main())
