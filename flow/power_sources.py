"""Print the [power] sources of the sign-off configuration from a routed DEF.

usage: power_sources.py ROUTED_DEF

The block is fed where the chip's TopMetal2 straps cross its TopMetal1 straps. The chip's straps run east to
west, each net every SOURCE_PITCH um, with VSS half a pitch above VDD.
"""
import os
import re
import sys
from pathlib import Path


def straps(text, net, layer):
    section = re.search(rf"^\s*- {net}\b(.*?);\s*$", re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text,
                                                              re.S | re.M).group(0), re.S | re.M).group(1)
    found = []
    for x0, y0, x1, y1 in re.findall(
            rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", section):
        if x1 in ("*", x0) and y1 != "*":
            found.append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
    return found


def main():
    text = Path(sys.argv[1]).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layer = os.environ["SUPPLY_LAYER"]
    pitch = float(os.environ["SOURCE_PITCH"]) * units
    print("[power]")
    for index, net in enumerate(("VDD", "VSS")):
        points = []
        for x, y0, y1 in sorted(straps(text, net, layer)):
            y = (index + 0.5) * pitch / 2
            while y <= y1:
                if y >= y0:
                    points.append(f'["{layer}", {x / units:.3f}, {y / units:.3f}]')
                y += pitch
        if not points:
            sys.exit(f"power sources: no {layer} strap of {net} in {sys.argv[1]}")
        print(f"sources.{net} = [")
        print(",\n".join(f"  {point}" for point in points))
        print("]")


if __name__ == "__main__":
    main()
