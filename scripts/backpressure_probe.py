import argparse
import os
import re
import sys

import reset_report_probe as probe

FIRST_LINES = 12
DOMAINS = ("none",) + probe.DOMAINS
COUNTS = ("judged", "strict", "equal", "excused", "differ", "dropped", "lost", "spurious", "extra", "around", "cut",
          "restart", "restart_differ", "stalls", "overwrites")

SUMS = re.compile(r"probe: sums setting (\S+) stop (-?\d+) (.*) domain (\S+) return (-?\d+) " +
                  " ".join(r"%s (\d+)" % name for name in COUNTS) + "$")
DUTY = re.compile(r"probe: duty share (\d+) div4 cycles a packet, until (-?\d+), restart (\d)$")
FRESH = re.compile(r"probe: fresh reports (\d+)$")
SUMS_LINE = re.compile(r"probe: SUMS setting (\S+) (.*)$")
STALL = re.compile(r"probe: STALL t=([0-9.]+) ns setting (\S+) (.*)$")
CLEAN = re.compile(r"probe: clean stop (-?\d+) (reports (\d+)|slot (\d) symbol (\d+) flags ([0-9a-f]{2}))$")
LEFT_OUT = re.compile(r"probe: stop (-?\d+) reset points left out, the reference run stalled$")
# The tail of a reference run that stalled counts from the combined reset
# that ended it, so it can be negative.
STOP = re.compile(r"probe: stop (-?\d+) tail (-?\d+) div4 cycles, reports (\d+), focus (-?\d+) to (-?\d+)$")
SUMS_SUMMARY = re.compile(r"probe: sums summary lines (\d+) stalls (\d+)$")


def parse_log(name, work):
    problems = []
    run = {"points": [], "fails": [], "repeats": [], "drifts": [], "stops": [], "held": [], "sums": [],
           "sums_lines": [], "stalls": [], "clean": [], "clean_flags": [], "left_out": [], "setting": None,
           "summary": None, "done": None, "sums_summary": None, "duty": None, "fresh": None}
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
    patterns = ((SUMS, "sums"), (SUMS_LINE, "sums_lines"), (STALL, "stalls"), (LEFT_OUT, "left_out"),
                (probe.POINT, "points"), (probe.FAIL, "fails"), (probe.REPEAT, "repeats"), (probe.DRIFT, "drifts"),
                (STOP, "stops"), (probe.HELD, "held"))
    singles = ((probe.SETTING, "setting"), (probe.SUMMARY, "summary"), (probe.DONE, "done"),
               (SUMS_SUMMARY, "sums_summary"), (DUTY, "duty"), (FRESH, "fresh"))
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
            match = CLEAN.match(line)
            if match:
                if match.group(3) is not None:
                    run["clean"].append((match.group(1), int(match.group(3))))
                else:
                    run["clean_flags"].append(match.groups())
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
    for key in ("setting", "summary", "done", "sums_summary", "duty"):
        if run[key] is None:
            problems.append("no %s line" % key)
    if run["duty"] is not None and run["duty"][2] == "1" and run["fresh"] is None:
        problems.append("a restart setting without its fresh run")
    if run["summary"] is not None and int(run["summary"][0]) != len(run["points"]):
        problems.append("summary gives %s points, the log %d" % (run["summary"][0], len(run["points"])))
    if run["sums_summary"] is not None and int(run["sums_summary"][1]) != len(run["stalls"]):
        problems.append("summary gives %s stalls, the log %d" % (run["sums_summary"][1], len(run["stalls"])))
    if len(run["sums"]) != len(run["points"]) + len(run["clean"]):
        problems.append("%d sums lines for %d reset points and %d references" %
                        (len(run["sums"]), len(run["points"]), len(run["clean"])))
    if not run["clean"] or any(count == 0 for _, count in run["clean"]):
        problems.append("a clean run gave no report")
    return run, problems


