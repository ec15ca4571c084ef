"""Runs the testbench's random test at many seeds, at each clock rate, in the simulator and in Verilator, on
one or more RTL copies, and judges every run."""
import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the logs and the summary")
parser.add_argument("--rtl", action="append", default=[], metavar="NAME=DESIGN_JSON",
                    help="an RTL copy and its design.json, once for each copy")
parser.add_argument("--rtls", required=True, help="the copies to run, by name")
parser.add_argument("--seeds", required=True, help="seeds and ranges, such as '1-40' or '101 102'")
parser.add_argument("--periods", required=True, help="core clock periods in ns")
parser.add_argument("--jobs", type=int, default=6)
parser.add_argument("--cell-models", default="", help="models of the kit's cells that the RTL instantiates")
parser.add_argument("--macro-models", default="", help="models of the SRAM macros")
parser.add_argument("--simulate", required=True, help="the simulator's command, one thread")
parser.add_argument("--simulator-own-lines", required=True, help="lines that the simulator writes itself")
parser.add_argument("--simulator-error-lines", required=True, help="the simulator's error lines")
parser.add_argument("--timeout", type=float, default=300, help="seconds for one run")
parser.add_argument("--build-timeout", type=float, default=1800, help="seconds for one step of a build")
args = parser.parse_args()

root = Path.cwd()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
jobs = max(1, args.jobs)
top = "exi_tb"

seeds = []
for word in args.seeds.split():
    first, _, last = word.partition("-")
    seeds += list(range(int(first), int(last or first) + 1))
periods = args.periods.split()
copies = dict(entry.split("=", 1) for entry in args.rtl)
names = args.rtls.split()
unknown = [name for name in names if name not in copies]
if unknown or not names or not seeds or not periods:
    sys.exit(f"random seeds: nothing to run or unknown copies {unknown}; known: {' '.join(copies)}")

SIMULATORS = ("simulator", "verilator")
LABELS = {"simulator": "the simulator", "verilator": "Verilator"}
own_lines = {"simulator": re.compile(args.simulator_own_lines), "verilator": re.compile(r"^(- |%Warning)")}
error_lines = {"simulator": re.compile(args.simulator_error_lines),
               "verilator": re.compile(r"^(\[\d+\] )?%(Error|Fatal)")}
bench_error = re.compile(r"^BENCH (ERROR|FAIL)")


# one file list for each copy, with the kit's cells and the macro models ahead of the RTL and the bench
def file_list(name):
    design_file = Path(copies[name])
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    if not design_file.exists():
        return None, [], f"{design_file} is missing"
    design = json.loads(design_file.read_text())
    bench = design["bench"]
    sources = args.cell_models.split() + args.macro_models.split() + design["files"] + bench["files"]
    missing = [source for source in sources if not Path(source).exists()]
    if missing:
        return None, [], f"missing sources: {' '.join(missing)}"
    list_file = folder / "files.f"
    lines = [f"+incdir+{root / folder_name}" for folder_name in bench["inc"]]
    lines += [str(root / source) for source in sources]
    list_file.write_text("\n".join(lines) + "\n")
    inputs = [Path(source) for source in sources]
    for folder_name in bench["inc"]:
        inputs += [path for path in Path(folder_name).iterdir() if path.is_file()]
    return list_file, inputs, None


class Job:
    def __init__(self, name, command, log, tokens=1, after=None, timeout=args.timeout, priority=2):
        self.name = name
        self.command = command
        self.log = Path(log)
        self.tokens = tokens
        self.after = after
        self.timeout = timeout
        self.priority = priority
        self.process = None
        self.started = None
        self.status = None
        self.timed_out = False
        self.skipped = None

    def start(self):
        self.log.parent.mkdir(parents=True, exist_ok=True)
        self.log.unlink(missing_ok=True)
        try:
            command = self.command() if callable(self.command) else self.command
            self.handle = open(self.log, "w")
            self.process = subprocess.Popen(command, cwd=root, stdout=self.handle, stderr=subprocess.STDOUT,
                                            start_new_session=True)
        except (OSError, IndexError) as error:
            self.skipped = f"could not run: {error}"
            return False
        self.started = time.time()
        return True

    def poll(self):
        if self.process.poll() is None:
            if time.time() - self.started <= self.timeout:
                return False
            os.killpg(self.process.pid, signal.SIGKILL)
            self.process.wait()
            self.timed_out = True
        self.status = self.process.returncode
        self.handle.close()
        return True

    def failed(self):
        return self.skipped is not None or self.timed_out or self.status != 0


