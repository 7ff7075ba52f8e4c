import argparse
import os
import re
import sys

CASE_LINES = 2
REPEAT_LINES = 6

SETTING = re.compile(r"probe: setting (\S+) period (\d+) ps mask ([0-9a-f]{2}) delay (-?\d+) step (-?\d+) "
                     r"symbols (\d+) stops (\d+) stride (\d+) backpressure (\S+) (\d+) (\d+) (\d+) seed (\d+)$")
STOP = re.compile(r"probe: stop (-?\d+) tail (\d+) div4 cycles, resets at 0 to (\d+), stride (\d+)$")
POINT = re.compile(r"probe: point stop (-?\d+) reset (\d+) reached ([01]) required ([01]) reports (\d+) missing (\d+)$")
FAIL = re.compile(r"probe: FAIL t=([0-9.]+) ns setting (\S+) stop (-?\d+) reset (\d+) slot (\d) symbol (\d+) "
                  r"flags ([0-9a-f]{2}) lack 20$")
REPEAT = re.compile(r"probe: repeat t=([0-9.]+) ns (.*) slot (\d) symbol (\d+) flags ([0-9a-f]{2}) reported again$")
SUMMARY = re.compile(r"probe: summary points (\d+) reached (\d+) failing (\d+) missing (\d+) reports (\d+) "
                     r"repeats (\d+)$")
DONE = re.compile(r"probe: done resets (\d+) errors (\d+)$")