def count(rows, name):
    return sum(int(row[5 + COUNTS.index(name)]) for row in rows)


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return ["  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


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

    settings = probe.read_sweep(arguments.sweep)
    runs = []
    problems = []
    for setting in settings:
        run, found = parse_log(setting["setting"], arguments.work)
        runs.append((setting, run))
        problems.extend("%s: %s" % (setting["setting"], problem) for problem in found)
    if not settings:
        problems.append("the sweep file lists no setting")

    lines = []
    lines.append("Back-pressure probe: sources %s, core period %s ns" % (arguments.sources, arguments.period))
    lines.append("Sweep %s, %d settings, one simulation each, %d side by side, %d s" %
                 (arguments.sweep, len(settings), arguments.jobs, arguments.seconds))
    lines.append("")
    lines.append("Each stop runs clean (res_tready high, no reset), then with the setting's back-pressure and no")
    lines.append("reset, then with the back-pressure and one reset a point. The fabric's duty is one packet taken")
    lines.append("within G/n div4 cycles of its first beat, G = P - M + 1 symbol periods (share). A run leaves it")
    lines.append("where a packet took longer with res_tready low in between, and its return is then the end of")
    lines.append("the back-pressure (return, -1: the run kept its duty). Every period of a run")
    lines.append("that kept its duty, and every period that ends two report periods or more after the return, is")
    lines.append("judged strictly: every report once and equal to the clean run in every beat, stamps, wait count")
    lines.append("and flags included.")
    lines.append("Before that a report may be missing when the slot's next packet carries 0x40 (dropped), its")
    lines.append("stamps or wait count may differ when it carries 0x04 itself, and its sums may differ when the")
    lines.append("slot's next packet carries 0x04 (excused). A 0x40 with no dropped report before it is spurious.")
    lines.append("After a reset only the sums of periods whose transfer into the banks had ended before the pin")
    lines.append("fell are compared, with the reset and time-base-lost flags free; a packet open around the")
    lines.append("reset is not compared (around), nor after a div4 reset the loop state or a cut packet. A report")
    lines.append("pending at a core or div2 reset that never leaves passes only with 0x40 in the slot's next")
    lines.append("packet. In restart settings every div4 reset is followed by the interface's restart sequence")
    lines.append("and the new schedule's reports must equal a fresh block's on the same schedule (restart).")
    lines.append("The reset flag and repeats are judged as in the reset and report probe. A stall fails.")
    lines.append("")

    # BY SETTING
    header = ("setting", "mask", "delays", "M", "P", "back-pressure", "until", "share", "runs", "judged", "strict",
              "equal", "excused", "differ", "dropped", "lost", "spurious", "extra", "restart", "restart differ",
              "stalls", "flag missing", "repeats", "lost at reset")
    rows = []
    for setting, run in runs:
        points = run["points"]
        duty = run["duty"] or ("?", "?", "?")
        rows.append((setting["setting"], setting["mask"], "%s+%s" % (setting["delay"], setting["step"]),
                     setting["symbols"], setting["period"],
                     probe.stall_text(setting["stall"], setting["percent"], setting["cycle"], setting["low"]),
                     duty[1], duty[0],
                     str(len(run["sums"])), str(count(run["sums"], "judged")), str(count(run["sums"], "strict")),
                     str(count(run["sums"], "equal")), str(count(run["sums"], "excused")),
                     str(count(run["sums"], "differ")), str(count(run["sums"], "dropped")),
                     str(count(run["sums"], "lost")), str(count(run["sums"], "spurious")),
                     str(count(run["sums"], "extra")), str(count(run["sums"], "restart")),
                     str(count(run["sums"], "restart_differ")), str(len(run["stalls"])),
                     str(sum(int(point[9]) for point in points)),
                     str(sum(int(point[14]) for point in points)),
                     str(sum(int(point[13]) for point in points if point[1] in ("core", "div2")))))
    totals = ["all", "", "", "", "", "", "", ""]
    for column in range(8, len(header)):
        totals.append(str(sum(int(row[column]) for row in rows)))
    rows.append(tuple(totals))
    lines.append("By setting (runs: references and reset points; until: div4 cycles of a point after which")
    lines.append("res_tready stays high; share: div4 cycles a packet; lost at reset: core and div2 resets, unflagged)")
    lines.extend(table(header, rows))
    lines.append("")

    # BY RESET
    every = [row for _, run in runs for row in run["sums"]]
    header = ("reset", "runs") + COUNTS
    rows = []
    for domain in DOMAINS:
        chosen = [row for row in every if row[3] == domain]
        rows.append(tuple([domain, str(len(chosen))] + [str(count(chosen, name)) for name in COUNTS]))
    lines.append("By reset (none: the run with back-pressure and no reset; overwrites counts dumps into a shadow")
    lines.append("that the banks had not taken, seen inside the RTL, and judges nothing)")
    lines.extend(table(header, rows))
    lines.append("")

    lines.append("First reports that differ or are lost (first %d)" % FIRST_LINES)
    shown = [" ".join(fields) for _, run in runs for fields in run["sums_lines"]]
    lines.extend("  setting " + line for line in shown[:FIRST_LINES])
    if not shown:
        lines.append("  none")
    lines.append("")

    lines.append("Stalled runs (first %d)" % FIRST_LINES)
    shown = ["t=%s ns, setting %s %s" % fields for _, run in runs for fields in run["stalls"]]
    lines.extend("  " + line for line in shown[:FIRST_LINES])
    if not shown:
        lines.append("  none")
    lines.append("")

    lines.append("Reports without the reset flag (first %d)" % FIRST_LINES)
    shown = []
    for _, run in runs:
        for fail in run["fails"]:
            time, name, stop, domain, offset, phase, slot, symbol, flags, kind, built, due = fail
            shown.append("t=%s ns, %s: stop %s, %s reset %s div4 cycles after the stop (phase %s); %s of slot %s, "
                         "symbol %s, flags %s, built after %s, flag due at %s" %
                         (time, name, stop, domain, offset, phase, kind, slot, symbol, flags, built, due))
    lines.extend("  " + line for line in shown[:FIRST_LINES])
    if not shown:
        lines.append("  none")
    lines.append("")

    flagged_clean = sum(len(run["clean_flags"]) for _, run in runs)
    if flagged_clean:
        lines.append("Clean reports with flags: %d (the bench's own schedule, judged as they are)" % flagged_clean)
        lines.append("")

    if problems:
        lines.append("Problems")
        lines.extend("  " + problem for problem in problems[:40])
        lines.append("")

    points = [point for _, run in runs for point in run["points"]]
    causes = []
    if problems:
        causes.append("%d run problems" % len(problems))
    for name, text in (("differ", "%d reports differ from the clean run without their flag"),
                       ("lost", "%d reports lost without the dropped flag"),
                       ("spurious", "%d reports flag a drop that did not happen"),
                       ("extra", "%d reports that the clean run does not have"),
                       ("restart_differ", "%d reports of a restart differ from the fresh block's")):
        if count(every, name):
            causes.append(text % count(every, name))
    stalls = sum(len(run["stalls"]) for _, run in runs)
    if stalls:
        causes.append("%d runs stalled" % stalls)
    missing = sum(int(point[9]) for point in points)
    if missing:
        causes.append("%d reports lack the reset flag" % missing)
    repeats = sum(int(point[14]) for point in points)
    if repeats:
        causes.append("%d reports sent twice" % repeats)
    dropped = sum(int(point[13]) for point in points if point[1] in ("core", "div2"))
    if dropped:
        causes.append("%d reports lost after a core or div2 reset without the dropped flag" % dropped)
    if count(every, "judged") == 0:
        causes.append("no report was judged")
    if count(every, "strict") == 0:
        causes.append("no report was judged within the duty")
    if count(every, "judged") == count(every, "strict"):
        causes.append("no report was judged beyond the duty")
    if any(run["duty"] is not None and run["duty"][2] == "1" for _, run in runs) and count(every, "restart") == 0:
        causes.append("no restart was judged")
    for domain in probe.DOMAINS:
        if count([row for row in every if row[3] == domain], "judged") == 0:
            causes.append("no report judged after a %s reset" % domain)
    if causes:
        lines.append("Verdict: FAIL: " + "; ".join(causes))
    else:
        lines.append("Verdict: PASS: %d runs, %d reports judged (%d within the duty), %d restarts' reports equal to "
                     "a fresh block's, no stall" %
                     (len(every), count(every, "judged"), count(every, "strict"), count(every, "restart")))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if causes else 0


if __name__ == "__main__":
    sys.exit(main())
