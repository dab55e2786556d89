#!/usr/bin/env python3
"""deliberate test bug: give one register a clock-to-output delay of 9 ns in an SDF

usage: sdf_slow_register.py SDF INSTANCE_PREFIX   (the prefix as the SDF escapes it)
"""
import re
import sys
from pathlib import Path

path, prefix = sys.argv[1:3]
text = Path(path).read_text()
start = text.find(f"(INSTANCE {prefix}")
if start < 0:
    sys.exit(f"sdf_slow_register: no instance {prefix} in {path}")
end = text.find("(CELL", start)
cell = text[start:end]
slow = re.sub(r"\(IOPATH CLK Q \([^)]*\) \([^)]*\)\)", "(IOPATH CLK Q (9.0000::9.0000) (9.0000::9.0000))", cell)
if slow == cell:
    sys.exit(f"sdf_slow_register: {prefix} has no clock-to-output path in {path}")
Path(path).write_text(text[:start] + slow + text[end:])
print(f"sdf_slow_register: {prefix} delayed to 9 ns in {path}")
