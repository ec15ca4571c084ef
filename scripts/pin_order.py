#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# north data buses and their field sections
FIELD_SECTIONS = {
    "lkreq_data": "Lookup request fields",
    "lkrsp_data": "Lookup response fields",
    "cmd_data": "Command fields",
    "ntf_data": "Notice fields",
}

parser = argparse.ArgumentParser(description="pin order document from a DEF, held to the interface's field layout")
parser.add_argument("def_path", metavar="DEF")
parser.add_argument("output_path", metavar="OUTPUT.rst")
parser.add_argument("--interface", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "interface.rst"),
                    help="the interface document, whose field tables give the bit order")
parser.add_argument("--lef", help="an abstract whose signal pins must lie on the DEF's edges in the DEF's order")
arguments = parser.parse_args()

faults = []


def fail():
    print("FAIL pin order")
    for fault in faults:
        print(fault)
    sys.exit(1)


# rows of a section's first list-table
def list_table(text, title):
    match = re.search(rf"^{re.escape(title)}\n[-~=^]+\n(.*?)(?=^\S[^\n]*\n[-~=^]+\n|\Z)", text, re.S | re.M)
    if not match:
        return None
    rows = []
    tables = 0
    for line in match.group(1).splitlines():
        if line.startswith(".. list-table::"):
            tables += 1
        if tables != 1:
            continue
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    return rows[1:] if rows else None


# bus widths and fields from the interface
interface = open(arguments.interface).read()
widths = {}
north_ports = list_table(interface, "North ports") or []
for row in north_ports:
    for port in re.findall(r"``(\w+_data)``", row[1] if len(row) > 1 else ""):
        widths[port] = int(row[2].replace(",", ""))
fields = {}
for bus, title in FIELD_SECTIONS.items():
    rows = list_table(interface, title)
    if bus not in widths or not rows:
        faults.append(f"the interface document gives no width or no '{title}' for {bus}")
        continue
    layout = []
    for bits, name, *_ in rows:
        match = re.fullmatch(r"(\d+)(?::(\d+))?", bits)
        if not match:
            faults.append(f"{title}: bits '{bits}' are not a range")
            continue
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) else high
        layout.append((high, low, re.split(r"[:;,(]", name.replace("``", ""))[0].strip()))
    covered = sorted(bit for high, low, _ in layout for bit in range(low, high + 1))
    if covered != list(range(widths[bus])):
        faults.append(f"{title}: the fields do not cover bits 0 to {widths[bus] - 1} once each")
    fields[bus] = layout
if faults:
    fail()

# DEF pins
text = open(arguments.def_path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not (units and die and pins_section):
    faults.append(f"{arguments.def_path} lacks UNITS, DIEAREA or PINS")
    fail()
scale = float(units.group(1))
die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())

pin_pattern = re.compile(
    r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+) \+ USE SIGNAL.*?"
    r"\+ LAYER (\w+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.S)
pins = [(name, direction, layer, int(x), int(y))
        for name, direction, layer, x, y in pin_pattern.findall(pins_section.group(1))]
if not pins:
    faults.append(f"no signal pin parsed in {arguments.def_path}")
    fail()


def edge_of(x, y, x0, y0, x1, y1):
    distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
    return min(distances, key=distances.get)


def along(edge, x, y):
    return x if edge in ("north", "south") else y


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def field_of(bus, bit):
    for high, low, name in fields[bus]:
        if low <= bit <= high:
            return f"{name} ({high}:{low})" if high != low else f"{name} ({high})"
    return "no field"


# group bits of one port on one edge
ports = defaultdict(list)
placed = {}
for name, direction, layer, x, y in pins:
    base, bit = split_name(name)
    edge = edge_of(x, y, die_x0, die_y0, die_x1, die_y1)
    ports[(edge, base)].append((bit, direction, layer, x, y))
    placed[name] = (edge, along(edge, x, y))

# each north bus runs from bit 0 at its west end, to meet the abutting block's bits in order
for bus in FIELD_SECTIONS:
    edges = {edge for edge, base in ports if base == bus}
    if not edges:
        faults.append(f"{bus}: no pins in the DEF")
        continue
    if edges != {"north"}:
        faults.append(f"{bus}: pins on {', '.join(sorted(edges)) or 'no'} edge, not on the north edge alone")
        continue
    bits = sorted(ports[("north", bus)], key=lambda item: item[3])
    order = [bit for bit, *_ in bits]
    if sorted(order) != list(range(widths[bus])):
        faults.append(f"{bus}: the DEF has {len(order)} bits, not bits 0 to {widths[bus] - 1} once each")
        continue
    for position, bit in enumerate(order):
        if bit != position:
            faults.append(f"{bus}: the pin at x {bits[position][3] / scale:.3f} is bit {bit}, "
                          f"{field_of(bus, bit)}, where the field layout puts bit {position}, "
                          f"{field_of(bus, position)}")
            break

