#!/usr/bin/env python3
"""Write the placement regions of the units for global placement, from the DEF before placement.

usage: unit_regions.py DEF TCL   (CELL_LEF, MACRO_LEFS and the PLACE_* settings in the environment)
"""
import os
import sys
from pathlib import Path

from units import UNITS, label_cells, read_def, read_lef

GRID = 5.0


def number(name):
    return float(os.environ[name])


def subtract(rects, hole):
    hx0, hy0, hx1, hy1 = hole
    result = []
    for x0, y0, x1, y1 in rects:
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            result.append((x0, y0, x1, y1))
            continue
        pieces = [(x0, y0, x1, max(y0, hy0)), (x0, min(y1, hy1), x1, y1),
                  (x0, max(y0, hy0), max(x0, hx0), min(y1, hy1)), (min(x1, hx1), max(y0, hy0), x1, min(y1, hy1))]
        result += [p for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]
    return result


def free_area(rects, blocked):
    total = 0.0
    for x0, y0, x1, y1 in rects:
        area = (x1 - x0) * (y1 - y0)
        for bx0, by0, bx1, by1 in blocked:
            area -= max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
        total += area
    return total


def main():
    def_path, tcl_path = sys.argv[1:3]
    cells = read_lef([os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split())
    die, components, nets, pins = read_def(def_path)
    label = label_cells(components, nets)

    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    left, right, bottom, top = xs[0], xs[-1], ys[0], ys[-1]
    notch_x, notch_y = xs[1], ys[1]
    halo = number("MACRO_HALO")
    blocked = [(notch_x, bottom, right, notch_y)]
    for master, x, y, orient, _ in components.values():
        if cells[master][2]:
            blocked.append((x - halo, y - halo, x + cells[master][0] + halo, y + cells[master][1] + halo))

    area = [0.0] * len(UNITS)
    for name, unit in label.items():
        if unit < len(UNITS) and not cells[components[name][0]][2]:
            master = cells[components[name][0]]
            area[unit] += master[0] * master[1]
    index = {name: i for i, (name, _, _) in enumerate(UNITS)}
    density = number("PLACE_REGION_DENSITY")

    # the summer, the DSP time base and its registers at the inner corner, beside the IF pins and the clk_dsp root
    corner_units = ["summer", "DSP time base", "DSP registers"]
    corner_need = sum(area[index[u]] for u in corner_units) / density
    half_height = (corner_need / 4.5) ** 0.5
    corner = (notch_x - 1.5 * half_height, notch_y - half_height, notch_x + 1.5 * half_height, notch_y + half_height)

    # the reference time base under the reference pins
    reference_x = sum(pins[p][0] for p in ("clk_ref", "pps")) / 2
    reference_need = area[index["reference time base"]] / density
    reference_half = (reference_need / 2.0) ** 0.5
    reference = (reference_x - reference_half, top - reference_half, reference_x + reference_half, top)

    # the parser, the AHB registers and the bridges stay free at the west end, beside the fabric pins
    west = left + number("PLACE_WEST_SHARE") * (right - left)

    # carrier 0 south and carrier 1 north, split so that each has the same free area
    def carrier_rects(split):
        south = subtract([(west, bottom, notch_x, split)], corner)
        north = [(west, split, notch_x, top), (notch_x, notch_y, right, top)]
        for hole in (corner, reference):
            north = subtract(north, hole)
        return south, north

    low, high = notch_y - 0.25 * (top - bottom), notch_y + 0.25 * (top - bottom)
    for _ in range(60):
        split = (low + high) / 2
        south, north = carrier_rects(split)
        if free_area(south, blocked) < free_area(north, blocked):
            low = split
        else:
            high = split
    split = round(split / GRID) * GRID
    south, north = carrier_rects(split)

    regions = [
        ("carrier0", ["carrier 0"], south),
        ("carrier1", ["carrier 1"], north),
        ("corner", corner_units, [corner]),
        ("reference", ["reference time base"], [reference]),
    ]
    lines = []
    chosen = os.environ["PLACE_REGIONS"].split()
    unknown = set(chosen) - {region for region, _, _ in regions}
    if unknown:
        sys.exit(f"unit_regions: no region named {sorted(unknown)}")
    for region, units, rects in regions:
        if region not in chosen:
            continue
        members = [components[name][4] for name, unit in label.items()
                   if unit < len(UNITS) and UNITS[unit][0] in units and not cells[components[name][0]][2]]
        need = sum(area[index[u]] for u in units)
        room = free_area(rects, blocked)
        print(f"region {region}: {len(members)} cells, {need:.0f} um2 in {room:.0f} um2 free "
              f"({100 * need / room:.0f}%), {len(rects)} boxes")
        lines.append(f"set unit_regions({region}) {{")
        lines.append("  boxes {" + " ".join("{" + " ".join(f"{v:.2f}" for v in r) + "}" for r in rects) + "}")
        lines.append("  members {")
        lines += [f"    {{{name}}}" for name in sorted(members)]
        lines.append("  }")
        lines.append("}")
    Path(tcl_path).write_text("\n".join(lines) + "\n")
    print(f"carrier split at y = {split:.0f} um, west end free to x = {west:.0f} um")


if __name__ == "__main__":
    main()
