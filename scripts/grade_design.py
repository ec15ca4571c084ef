"""Writes the design.json of the 1.0 GHz grade's copy (release 3.0) from release 2.1's patched copy.

The copy's files move from release 2.1's folder to the grade's, the core clock takes the grade's period,
and the flow entries name the grade's settings and constraints.
"""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the grade copy's design.json, rewritten in place")
parser.add_argument("--source", required=True, help="the folder of the copy that it was taken from")
parser.add_argument("--target", required=True, help="the grade copy's folder")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--flow-config", required=True)
parser.add_argument("--flow-sdc", required=True)
args = parser.parse_args()

source = args.source.rstrip("/") + "/"
target = args.target.rstrip("/") + "/"
design = json.load(open(args.design))


def moved(name):
    return target + name[len(source):] if name.startswith(source) else name


for key in ("files", "inc"):
    design[key] = [moved(name) for name in design[key]]
for key in ("files", "inc"):
    design["bench"][key] = [moved(name) for name in design["bench"][key]]
design["model"] = moved(design["model"])

clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    raise SystemExit(f"{args.design}: {len(clocks)} core_clk entries, expected one")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["flow"]["config"] = args.flow_config
design["flow"]["sdc"] = [args.flow_sdc]

leftover = [name for name in design["files"] + design["bench"]["files"] if name.startswith(source)]
if leftover:
    raise SystemExit(f"{args.design}: files still in {source}: {leftover}")
json.dump(design, open(args.design, "w"), indent=2)
open(args.design, "a").write("\n")
