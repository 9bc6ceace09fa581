#!/usr/bin/env python3
"""Picture of a metal-only ECO on a routed level: blocks and SRAMs in outline,
the spare cells (used ones large), and the wires of the patch's new nets."""

import argparse
import re
import sys
from pathlib import Path

from PIL import Image, ImageDraw

LAYER_COLOURS = {"M1": (120, 120, 120), "M2": (30, 110, 230), "M3": (20, 170, 60), "M4": (230, 140, 0),
                 "M5": (200, 40, 160), "M6": (220, 30, 30), "M7": (120, 60, 200)}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read(def_path, sizes, net_pattern):
    units = die = None
    blocks, spares, wires = [], [], []
    section = None
    statement = ""
    net = re.compile(net_pattern)
    with open(def_path, errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3].rstrip(";"))
            elif fields[:1] == ["DIEAREA"]:
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif fields[:1] in (["COMPONENTS"], ["NETS"]):
                section = fields[0]
            elif fields[:1] == ["END"] and len(fields) > 1 and fields[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                text, statement = statement.strip(), ""
                if not text.startswith("- "):
                    continue
                name, master = text.split()[1:3]
                if section == "COMPONENTS":
                    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if not place:
                        continue
                    x, y = int(place[1]) / units, int(place[2]) / units
                    if master in sizes:
                        width, height = sizes[master]
                        if place[3] in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        blocks.append((x, y, x + width, y + height))
                    elif name.startswith("spare_"):
                        spares.append((x, y, name))
                elif net.match(name.replace("\\", "")):
                    routing = text.partition(" + ")[2]
                    for segment in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
                        layer = segment.split()[0]
                        points = []
                        for px, py in POINT.findall(segment):
                            previous = points[-1] if points else (0.0, 0.0)
                            points.append((previous[0] if px == "*" else float(px) / units,
                                           previous[1] if py == "*" else float(py) / units))
                        wires.append((layer, points))
    if units is None or die is None:
        raise SystemExit(f"{def_path}: no UNITS or DIEAREA")
    return die, blocks, spares, wires


def draw(die, blocks, spares, wires, used, out, width):
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = Image.new("RGB", (width, height), (250, 250, 250))
    canvas = ImageDraw.Draw(image)

    def at(x, y):
        return ((x - die[0]) * scale, height - 1 - (y - die[1]) * scale)

    for x0, y0, x1, y1 in blocks:
        left, top = at(x0, y1)
        right, bottom = at(x1, y0)
        canvas.rectangle([left, top, right, bottom], outline=(150, 150, 150), fill=(232, 232, 232))
    for layer, points in wires:
        if len(points) > 1:
            canvas.line([at(*point) for point in points], fill=LAYER_COLOURS.get(layer, (0, 0, 0)), width=2)
    for x, y, name in spares:
        cx, cy = at(x, y)
        radius = 4 if name in used else 1.5
        colour = (0, 0, 0) if name in used else (170, 170, 170)
        canvas.ellipse([cx - radius, cy - radius, cx + radius, cy + radius], fill=colour)
    for index, (layer, colour) in enumerate(LAYER_COLOURS.items()):
        canvas.rectangle([8 + 40 * index, 6, 20 + 40 * index, 14], fill=colour)
        canvas.text((22 + 40 * index, 4), layer, fill=(0, 0, 0))
    image.save(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the blocks and SRAMs")
    parser.add_argument("--spares", required=True, help="the patch stage's list of spares used")
    parser.add_argument("--nets", default=r"u_rob\d+/u_packer/eco_", help="pattern of the patch's new nets")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    used = set(Path(args.spares).read_text().split())
    die, blocks, spares, wires = read(args.def_path, macro_sizes(args.lef), args.nets)
    if not wires or not used:
        print("eco-picture: no patch wires or no spares used")
        return 1
    draw(die, blocks, spares, wires, used, args.out, args.width)
    print(f"eco-picture: {len(blocks)} blocks, {len(spares)} spares ({len(used)} used), {len(wires)} wire paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
