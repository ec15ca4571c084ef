import re
import struct
import sys
import zlib

# demand of the horizontal layers per gcell from the route guides, as a heat map over the die with the
# macros outlined and the gcells of the congestion report ringed
guide_path, def_path, report_path, lef_list, png = sys.argv[1:6]
HORIZONTAL = {"M2", "M4", "M6"}
GCELL = 570


def macro_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro and macro.startswith("fake"):
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = macro_sizes(lef_list.split())
macros = []
for found in re.finditer(r"- \S+ (fake\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", text):
    master, x, y, orient = found.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((int(x) / units, int(y) / units, width, height))
if not macros:
    sys.exit(f"{def_path}: no macros found")

columns = die[2] // GCELL + 1
rows = die[3] // GCELL + 1
demand = [[0] * columns for _ in range(rows)]
boxes = 0
for line in open(guide_path):
    parts = line.split()
    if len(parts) != 5 or parts[4] not in HORIZONTAL:
        continue
    x0, y0, x1, y1 = (int(value) for value in parts[:4])
    boxes += 1
    for row in range(y0 // GCELL, min(rows, (y1 - 1) // GCELL + 1)):
        for column in range(x0 // GCELL, min(columns, (x1 - 1) // GCELL + 1)):
            demand[row][column] += 1
if not boxes:
    sys.exit(f"{guide_path}: no guides on {sorted(HORIZONTAL)}")

overflow = [tuple(float(value) for value in found.groups())
            for found in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report_path).read())]

scale = 3.0
width = int(die[2] / units * scale) + 1
height = int(die[3] / units * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(height - y1 * scale)), min(height, int(height - y0 * scale) + 1)):
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            pixels[row][column] = colour


gcell_um = GCELL / units
peak = max(max(row) for row in demand)
for row in range(rows):
    for column in range(columns):
        share = demand[row][column] / peak
        if share >= 0.05:
            colour = (int(255 * min(1.0, 2 * share)), int(255 * min(1.0, 2 * (1 - share))), 0)
            fill(column * gcell_um, row * gcell_um, (column + 1) * gcell_um, (row + 1) * gcell_um, colour)
for x, y, macro_width, macro_height in macros:
    for x0, y0, x1, y1 in ((x, y, x + macro_width, y + 0.3), (x, y + macro_height - 0.3, x + macro_width, y + macro_height),
                           (x, y, x + 0.3, y + macro_height), (x + macro_width - 0.3, y, x + macro_width, y + macro_height)):
        fill(x0, y0, x1, y1, (0, 0, 192))
for x0, y0, x1, y1 in overflow:
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    for dx0, dy0, dx1, dy1 in ((-3, -3, 3, -2.4), (-3, 2.4, 3, 3), (-3, -3, -2.4, 3), (2.4, -3, 3, 3)):
        fill(x + dx0, y + dy0, x + dx1, y + dy1, (255, 0, 255))

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{png}: {boxes} horizontal guides, peak {peak} per gcell, {len(overflow)} overflowed gcells marked")
