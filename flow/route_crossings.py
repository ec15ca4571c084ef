import os
import re
import sys

LANE_MACROS = ("u_node_b.u_ram", "u_master.u_ram")
SIZES = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0)}
M6_PITCH = 0.064


def macro_boxes(def_path):
    units = 1000
    boxes = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.search(line)
            if match and match.group(2) in SIZES:
                name, master, x, y = match.groups()
                width, height = SIZES[master]
                x0, y0 = int(x), int(y)
                boxes[name] = (x0, y0, x0 + round(width * units), y0 + round(height * units))
            if line.startswith("END COMPONENTS"):
                break
    return boxes, units


def lane_regions(boxes, units):
    # 2 um inside the macros' edges, clear of the gcells that reach their pins
    inset = 2 * units
    regions = {}
    for lane in range(4):
        parts = [boxes[f"u_lane{lane}.{macro}"] for macro in LANE_MACROS]
        regions[lane] = (min(p[0] for p in parts) + inset, min(p[1] for p in parts) + inset,
                         max(p[2] for p in parts) - inset, max(p[3] for p in parts) - inset)
    return regions


def guides(path):
    net = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "(":
                shapes = []
            elif line == ")":
                yield net, shapes
            elif net is None or not line[0].isdigit():
                if line and line not in "()":
                    net = line
            else:
                x0, y0, x1, y1, layer = line.split()
                shapes.append((int(x0), int(y0), int(x1), int(y1), layer))


def main():
    boxes, units = macro_boxes(os.environ["EXI_DEF"])
    regions = lane_regions(boxes, units)
    crossing = {lane: {} for lane in regions}
    for net, shapes in guides(os.environ["EXI_GUIDES"]):
        for lane, (rx0, ry0, rx1, ry1) in regions.items():
            over = [s for s in shapes if s[0] < rx1 and s[2] > rx0 and s[1] < ry1 and s[3] > ry0]
            for shape in over:
                crossing[lane].setdefault(shape[4], set()).add(net)
            # the macros block M1 to M4, so a net crosses the pair east to west on M6
            on_m6 = [s for s in over if s[4] == "M6"]
            if on_m6 and min(s[0] for s in on_m6) <= rx0 and max(s[2] for s in on_m6) >= rx1:
                crossing[lane].setdefault("across", set()).add(net)
    height = (regions[0][3] - regions[0][1]) / units + 4
    tracks = int(height / M6_PITCH)
    print(f"M6 tracks over one lane's {height:.0f} um: {tracks}, before power straps and the router's derating")
    for lane in sorted(crossing):
        kinds = crossing[lane]
        over = set().union(*kinds.values()) if kinds else set()
        layers = ", ".join(f"{kind} {len(nets)}" for kind, nets in sorted(kinds.items()))
        print(f"lane {lane}: {len(over)} nets over node bank B and the master; "
              f"{len(kinds.get('across', ()))} cross them east to west on M6 (nets by layer: {layers})")


if __name__ == "__main__":
    sys.exit(main())
