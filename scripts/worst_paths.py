#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="worst setup and hold path of each mode and corner of a sign-off run, as reStructuredText")
parser.add_argument("run", type=Path, help="the sign-off run's folder, such as build/signoff/exi")
parser.add_argument("out", type=Path)
parser.add_argument("--modes", default="func,mbist,shift")
parser.add_argument("--corners", default="slow=SS,fast=FF", help="role=corner, as the slack check names its folders")
parser.add_argument("--cells", type=int, default=3, help="largest cell delays shown on each path")
args = parser.parse_args()

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_ROW = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((.+)\)$")
LABEL_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?([a-z].*)$")
TOTAL_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
BORROW_ROW = re.compile(rf"^[a-z_][a-z_ ]*[a-z]\s+{NUMBER}$")
failures = []


def fail(message):
    failures.append(f"FAIL {message}")


class TimingPath:
    def __init__(self, line_number):
        self.line = line_number
        self.start = self.end = self.group = self.kind = None
        self.rows = []
        self.arrival = self.required = self.slack = None
        self.section = "arrival"


def read_paths(report):
    paths = []
    path = None
    borrowing = False
    lines = report.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{report}:{number}"
        text = line.strip()
        if not text:
            continue
        if text.startswith("Startpoint:"):
            if len(text.split()) < 2:
                fail(f"{where}: a startpoint without a name")
                return paths
            path = TimingPath(number)
            paths.append(path)
            path.start = text.split()[1]
            borrowing = False
            continue
        if path is None:
            fail(f"{where}: a line before the first path: {text}")
            return paths
        if borrowing:
            if not (set(text) == {"-"} or BORROW_ROW.match(text)):
                fail(f"{where}: cannot parse the time borrowing line: {text}")
            continue
        if text.startswith("Endpoint:"):
            path.end = text.split()[1]
        elif text.startswith("(") and text.endswith(")"):
            pass
        elif text.startswith("Path Group:"):
            path.group = text.split(":", 1)[1].strip()
        elif text.startswith("Path Type:"):
            path.kind = text.split(":", 1)[1].strip()
        elif text.startswith("Fanout") or set(text) == {"-"}:
            pass
        elif text == "Time Borrowing Information":
            borrowing = True
        elif match := TOTAL_ROW.match(line):
            value = float(match.group(1))
            if match.group(2) == "data arrival time" and path.section == "arrival":
                path.arrival = value
                path.rows.append((path.section, "total", line, value))
                path.section = "required"
            elif match.group(2) == "data required time" and path.required is None:
                path.required = value
                path.rows.append((path.section, "total", line, value))
                path.section = "summary"
        elif match := SLACK_ROW.match(line):
            path.slack = float(match.group(1))
            path.rows.append(("summary", "slack", line, path.slack))
        elif match := PIN_ROW.match(line):
            path.rows.append((path.section, "pin", line, (float(match.group(4)), float(match.group(5)), match.group(7))))
        elif match := LABEL_ROW.match(line):
            path.rows.append((path.section, "label", line, (float(match.group(1)), float(match.group(2)), match.group(3))))
        else:
            fail(f"{where}: cannot parse: {text}")
    for path in paths:
        missing = [name for name, value in (("endpoint", path.end), ("path group", path.group), ("data arrival time", path.arrival),
                                            ("data required time", path.required), ("slack", path.slack)) if value is None]
        if missing:
            fail(f"{report}:{path.line}: the path from {path.start} has no {', '.join(missing)}")
    return paths


def on(pin, name):
    return pin == name or pin.startswith(name + "/")