# abstract pins by the centre of their first shape
if arguments.lef:
    lef = open(arguments.lef).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
    shapes = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M)
    seen = set()
    for name, body in shapes:
        if "USE SIGNAL" not in body:
            continue
        rect = re.search(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", body)
        x = (float(rect.group(1)) + float(rect.group(3))) / 2 * scale
        y = (float(rect.group(2)) + float(rect.group(4))) / 2 * scale
        edge = edge_of(x, y, 0, 0, float(size.group(1)) * scale, float(size.group(2)) * scale)
        seen.add(name)
        if name not in placed:
            faults.append(f"abstract: pin {name} is not in the DEF")
        elif placed[name] != (edge, round(along(edge, x, y))):
            faults.append(f"abstract: pin {name} lies on the {edge} edge at {along(edge, x, y) / scale:.3f}, "
                          f"the DEF on the {placed[name][0]} edge at {placed[name][1] / scale:.3f}")
    for name in sorted(set(placed) - seen):
        faults.append(f"abstract: no pin {name}")

if faults:
    fail()

rows = []
for (edge, base), bits in ports.items():
    bits.sort(key=lambda item: along(edge, item[3], item[4]))
    numbered = [bit for bit, *_ in bits if bit is not None]
    span = f"{numbered[0]} to {numbered[-1]}" if len(numbered) > 1 else (str(numbered[0]) if numbered else "")
    coordinates = [along(edge, x, y) for _, _, _, x, y in bits]
    rows.append((edge, min(coordinates), base, span, bits[0][1].lower(), bits[0][2],
                 min(coordinates) / scale, max(coordinates) / scale))
rows.sort()
edge_word = {"north": "x", "south": "x", "west": "y", "east": "y"}

lines = [
    "Pimpernel-EXI pin order",
    "=======================",
    "",
    "Generated by scripts/pin_order.py from the routed design's DEF, which must lay",
    "every north bus out in the field order of the Pimpernel-EXI interface.",
    "``make handoff`` writes it again and fails when this copy differs.",
    "",
    "The north buses follow the bit order of the abutting packet parser and",
    "session manager: each runs from bit 0 at its west end to its top bit, so its",
    "fields lie from west to east in the order of their bits. Coordinates are pin",
    "centres in um from the die's lower left corner; the die is",
    f"{(die_x1 - die_x0) / scale:.3f} x {(die_y1 - die_y0) / scale:.3f} um.",
    "",
]


def table(header, body):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


for edge in ("north", "west", "south", "east"):
    edge_rows = [row for row in rows if row[0] == edge]
    if not edge_rows:
        continue
    title = f"{edge.capitalize()} edge"
    word = edge_word[edge]
    lines += [title, "-" * len(title), ""]
    lines += table(["Port", f"Bits, in rising order of {word}", "Direction", "Layer",
                    f"{word} from (um)", f"{word} to (um)"],
                   [[f"``{base}``", span or "-", direction, layer, f"{low:.3f}", f"{high:.3f}"]
                    for _, _, base, span, direction, layer, low, high in edge_rows])

lines += ["North fields", "------------", ""]
for bus, title in FIELD_SECTIONS.items():
    x_of = {bit: x for bit, _, _, x, _ in ports[("north", bus)]}
    lines += [f"``{bus}``, by the fields of the Pimpernel-EXI interface, section \"{title}\", from west to east:", ""]
    lines += table(["Bits", "x from (um)", "x to (um)"],
                   [[f"{high}:{low}" if high != low else str(high), f"{x_of[low] / scale:.3f}", f"{x_of[high] / scale:.3f}"]
                    for high, low, _ in sorted(fields[bus], key=lambda field: field[1])])

open(arguments.output_path, "w").write("\n".join(lines).rstrip("\n") + "\n")
print(f"PASS pin order: {len(pins)} signal pins, the four north buses in their field layout, written to {arguments.output_path}")
