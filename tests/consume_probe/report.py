#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import math
import multiprocessing
import os
import re
import sys

import bound
from join_events import ProbeError, join, read_codes


INTERVALS = [
    ("count", "match to the count's mark (LIVE_COUNT one lower)", lambda r: r["walk"] + 1 - r["match"], "walk"),
    ("chain", "match to the chain's unlink (the pointer write at END)", lambda r: r["end"] + 1 - r["match"], "end"),
    ("handle", "match to the free (the handle on the free list)", lambda r: r["free"] + 1 - r["match"], "free"),
]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(1, math.ceil(share / 100.0 * len(ordered))) - 1]


def steps(r):
    return ("post %d, wait for selection %d, lock wait %d, read and check %d, walk %d (ahead %d), push %d, queue %d, "
            "edit %d" % (r["post"] - r["match"], r["select"] - r["post"], r["grant"] - r["select"],
                         r["walk"] - r["grant"], r["end"] - r["walk"], r["ahead"], r["push"] - r["end"],
                         r["pop"] - r["push"], r["free"] - r["pop"]))


def breakdown(r, key, out):
    out.append("    engine at post: %s; waiting for selection: %s" % (r["at_post"], r["wait_select"]))
    out.append("    jobs selected meanwhile: %s; micro-jobs taken meanwhile: %d" %
               ([(k, a) for c, k, a in r["jobs_between"]], r["micro_jobs_between"]))
    out.append("    lock wait: %s" % r["wait_lock"])
    if key == "handle":
        out.append("    queue wait: %s; edits popped meanwhile: %s; ticks %d" %
                   (r["wait_queue"], r["edits_between"], r["ticks_between"]))
        out.append("    edit: %s" % r["edit"])
    if r["compares"]:
        out.append("    compares of the consumed node after the match: %d, the last at match+%d" %
                   (len(r["compares"]), r["compares"][-1] - r["match"]))


def join_run(run, folder, codes):
    try:
        records, end = join(os.path.join(folder, run["probe"]), codes)
    except ProbeError as error:
        return run["name"], None, str(error)
    for r in records:
        r["run"] = run["name"]
        r["group"] = run["group"]
        r["test"] = run["test"]
        r["run_end"] = end
    return run["name"], records, None