# the report lines that show where the time goes: clock edges and the clock pins at both ends, the
# startpoint's output, the largest cell delays, the endpoint, and the checks' own terms
def excerpt(path):
    arrival = [index for index, row in enumerate(path.rows) if row[0] == "arrival" and row[1] == "pin"]
    start = next((index for index in arrival if on(path.rows[index][3][2], path.start)), arrival[0] if arrival else None)
    keep = set()
    if start is not None:
        keep.add(start)
        data = [index for index in arrival if index > start]
        if data:
            keep.add(data[0])
            keep.add(data[-1])
            keep.update(sorted(data, key=lambda index: -path.rows[index][3][0])[:args.cells])
    for index, (section, kind, line, value) in enumerate(path.rows):
        if kind in ("total", "slack") or (kind == "label" and section != "summary"):
            keep.add(index)
        elif kind == "pin" and section == "required" and on(value[2], path.end):
            keep.add(index)
    lines = []
    last = None
    for index in sorted(keep):
        if last is not None and index > last + 1:
            lines.append("   ...")
        lines.append(path.rows[index][2].rstrip())
        last = index
    indent = min(len(line) - len(line.lstrip()) for line in lines if line.strip() != "...")
    lines = [line[indent:] if line.strip() != "..." else "..." for line in lines]
    launch = path.rows[start][3][1] if start is not None else 0.0
    stages = len([index for index in arrival if start is not None and index > start
                  and not on(path.rows[index][3][2], path.start) and not on(path.rows[index][3][2], path.end)])
    return lines, launch, stages


modes = [mode for mode in args.modes.split(",") if mode]
corners = []
for entry in args.corners.split(","):
    role, _, name = entry.partition("=")
    if not role or not name:
        sys.exit(f"FAIL --corners: '{entry}' is not role=corner")
    corners.append((role, name))

report_json = args.run / "report.json"
verdict = name = None
if not report_json.is_file():
    fail(f"{report_json}: missing, so the run has not finished")
else:
    try:
        summary = json.loads(report_json.read_text())
        verdict, name = summary["verdict"], summary["name"]
    except (ValueError, KeyError) as error:
        fail(f"{report_json}: cannot read its verdict ({error})")

worst = []
for mode in modes:
    for role, corner in corners:
        for check, file_name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            report = args.run / "timing" / mode / corner / file_name
            if not report.is_file():
                fail(f"{report}: missing ({check}, {mode}, {role} corner)")
                continue
            paths = [path for path in read_paths(report) if path.slack is not None]
            if not paths:
                fail(f"{report}: no path")
                continue
            kinds = {path.kind for path in paths}
            if kinds != {"max" if check == "setup" else "min"}:
                fail(f"{report}: path types {', '.join(sorted(map(str, kinds)))} in a {check} report")
            worst.append((mode, role, corner, check, min(paths, key=lambda path: path.slack), report))

if failures:
    print("\n".join(failures))
    sys.exit(1)

text = [f"Worst paths of sign-off run ``{name}`` (verdict {verdict}), from the slack check's reports in "
        f"``{args.run}/timing/MODE/CORNER/``. The report lines give times in ns.", "",
        ".. list-table::", "   :header-rows: 1", "",
        "   * - Mode", "     - Corner", "     - Check", "     - Slack", "     - Startpoint", "     - Endpoint"]
for mode, role, corner, check, path, report in worst:
    text += [f"   * - {mode}", f"     - {role} ({corner})", f"     - {check}", f"     - {path.slack * 1000:+.1f} ps",
             f"     - ``{path.start}``", f"     - ``{path.end}``"]
for mode, role, corner, check, path, report in worst:
    lines, launch, stages = excerpt(path)
    data = (path.arrival - launch) * 1000
    through = "directly" if not stages else f"through {stages} {'cell' if stages == 1 else 'cells'}"
    text += ["", f"{mode}, {check} at the {role} corner ({corner}), path group {path.group}: launched at {launch * 1000:.1f} ps, "
             f"{data:.1f} ps from the startpoint {through} to the endpoint, arriving at {path.arrival * 1000:.1f} ps "
             f"against {path.required * 1000:.1f} ps required::", ""]
    text += [f"  {line}" for line in lines]
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(text) + "\n")
print(f"PASS worst paths: {len(worst)} paths of {len(modes)} modes at {len(corners)} corners, written to {args.out}")
