#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import time

parser = argparse.ArgumentParser(description="the probed bench's runs, some at once, each with its log and probe log")
parser.add_argument("binary")
parser.add_argument("output", help="folder for the logs and runs.json")
parser.add_argument("--design", default="design.json")
parser.add_argument("--seeds", type=int, default=40, help="random at seeds 1 to SEEDS")
parser.add_argument("--directed", nargs="*", default=[])
parser.add_argument("--plusargs", default="+period_ns=1.25", help="added to every run")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
arguments = parser.parse_args()


def run_name(plusargs):
    return re.sub(r"[=,]", "-", plusargs.replace("+", "").replace(" ", "_"))


# the bench's own runs, random at every seed, and the hold-back tests; a run that is listed twice runs once
runs = []
for plusargs in json.load(open(arguments.design))["bench"]["plusargs"]:
    runs.append(("bench", plusargs))
runs += [("random", "+test=random +seed=%d" % seed) for seed in range(1, arguments.seeds + 1)]
runs += [("directed", "+test=%s" % test) for test in arguments.directed]
unique = {}
for group, plusargs in runs:
    unique.setdefault(run_name(plusargs), (group, plusargs))

os.makedirs(arguments.output, exist_ok=True)
for stale in os.listdir(arguments.output):
    if stale.endswith((".log", ".prb")) or stale == "runs.json":
        os.remove(os.path.join(arguments.output, stale))


def run(name):
    group, plusargs = unique[name]
    log = os.path.join(arguments.output, name + ".log")
    probe = os.path.join(arguments.output, name + ".prb")
    command = [arguments.binary] + plusargs.split() + arguments.plusargs.split() + ["+probe=" + probe]
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % arguments.timeout
    seconds = round(time.time() - start, 1)
    print("%-28s %-8s exit %s, %.1f s" % (name, group, status, seconds), flush=True)
    return dict(name=name, group=group, plusargs=plusargs, command=" ".join(command), status=status, seconds=seconds,
                log=name + ".log", probe=name + ".prb")


with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(run, unique))
json.dump(results, open(os.path.join(arguments.output, "runs.json"), "w"), indent=1)
