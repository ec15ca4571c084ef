"""Runs every bench run of one or more RTL copies (design.json "bench" plusargs) in the simulator and in
Verilator with +trace_draws, and compares the stimulus that the two simulators gave the ports."""
import argparse
import json
import os
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the logs and the summary")
parser.add_argument("--rtl", action="append", required=True, metavar="NAME=DESIGN_JSON",
                    help="an RTL copy and its design.json, once for each copy; it runs at its core_clk period")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--cell-models", default="", help="models of the kit's cells that the RTL instantiates")
parser.add_argument("--macro-models", default="", help="models of the SRAM macros")
parser.add_argument("--simulate", required=True, help="the simulator's command, one thread")
parser.add_argument("--timeout", type=float, default=900, help="seconds for one run")
args = parser.parse_args()

root = Path.cwd()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
jobs = max(1, args.jobs)
started = time.time()


def run(command, log, timeout):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# the file list of a copy, with the kit's cells and the macro models ahead of the RTL and the bench
def file_list(name, design):
    bench = design["bench"]
    sources = args.cell_models.split() + args.macro_models.split() + design["files"] + bench["files"]
    missing = [source for source in sources if not Path(source).exists()]
    if missing:
        sys.exit(f"bench traces: {name}: missing sources {' '.join(missing)}")
    list_file = out / name / "files.f"
    list_file.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"+incdir+{root / folder}" for folder in bench["inc"]]
    list_file.write_text("\n".join(lines + [str(root / source) for source in sources]) + "\n")
    return list_file


# the test thread is one large function that the C++ compiler is slow to optimize: it is compiled
# without optimization, the rest with -O1
def verilator_build(name, list_file):
    folder = out / name / "verilator-build"
    shutil.rmtree(folder, ignore_errors=True)
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "--top-module", "exi_tb",
                "--prefix", "Vbench", "-o", "bench", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal",
                "-Wno-lint", "-Wno-style", "--output-split-cfuncs", "1000", "--Mdir", str(folder), "-f",
                str(list_file)]
    if run(verilate, out / name / "verilate.log", 1800) != 0:
        return None
    sources = sorted(folder.glob("Vbench___024root__*.cpp"), key=lambda path: path.stat().st_size)
    largest = sources[-1].with_suffix(".o").name if sources else "Vbench.o"
    make = ["make", "-C", str(folder), "-f", "Vbench.mk"]
    if run(make + ["OPT_FAST=-O0", largest], out / name / "compile-bench.log", 1800) != 0:
        return None
    for header in folder.glob("*.gch"):
        header.unlink()
    if run(make + [f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "-o", largest], out / name / "compile.log",
           1800) != 0:
        return None
    return folder / "bench"


def traces(log):
    if not log.exists():
        return []
    return [line for line in log.read_text(errors="replace").splitlines() if line.startswith("TRACE ")]


def core_period(name, design):
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(periods) != 1:
        sys.exit(f"bench traces: {name}: {len(periods)} core_clk entries, expected one")
    return periods[0]


copies = []
for entry in args.rtl:
    name, design_file = entry.split("=", 1)
    design = json.loads(Path(design_file).read_text())
    list_file = file_list(name, design)
    print(f"{name}: Verilator build")
    binary = verilator_build(name, list_file)
    if binary is None:
        print(f"{name}: the Verilator build failed, logs in {out / name}")
    copies.append((name, list_file, binary, design["bench"]["plusargs"], core_period(name, design)))

runs = []
for name, list_file, binary, plusargs, period in copies:
    for index, words in enumerate(plusargs):
        extra = shlex.split(words) + [f"+period_ns={period}", "+trace_draws"]
        folder = out / name / f"run-{index + 1:02d}"
        simulator = shlex.split(args.simulate) + ["-f", str(list_file), "--top", "exi_tb"] + extra
        runs.append((name, words, folder / "simulator.log", simulator))
        if binary is not None:
            runs.append((name, words, folder / "verilator.log", [str(binary)] + extra))

seconds = {}


def timed(job):
    name, words, log, command = job
    start = time.time()
    status = run(command, log, args.timeout)
    seconds[log] = time.time() - start
    return status


with ThreadPoolExecutor(max_workers=jobs) as pool:
    statuses = dict(zip((job[2] for job in runs), pool.map(timed, runs)))

# a run is compared only when both simulators reached the end of the run
rows = []
failed = 0
for name, list_file, binary, plusargs, period in copies:
    for index, words in enumerate(plusargs):
        folder = out / name / f"run-{index + 1:02d}"
        first, second = traces(folder / "simulator.log"), traces(folder / "verilator.log")
        ended = [bool(lines) and " end rng " in lines[-1] for lines in (first, second)]
        if not all(ended):
            missing = " and ".join(label for label, done in zip(("the simulator", "Verilator"), ended) if not done)
            verdict = f"no end of run in {missing}"
        elif first == second:
            verdict = "identical"
        else:
            line = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
            verdict = f"differs from trace line {line + 1}"
        failed += verdict != "identical"
        times = [seconds.get(folder / log) for log in ("simulator.log", "verilator.log")]
        rows.append((name, words, len(first), len(second), verdict, times))

width = max(len(words) for _, words, *_ in rows)
print(f"{'RTL':<12}  {'run':<{width}}  {'lines':>15}  {'seconds':>13}  stimulus")
for name, words, first, second, verdict, times in rows:
    shown = "/".join(f"{value:.0f}" if value is not None else "-" for value in times)
    print(f"{name:<12}  {words:<{width}}  {first:>7}/{second:<7}  {shown:>13}  {verdict}")
for name, *_ in copies:
    total = sum(times[1] or 0 for copy, _, _, _, _, times in rows if copy == name)
    print(f"{name}: Verilator runs {total:.0f} s in all")
print(f"{len(rows) - failed} of {len(rows)} runs drew the same stimulus, {time.time() - started:.0f} s")

summary = ["..", "   generated by scripts/bench_traces.py", "",
           "Stimulus of the bench runs in two simulators", "============================================", "",
           "Every bench run of each copy at its own core period ("
           + ", ".join(f"{name} {period} ns" for name, _, _, _, period in copies)
           + ") with +trace_draws, in the simulator and in Verilator. The trace lines (resets, accepted lookups "
           "and commands, register requests, and the generator's state at the end) are compared.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - RTL", "     - Run", "     - Trace lines", "     - Stimulus"]
for name, words, first, second, verdict, times in rows:
    summary += [f"   * - {name}", f"     - ``{words}``", f"     - {first} / {second}", f"     - {verdict}"]
(out / "summary.rst").write_text("\n".join(summary) + "\n")
print(f"summary in {out / 'summary.rst'}")
sys.exit(1 if failed else 0)