def main():
    parser = argparse.ArgumentParser(description="consumption timing from the probe logs: the figures, the worst cases "
                                                 "and the specification's bounds")
    parser.add_argument("runs", help="the folder of runs.json and the logs")
    parser.add_argument("report")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--engine", default="rtl/exi_engine.sv")
    parser.add_argument("--timer", default="rtl/exi_timer.sv")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    failures = []
    try:
        codes = read_codes(arguments.engine, arguments.timer)
        terms = bound.read_terms(arguments.interface)
    except (ProbeError, OSError) as error:
        sys.exit("consume probe: %s" % error)
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    # runs: every one must have ended by itself with the bench's verdict
    try:
        runs = json.load(open(os.path.join(arguments.runs, "runs.json")))
    except (OSError, ValueError) as error:
        sys.exit("consume probe: no run list: %s" % error)
    if not runs:
        sys.exit("consume probe: the run list is empty")
    for run in runs:
        run["test"] = re.search(r"\+test=(\S+)", run["plusargs"]).group(1)
        run["verdict"] = None
        run["cycles"] = None
        if run["status"] != 0:
            failures.append("%s: the run ended with %s" % (run["name"], run["status"]))
        try:
            log = open(os.path.join(arguments.runs, run["log"])).read()
        except OSError as error:
            failures.append("%s: %s" % (run["name"], error))
            continue
        verdicts = re.findall(r"^(BENCH PASS|BENCH FAIL.*)$", log, re.M)
        cycles = re.findall(r"^FIGURE cycles (\d+)$", log, re.M)
        if len(verdicts) != 1:
            failures.append("%s: %d verdict lines in its log" % (run["name"], len(verdicts)))
        else:
            run["verdict"] = verdicts[0]
        if cycles:
            run["cycles"] = int(cycles[-1])
        if not os.path.exists(os.path.join(arguments.runs, run["probe"])):
            failures.append("%s: no probe log" % run["name"])

    # random without a seed is one of the seeds: a run whose probe log equals an earlier one's is counted once
    present = []
    first_of = {}
    for run in runs:
        path = os.path.join(arguments.runs, run["probe"])
        if os.path.exists(path):
            digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
            run["same_as"] = first_of.setdefault(digest, run["name"])
            present.append((run, arguments.runs, codes))

    records = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        for name, run_records, error in pool.starmap(join_run, present):
            run = next(run for run in runs if run["name"] == name)
            if error:
                failures.append(error)
            else:
                run["claims"] = len(run_records)
                if run["same_as"] == name:
                    records.extend(run_records)
    groups_found = {run["group"] for run in runs}
    for group in ("bench", "random", "directed"):
        if group not in groups_found:
            failures.append("no %s runs" % group)
    if not any("free" in r for r in records if r["group"] != "directed"):
        failures.append("no claim of the bench runs reached its free")
    if failures:
        print("consume probe: FAIL, no report", file=sys.stderr)
        for failure in failures:
            print("  " + failure, file=sys.stderr)
        sys.exit(1)

    out = []
    out.append("Consumption timing probe, generated by tests/consume_probe/report.py from the logs in %s" % arguments.runs)
    out.append("")

    # runs
    out.append("== runs: %d (exit status, seconds, core cycles, one-shot claims, the bench's own verdict)" % len(runs))
    for run in runs:
        out.append("  %-28s %-8s exit %s %6.1f s %9s cycles %5d claims  %s%s" % (
            run["name"], run["group"], run["status"], run["seconds"], run["cycles"], run["claims"], run["verdict"],
            "" if run["same_as"] == run["name"] else ", the same probe log as %s, not counted" % run["same_as"]))
    out.append("")

    # bench runs and random seeds
    pooled = [r for r in records if r["group"] != "directed"]
    complete = [r for r in pooled if "free" in r]
    out.append("== bench runs and random seeds: %d claims, %d complete, %d cut by a core reset, %d not freed when the run "
               "ended" % (len(pooled), len(complete), sum(1 for r in pooled if "reset" in r),
                          sum(1 for r in pooled if "free" not in r and "reset" not in r)))
    for r in pooled:
        if "free" not in r:
            reached = [k for k in ("post", "select", "walk", "end", "push", "pop") if k in r]
            out.append("  incomplete: %s lane %d context %d match %d, last step %s, %s" % (
                r["run"], r["lane"], r["context"], r["match"], reached[-1] if reached else "none",
                "core reset at %d" % r["reset"] if "reset" in r else "run ended at %d" % r["run_end"]))
    for key, title, measure, _ in INTERVALS:
        values = [measure(r) for r in complete]
        out.append("")
        out.append("== %s: %s: count %d, max %d, p99 %d, p50 %d, mean %.1f" % (
            key, title, len(values), max(values), percentile(values, 99), percentile(values, 50),
            sum(values) / len(values)))
        for r in sorted(complete, key=lambda r: -measure(r))[:5]:
            out.append(" %d cycles  %s lane %d context %d node %d match@%d" % (
                measure(r), r["run"], r["lane"], r["context"], r["node"], r["match"]))
            out.append("    " + steps(r))
            breakdown(r, key, out)
    out.append("")
    for name, measure in [
            ("post - match", lambda r: r["post"] - r["match"]), ("select - post", lambda r: r["select"] - r["post"]),
            ("grant - select", lambda r: r["grant"] - r["select"]), ("walk - grant", lambda r: r["walk"] - r["grant"]),
            ("end - walk", lambda r: r["end"] - r["walk"]), ("push - end", lambda r: r["push"] - r["end"]),
            ("pop - push", lambda r: r["pop"] - r["push"]), ("free - pop", lambda r: r["free"] - r["pop"]),
            ("nodes ahead at the unlink", lambda r: r["ahead"]),
            ("last compare - match", lambda r: (r["compares"][-1] - r["match"]) if r["compares"] else 0)]:
        values = [measure(r) for r in complete]
        out.append("%-26s min %4d max %4d p99 %4d" % (name, min(values), max(values), percentile(values, 99)))
    late = [r["compares"][-1] - r["grant"] for r in complete if r["compares"]]
    out.append("last compare - grant       max %+d (%d claims compared after the match)" % (max(late), len(late))
               if late else "last compare - grant       no claim compared after the match")

    # directed cases
    by_test = collections.defaultdict(list)
    for r in records:
        if r["group"] == "directed":
            by_test[r["test"]].append(r)
    for test in sorted(by_test):
        claims = [r for r in by_test[test] if "reset" not in r]
        out.append("")
        out.append("== %s: %d claims (%d marked, %d unlinked, %d freed before the run ended)" % (
            test, len(claims), sum(1 for r in claims if "walk" in r), sum(1 for r in claims if "end" in r),
            sum(1 for r in claims if "free" in r)))
        for key, title, measure, needs in INTERVALS:
            reached = [r for r in claims if needs in r]
            if not reached:
                out.append("  %-6s no claim reached it" % key)
                continue
            values = [measure(r) for r in reached]
            worst = max(reached, key=measure)
            out.append("  %-6s max %6d p99 %6d  worst: context %d, post %d, wait for selection %d (lower unlinks %d), "
                       "lock %d, walk %s%s" % (
                           key, max(values), percentile(values, 99), worst["context"], worst["post"] - worst["match"],
                           worst["select"] - worst["post"] - 1, worst["lower_unlinks"], worst["grant"] - worst["select"],
                           worst["end"] - worst["walk"] if "end" in worst else "-",
                           ", queue %d, edit %d" % (worst["pop"] - worst["push"], worst["free"] - worst["pop"])
                           if "free" in worst else ""))
            out.append("      selection wait: %s" % worst["wait_select"])
            out.append("      lock wait: %s" % worst["wait_lock"])
            if key == "handle":
                out.append("      queue: %s edits %s; edit: %s" % (worst["wait_queue"], worst["edits_between"],
                                                                  worst["edit"]))
        compared = [r for r in claims if r["compares"]]
        out.append("  last compare by another walk: %s" % (
            "max match+%d, latest against the grant %+d" % (
                max(r["compares"][-1] - r["match"] for r in compared),
                max(r["compares"][-1] - r["grant"] for r in compared if "grant" in r))
            if compared else "none after a match"))

    # the specification's bounds, claim by claim, with D the longest chain in the table from the match to the free and
    # F the other unlinks of the lane that went before this one (waiting at the match or consumed later in lower
    # walk contexts), beyond three
    unit = bound.evaluate(terms, 1, 0)
    out.append("")
    out.append("== bounds of the interface specification, section Consumption timing (at D = 1, F = 0: T_count %d, "
               "T_free %d)" % (unit["T_count"], unit["T_free"]))
    out.append("   count and compare against T_count, chain against T_count + 3 D + 12 (the unlink's walk and push), "
               "handle against T_free")
    checks = [
        ("count", lambda r: r["walk"] + 1 - r["match"] if "walk" in r else None, lambda b, d: b["T_count"]),
        ("compare", lambda r: r["compares"][-1] - r["match"] if r["compares"] and "walk" in r else None,
         lambda b, d: b["T_count"]),
        ("chain", lambda r: r["end"] + 1 - r["match"] if "end" in r else None, lambda b, d: b["T_count"] + 3 * d + 12),
        ("handle", lambda r: r["free"] + 1 - r["match"] if "free" in r else None, lambda b, d: b["T_free"]),
    ]
    groups = collections.defaultdict(list)
    for r in records:
        if "reset" in r or "walk" not in r:
            continue
        r["further"] = max(0, r["lower_unlinks"] - 3)
        r["bounds"] = bound.evaluate(terms, r["longest_chain"], r["further"])
        groups["random seeds" if r["test"] == "random" else r["test"]].append(r)
    above = []
    out.append("%-22s %-8s %6s %5s  %-34s %s" % ("group", "interval", "claims", "above", "largest: measured / bound (D, F)",
                                                 "closest to its bound"))
    for group in sorted(groups):
        for key, measure, limit in checks:
            rows = [(r, measure(r), limit(r["bounds"], r["longest_chain"])) for r in groups[group]
                    if measure(r) is not None]
            if not rows:
                continue
            over = [row for row in rows if row[1] > row[2]]
            above.extend((group, key) + row for row in over)
            top = max(rows, key=lambda row: row[1])
            near = max(rows, key=lambda row: row[1] / row[2])
            out.append("%-22s %-8s %6d %5d  %6d / %7d (%3d, %3d)          %6d / %7d (%.0f%%)" % (
                group, key, len(rows), len(over), top[1], top[2], top[0]["longest_chain"], top[0]["further"],
                near[1], near[2], 100.0 * near[1] / near[2]))
    out.append("")
    if above:
        out.append("ABOVE THE BOUND: %d" % len(above))
        for group, key, r, measured, limit in above:
            out.append("  %s %s: %d > %d, %s lane %d context %d match@%d (D %d, F %d)" % (
                group, key, measured, limit, r["run"], r["lane"], r["context"], r["match"], r["longest_chain"],
                r["further"]))
    else:
        out.append("every claim within its bounds")

    with open(arguments.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("consume probe: report in %s" % arguments.report)
    if above:
        print("consume probe: FAIL, %d intervals above the specification's bound" % len(above), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
