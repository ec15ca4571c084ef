import re
import subprocess
import sys

# the ECO's layout as a picture: macros in grey, start cells as a light shade, the ECO's new cells in red,
# enlarged so that each one shows; written as SVG and turned into PNG by ImageMagick
start_def, eco_def, lef_list, png = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4]


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = found.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


sizes = read_sizes(lef_list)
die, start = read_def(start_def)
_, eco = read_def(eco_def)
scale = 4.0
width, height = die[2] * scale, die[3] * scale
fill = re.compile(r"^(FILLER|DECAP|TAPCELL)")
shapes = []
added = 0
for name, (master, x, y, orient) in eco.items():
    if fill.match(master):
        continue
    w, h = sizes.get(master, (0.5, 0.27))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    top = height - (y + h) * scale
    if master.startswith("fake"):
        shapes.append(f'<rect x="{x * scale:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                      'fill="#b0b0b0" stroke="#606060"/>')
    elif name not in start:
        added += 1
        shapes.append(f'<rect x="{x * scale - 4:.1f}" y="{top - 4:.1f}" width="{w * scale + 8:.1f}" '
                      f'height="{h * scale + 8:.1f}" fill="#e00000" stroke="#800000"/>')
    else:
        shapes.insert(0, f'<rect x="{x * scale:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                         'fill="#c8d8f0"/>')
svg = png.rsplit(".", 1)[0] + ".svg"
with open(svg, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
    out.write(f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>\n')
    out.write("\n".join(shapes))
    out.write("\n</svg>\n")
subprocess.run(["convert", svg, "-resize", "1300x", png], check=True)
print(f"{png}: {added} new cells marked")
