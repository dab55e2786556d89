#!/usr/bin/env python3
"""Draw a placed DEF with each unit in its own colour and print where each unit lies.

usage: unit_picture.py DEF PNG [WIDTH]   (CELL_LEF and MACRO_LEFS in the environment)
"""
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import numpy

from units import CLOCK, MACRO_COLOUR, OTHER, UNITS, label_cells, read_def, read_lef

def write_png(image, legend, path):
    with tempfile.TemporaryDirectory() as work:
        raw = Path(work) / "units.ppm"
        height, width, _ = image.shape
        raw.write_bytes(f"P6 {width} {height} 255\n".encode() + image.astype(numpy.uint8).tobytes())
        command = ["convert", str(raw), "-background", "black", "-gravity", "north", "-splice", "0x0",
                   "-gravity", "southwest", "-splice", "0x" + str(18 * ((len(legend) + 2) // 3) + 8),
                   "-gravity", "northwest", "-font", "DejaVu-Sans", "-pointsize", "13"]
        for index, (name, colour) in enumerate(legend):
            x = 10 + (index % 3) * (width // 3)
            y = height + 6 + 18 * (index // 3)
            command += ["-fill", "rgb" + str(tuple(colour)), "-draw", f"rectangle {x},{y + 2} {x + 12},{y + 14}",
                        "-fill", "white", "-annotate", f"+{x + 18}+{y}", name]
        subprocess.run(command + [str(path)], check=True)


def main():
    def_path, png_path = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    cells = read_lef([os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split())
    die, components, nets, _ = read_def(def_path)
    label = label_cells(components, nets)

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    scale = width / (max(xs) - min(xs))
    height = int((max(ys) - min(ys)) * scale) + 1
    image = numpy.zeros((height, width, 3))
    colours = [colour for _, _, colour in UNITS] + [CLOCK[2], OTHER[2]]
    names = [name for name, _, _ in UNITS] + [CLOCK[0], OTHER[0]]

    stats = defaultdict(lambda: {"cells": 0, "area": 0.0, "x": [], "y": []})
    for name, (master, x, y, orient, _) in components.items():
        cell_width, cell_height, block = cells[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        column0, column1 = int((x - min(xs)) * scale), int((x + cell_width - min(xs)) * scale) + 1
        row1, row0 = height - int((y - min(ys)) * scale), height - int((y + cell_height - min(ys)) * scale) - 1
        if block:
            image[max(row0, 0):row1, column0:column1] = MACRO_COLOUR
            image[max(row0, 0) + 2:row1 - 2, column0 + 2:column1 - 2] = (70, 70, 50)
            continue
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        unit = label.get(name, len(UNITS) + 1)
        image[max(row0, 0):row1, column0:column1] = colours[unit]
        entry = stats[names[unit]]
        entry["cells"] += 1
        entry["area"] += cell_width * cell_height
        entry["x"].append(x + cell_width / 2)
        entry["y"].append(y + cell_height / 2)

    write_png(image, list(zip(names, colours)), png_path)
    print(f"{'unit':24s} {'cells':>7s} {'area um2':>10s} {'centre x, y um':>16s} {'x 10..90%':>14s} {'y 10..90%':>14s}")
    for name in names:
        entry = stats.get(name)
        if not entry:
            continue
        px = numpy.percentile(entry["x"], [10, 50, 90])
        py = numpy.percentile(entry["y"], [10, 50, 90])
        print(f"{name:24s} {entry['cells']:7d} {entry['area']:10.0f} {px[1]:7.0f} {py[1]:7.0f}  "
              f"{px[0]:6.0f}..{px[2]:<6.0f} {py[0]:6.0f}..{py[2]:<6.0f}")


if __name__ == "__main__":
    main()