def read_sweep(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    names = lines[0]
    return [dict(zip(names, fields)) for fields in lines[1:]]


def slots_of(mask):
    return [slot for slot in range(8) if mask >> slot & 1]


def stop_text(stop, mask, symbols):
    if stop < 0:
        return "right after the run"
    active = slots_of(mask)
    return "at load of symbol %d slot %d" % (stop // len(active), active[stop % len(active)])


def stall_text(kind, percent, period, low):
    if kind == "random":
        return "random, %d%% low" % percent
    if kind == "period":
        return "%d low of every %d" % (low, period)
    return "none"


def parse_log(name, work):
    problems = []
    run = {"name": name, "stops": [], "points": [], "fails": [], "repeats": [], "setting": None,
           "summary": None, "done": None}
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
            for pattern, key in ((POINT, "points"), (FAIL, "fails"), (REPEAT, "repeats"), (STOP, "stops")):
                match = pattern.match(line)
                if match:
                    run[key].append(match.groups())
                    break
            else:
                for pattern, key in ((SETTING, "setting"), (SUMMARY, "summary"), (DONE, "done")):
                    match = pattern.match(line)
                    if match:
                        run[key] = match.groups()
                        break
                else:
                    problems.append("unparsed line: " + line)
    if not finished:
        problems.append("no PROBE DONE line")
    for key in ("setting", "summary", "done"):
        if run[key] is None:
            problems.append("no %s line" % key)
    if run["summary"] is not None:
        points, reached, failing, missing = (int(value) for value in run["summary"][:4])
        if points != len(run["points"]):
            problems.append("summary gives %d points, the log %d" % (points, len(run["points"])))
        if reached != sum(int(point[2]) for point in run["points"]):
            problems.append("summary and point lines disagree on the condition count")
        if missing != sum(int(point[5]) for point in run["points"]):
            problems.append("summary and point lines disagree on the missing flags")
        if failing != sum(1 for point in run["points"] if int(point[5]) > 0):
            problems.append("summary and point lines disagree on the failing points")
        if points == 0:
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
    lines.append("Reset-flag probe: sources %s, core period %s ns" % (arguments.sources, arguments.period))
    lines.append("Sweep %s, %d settings, one simulation each, %d side by side, %d s" %
                 (arguments.sweep, len(settings), arguments.jobs, arguments.seconds))
    lines.append("")
    lines.append("Condition: a div4 reset during which the core or the accumulation banks hold a slot while no")
    lines.append("schedule runs and no packet is open or unparsed, with the reset flag clear before it. Check:")
    lines.append("every result packet whose header leaves after such a reset, until CONTROL clears the flags,")
    lines.append("carries flag 0x20.")
    lines.append("")
    header = ("setting", "mask", "delays (slot:samples)", "M", "back-pressure", "stops", "resets (div4)",
              "points", "reached", "failing", "missing", "repeats")
    rows = []
    totals = [0, 0, 0, 0, 0]
    for setting, run in runs:
        mask = int(setting["mask"], 16)
        first = int(setting["delay"])
        step = int(setting["step"])
        delays = " ".join("%d:%d" % (slot, first + step * slot) for slot in slots_of(mask))
        stall = stall_text(setting["stall"], int(setting["percent"]), int(setting["period"]), int(setting["low"]))
        longest = max((int(stop[2]) for stop in run["stops"]), default=0)
        offsets = "0-%d step %s" % (longest, setting["stride"]) if run["stops"] else "none"
        points = len(run["points"])
        reached = sum(int(point[2]) for point in run["points"])
        failing = sum(1 for point in run["points"] if int(point[5]) > 0)
        missing = sum(int(point[5]) for point in run["points"])
        repeats = int(run["summary"][5]) if run["summary"] else 0
        for index, value in enumerate((points, reached, failing, missing, repeats)):
            totals[index] += value
        rows.append((setting["setting"], setting["mask"], delays, setting["symbols"], stall, str(len(run["stops"])),
                     offsets, str(points), str(reached), str(failing), str(missing), str(repeats)))
    rows.append(("all", "", "", "", "", "", "", *(str(value) for value in totals)))
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")

    lines.append("Tail of the last occasion by stop point (div4 cycles from the stop to the idle block, no reset)")
    for setting, run in runs:
        mask = int(setting["mask"], 16)
        tails = ", ".join("%s %s" % (stop_text(int(stop[0]), mask, int(setting["symbols"])), stop[1])
                          for stop in run["stops"])
        lines.append("  %s: %s" % (setting["setting"], tails or "none"))
    lines.append("")

    lines.append("Points by stop point (failing / reached / points, and the reset offsets of the failing ones)")
    for setting, run in runs:
        mask = int(setting["mask"], 16)
        parts = []
        for stop in run["stops"]:
            chosen = [point for point in run["points"] if point[0] == stop[0]]
            failing = [int(point[1]) for point in chosen if int(point[5]) > 0]
            reached = sum(int(point[2]) for point in chosen)
            span = " at %d-%d" % (min(failing), max(failing)) if failing else ""
            parts.append("%s %d/%d/%d%s" % (stop_text(int(stop[0]), mask, int(setting["symbols"])), len(failing),
                                            reached, len(chosen), span))
        lines.append("  %s: %s" % (setting["setting"], "; ".join(parts) or "none"))
    lines.append("")

    lines.append("Reports without the reset flag (first %d of each setting)" % CASE_LINES)
    shown = 0
    for setting, run in runs:
        listed = 0
        mask = int(setting["mask"], 16)
        first = int(setting["delay"])
        step = int(setting["step"])
        stall = stall_text(setting["stall"], int(setting["percent"]), int(setting["period"]), int(setting["low"]))
        # A slot's own report first, then the repeats of an earlier report.
        repeat_times = {repeat[0] for repeat in run["repeats"]}
        ordered = [fail for fail in run["fails"] if fail[0] not in repeat_times]
        ordered += [fail for fail in run["fails"] if fail[0] in repeat_times]
        for fail in ordered:
            if listed >= CASE_LINES:
                break
            time, name, stop, offset, slot, symbol, flags = fail
            if time in repeat_times:
                flags += ", sent before"
            lines.append("  t=%s ns, %s: stop %s, reset %s div4 cycles after the stop, back-pressure %s, "
                         "satellites %s (mask %s), delays %d + %d a slot; report of slot %s, symbol %s, flags %s" %
                         (time, name, stop_text(int(stop), mask, int(setting["symbols"])), offset, stall,
                          len(slots_of(mask)), setting["mask"], first, step, slot, symbol, flags))
            listed += 1
            shown += 1
    if shown == 0:
        lines.append("  none")
    lines.append("")

    lines.append("Reports sent twice, the second after a div4 reset (first %d)" % REPEAT_LINES)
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

    causes = []
    if problems:
        causes.append("%d run problems" % len(problems))
    if totals[3] > 0:
        causes.append("%d reports lack the reset flag in %d points" % (totals[3], totals[2]))
    if totals[1] == 0:
        causes.append("the sweep never reached the condition, so it decides nothing")
    if causes:
        lines.append("Verdict: FAIL: " + "; ".join(causes))
    else:
        lines.append("Verdict: PASS: condition reached %d times, every report after it carries the flag" % totals[1])

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if causes else 0


if __name__ == "__main__":
    sys.exit(main())
