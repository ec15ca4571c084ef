"""Writes the design.json of the 1.0 GHz grade's copy of rtl/ and tb/ (release 3.0 and later).

The copy's files move into the grade's folder, the core clock takes the grade's period, and the flow
entries name the grade's settings and constraints.
"""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the grade copy's design.json, rewritten in place")
parser.add_argument("--target", required=True, help="the grade copy's folder")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--flow-config", required=True)
parser.add_argument("--flow-sdc", required=True)
args = parser.parse_args()

target = args.target.rstrip("/") + "/"
design = json.load(open(args.design))


def moved(name):
    return target + name if name.split("/")[0] in ("rtl", "tb") else name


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

# the grade simulates and synthesizes only its own copy
outside = [name for name in design["files"] + design["bench"]["files"] + [design["model"]] if not name.startswith(target)]
if outside:
    raise SystemExit(f"{args.design}: files outside {target}: {outside}")
json.dump(design, open(args.design, "w"), indent=2)
open(args.design, "a").write("\n")
