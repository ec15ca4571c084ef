import json
import sys

# the patched copy's design.json names its own rtl and bench files, below the copy's folder
path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{prefix}/{name}" if name.split("/")[0] in ("rtl", "tb") else name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
