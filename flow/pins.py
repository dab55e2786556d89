#!/usr/bin/env python3
"""Place the ports by edge, in groups that follow the data flow.

usage: pins.py NETLIST OUT_DIR   (OUT_DIR holds plan.json from floorplan.py)
"""
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

# west edge from south to north, between the two playout buffers
WEST = [
    ["test_mode", "scan_en", "scan_in*", "scan_out*"],
    ["s_axis_*"],
    ["clk_fab", "rst_fab_n"],
    ["ahb_*"],
]
# north edge, over the east arm
NORTH = [["rst_ref_n", "clk_ref", "pps"]]
# west-facing edge of the notch, from south to north
NOTCH = [["if_data*"], ["clk_dsp", "rst_dsp_n"]]


def read_ports(netlist):
    text = Path(netlist).read_text()
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                ports += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def take(ports, groups):
    taken = []
    for group in groups:
        members = []
        for pattern in group:
            members += sorted((p for p in ports if fnmatch.fnmatchcase(p, pattern) and p not in taken + members),
                              key=bit_order)
        taken += members
    return taken


def spread(names, low, high, pitch, track):
    span = (len(names) - 1) * pitch
    if span > high - low:
        sys.exit(f"pins: {len(names)} pins need {span:.1f} um, the edge segment has {high - low:.1f} um")
    start = round((low + high - span) / 2 / track) * track
    return [(name, start + i * pitch) for i, name in enumerate(names)]


def main():
    netlist, out_dir = sys.argv[1:3]
    out = Path(out_dir)
    plan = json.loads((out / "plan.json").read_text())
    ports = read_ports(netlist)
    pitch = float(os.environ["PIN_PITCH"])
    halo = float(os.environ["MACRO_HALO"])
    across_x = os.environ["PIN_LAYER_ACROSS_X"]
    across_y = os.environ["PIN_LAYER_ACROSS_Y"]
    margin_y = float(os.environ["CORE_MARGIN_Y"])
    notch_x, _, width, notch_y = plan["notch"]
    height = max(y for _, y in plan["die"])
    strip_top = margin_y + plan["strip_height_um"] + halo

    # pins are drawn inside the die and touch its edge
    inset = 0.5
    placed = []
    track_x = float(os.environ["TRACK_PITCH_X"])
    track_y = float(os.environ["TRACK_PITCH_Y"])
    west = take(ports, WEST)
    placed += [(n, across_x, inset, y) for n, y in spread(west, strip_top, height - strip_top, pitch, track_y)]
    north = take(ports, NORTH)
    placed += [(n, across_y, x, height - inset)
               for n, x in spread(north, notch_x + halo, width - halo, 8 * pitch, track_x)]
    # the router reads the notch as an obstruction that starts at the die edge, so the notch pins stay a Metal3
    # spacing (0.21 um) clear of it
    notch = take(ports, NOTCH)
    notch_inset = 0.6
    placed += [(n, across_x, notch_x - notch_inset, y)
               for n, y in spread(notch, strip_top, notch_y - halo, pitch, track_y)]

    unplaced = sorted(set(ports) - {p[0] for p in placed})
    if unplaced:
        sys.exit(f"pins: no edge for {' '.join(unplaced)}")
    lines = [f"place_pin -pin_name {{{n}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}" for n, layer, x, y in placed]
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")
    sides = {n: side for side, group in (("west", west), ("north", north), ("notch", notch)) for n in group}
    (out / "pins.json").write_text(json.dumps(sides, indent=1) + "\n")
    print(f"pins: {len(west)} west, {len(north)} north, {len(notch)} on the notch")


if __name__ == "__main__":
    main()