# the bench is one coroutine of some 100,000 lines for all tests, which the C++ compiler takes many
# minutes to optimize and which runs little: it is compiled without optimization, the rest with -O1
def verilator_build(name, list_file, inputs):
    folder = out / name / "verilator-build"
    binary = folder / "bench"
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "--top-module", top,
                "--prefix", "Vbench", "-o", "bench", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal",
                "-Wno-lint", "-Wno-style", "--output-split-cfuncs", "1000", "--Mdir", str(folder), "-f",
                str(list_file)]
    stamp = folder / "command"
    if binary.exists() and stamp.exists() and stamp.read_text() == shlex.join(verilate) and \
            all(path.stat().st_mtime < binary.stat().st_mtime for path in inputs):
        return None, binary
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    largest = {}

    def compile_largest():
        sources = sorted(folder.glob("Vbench___024root__*.cpp"), key=lambda path: path.stat().st_size)
        largest["object"] = sources[-1].with_suffix(".o").name if sources else "Vbench.o"
        return ["make", "-C", str(folder), "-f", "Vbench.mk", "OPT_FAST=-O0", largest["object"]]

    def compile_rest():
        for header in folder.glob("*.gch"):
            header.unlink()
        stamp.write_text(shlex.join(verilate))
        threads = max(1, jobs // 2)
        return ["make", "-C", str(folder), "-f", "Vbench.mk", f"-j{threads}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
                "-o", largest["object"]]

    first = Job(f"{name} verilate", verilate, out / name / "verilate.log", timeout=args.build_timeout, priority=0)
    second = Job(f"{name} compile of the test thread", compile_largest, out / name / "compile-bench.log", after=first,
                 timeout=args.build_timeout, priority=0)
    third = Job(f"{name} compile", compile_rest, out / name / "compile.log", tokens=max(1, jobs // 2), after=second,
                timeout=args.build_timeout, priority=0)
    return [first, second, third], binary


def period_folder(period):
    return f"{float(period):g}ns"


builds = []
runs = []
started = time.time()
for name in names:
    list_file, inputs, problem = file_list(name)
    build = None
    binary = None
    if list_file:
        steps, binary = verilator_build(name, list_file, inputs)
        if steps:
            builds += steps
            build = steps[-1]
    for period in periods:
        for seed in seeds:
            plusargs = ["+test=random", f"+seed={seed}", f"+period_ns={period}"]
            for simulator in SIMULATORS:
                log = out / name / simulator / period_folder(period) / f"seed-{seed}.log"
                if simulator == "simulator":
                    command = shlex.split(args.simulate) + ["-f", str(list_file), "--top", top] + plusargs
                    job = Job(f"{name} {simulator} {period} {seed}", command, log)
                else:
                    job = Job(f"{name} {simulator} {period} {seed}", [str(binary)] + plusargs, log, after=build,
                              priority=1)
                job.key = (name, simulator, period, seed)
                if problem:
                    job.skipped = f"could not run: {problem}"
                runs.append(job)

# every job holds tokens while it runs, at most the job limit in all; builds go first
waiting = [job for job in builds + runs if job.skipped is None]
running = []
free = jobs
while waiting or running:
    for job in list(running):
        if job.poll():
            running.remove(job)
            free += job.tokens
            if job.failed() and job in builds:
                print(f"{job.name} failed, log in {job.log}")
    for job in sorted(waiting, key=lambda job: job.priority):
        if job.after is not None and job.after.skipped:
            job.skipped = job.after.skipped
            waiting.remove(job)
            continue
        if job.after is not None and job.after.status is not None and job.after.failed():
            job.skipped = f"could not run: {job.after.name} failed, log in {job.after.log}"
            waiting.remove(job)
            continue
        if job.after is not None and job.after.status is None:
            continue
        if job.tokens > free:
            break
        waiting.remove(job)
        if job.start():
            running.append(job)
            free -= job.tokens
    time.sleep(0.05)


# a run passes only on its own BENCH PASS as the last line, with no error line and a clean exit
def judge(job):
    if job.skipped:
        return False, job.skipped
    if job.timed_out:
        return False, f"time-out after {job.timeout:g} s"
    if not job.log.exists():
        return False, "no log"
    simulator = job.key[1]
    lines = job.log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if bench_error.match(line) or error_lines[simulator].match(line)]
    own = [line for line in lines if line.strip() and not own_lines[simulator].match(line)]
    if errors:
        return False, errors[0]
    if job.status < 0:
        return False, f"killed by signal {-job.status}"
    if job.status != 0:
        said = [line for line in lines if re.search(r"\berror\b", line, re.IGNORECASE)]
        return False, f"exit code {job.status}" + (f": {said[0]}" if said else "")
    if not own:
        return False, "no line of the bench in the log"
    if own[-1] != "BENCH PASS":
        return False, f"last line {own[-1]!r}, not BENCH PASS"
    return True, ""


def draws(job):
    if job.skipped or not job.log.exists():
        return None
    return [line for line in job.log.read_text(errors="replace").splitlines() if line.startswith("DRAW ")]


results = {job.key: judge(job) for job in runs}
by_key = {job.key: job for job in runs}
elapsed = time.time() - started

rows = []
for name in names:
    for simulator in SIMULATORS:
        for period in periods:
            keys = [(name, simulator, period, seed) for seed in seeds]
            passed = sum(results[key][0] for key in keys)
            rows.append((name, LABELS[simulator], f"{float(period):g} ns", passed, len(keys)))

mismatches = []
for name in names:
    for period in periods:
        for seed in seeds:
            first, second = (draws(by_key[(name, simulator, period, seed)]) for simulator in SIMULATORS)
            if not first or first != second:
                mismatches.append((name, period, seed))

failures = [(job, results[job.key][1]) for job in runs if not results[job.key][0]]
width = max(len(name) for name in names)
print(f"random test, seeds {args.seeds}, {len(runs)} runs in {elapsed:.0f} s")
print(f"{'RTL':<{width}}  {'simulator':<13}  {'clock':<8}  passed")
for name, label, clock, passed, total in rows:
    print(f"{name:<{width}}  {label:<13}  {clock:<8}  {passed} of {total}")
compared = len(names) * len(periods) * len(seeds)
print(f"stimulus: the two simulators drew the same in {compared - len(mismatches)} of {compared} seeds")
for job, reason in failures:
    print(f"FAIL {job.log}: {reason}")
for name, period, seed in mismatches:
    print(f"DRAW MISMATCH {name} at {float(period):g} ns, seed {seed}")

summary = ["..", "   generated by scripts/random_seeds.py", "",
           "Random test at many seeds", "=========================", "",
           f"Seeds {args.seeds}, {len(runs)} runs in {elapsed:.0f} s with {jobs} jobs.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - RTL", "     - Simulator", "     - Clock", "     - Passed"]
for name, label, clock, passed, total in rows:
    summary += [f"   * - {name}", f"     - {label}", f"     - {clock}", f"     - {passed} of {total}"]
summary += ["", f"The two simulators drew the same stimulus (its DRAW lines) in {compared - len(mismatches)} of "
            f"{compared} seeds.", ""]
if failures:
    summary += ["Failed runs", "-----------", ""]
    summary += [f"- ``{job.log}``: {reason}" for job, reason in failures]
    summary.append("")
if mismatches:
    summary += ["Seeds with different draws", "--------------------------", ""]
    summary += [f"- {name} at {float(period):g} ns, seed {seed}" for name, period, seed in mismatches]
    summary.append("")
(out / "summary.rst").write_text("\n".join(summary))
print(f"summary in {out / 'summary.rst'}")
sys.exit(1 if failures or mismatches else 0)
