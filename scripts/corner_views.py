#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: corner_views.py SLOW.lib FAST.lib REPORT")
slow_path, fast_path, report_path = sys.argv[1:]


# {(pin, clock): smallest cell_rise of the rising_edge arc} in ps
def clock_to_output(path):
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    scale = {"ps": 1.0, "ns": 1000.0}[unit.group(1)] if unit else 1.0
    arcs = {}
    for pin, body in re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\n\s*\}\s*(?=\bpin\b|\bbus\b|\Z|\})', text, re.S):
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for timing in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            rise = re.search(r"cell_rise\s*\(\s*\w*\s*\)\s*\{.*?values\s*\(\s*(.*?)\)\s*;", timing, re.S)
            if related and kind and kind.group(1) == "rising_edge" and rise:
                values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", rise.group(1))]
                arcs[(pin, related.group(1).strip())] = min(values) * scale
    return arcs


slow = clock_to_output(slow_path)
fast = clock_to_output(fast_path)
common = sorted(set(slow) & set(fast))
lines = []
if not common:
    lines.append(f"FAIL corner views: no clock-to-output arc found in both {slow_path} and {fast_path}")
if set(slow) != set(fast):
    lines.append(f"FAIL corner views: the views differ in their arcs ({len(slow)} slow, {len(fast)} fast)")
# the fast view once took the slow corner's figures, when both corners were loaded in one session
slower = [key for key in common if fast[key] >= slow[key]]
for pin, clock in slower:
    lines.append(f"FAIL corner views: {clock} to {pin} reads {fast[(pin, clock)]:.1f} ps fast, {slow[(pin, clock)]:.1f} ps slow")
if common:
    ratio = max(fast[key] / slow[key] for key in common)
    sample = ("lkrsp_valid", "core_clk") if ("lkrsp_valid", "core_clk") in common else common[0]
    lines.append(f"{sample[1]} to {sample[0]}: {slow[sample]:.1f} ps slow, {fast[sample]:.1f} ps fast "
                 "(least load)")
    lines.append(f"{len(common)} clock-to-output arcs; the fast view's highest share of the slow figure is {ratio:.2f}")
if not any(line.startswith("FAIL") for line in lines):
    lines.insert(0, "PASS corner views: every clock-to-output arc is faster in the fast view")
open(report_path, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if any(line.startswith("FAIL") for line in lines) else 0)
