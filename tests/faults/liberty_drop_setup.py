#!/usr/bin/env python3
"""deliberate test bug: drop the setup arc of one input from a timing view of the block

usage: liberty_drop_setup.py LIBERTY PIN
"""
import re
import sys
from pathlib import Path

path, pin = sys.argv[1:3]
text = Path(path).read_text()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"liberty_drop_setup: no pin {pin} in {path}")

# walk the braces of each timing group inside the pin
depth = 0
position = text.index("{", start)
end = None
for index in range(position, len(text)):
    if text[index] == "{":
        depth += 1
    elif text[index] == "}":
        depth -= 1
        if depth == 0:
            end = index + 1
            break
body = text[start:end]
for match in re.finditer(r"\n\s*timing\(\) \{", body):
    depth = 0
    for index in range(match.end() - 1, len(body)):
        if body[index] == "{":
            depth += 1
        elif body[index] == "}":
            depth -= 1
            if depth == 0:
                group = body[match.start():index + 1]
                break
    if "timing_type : setup_rising;" in group:
        Path(path).write_text(text[:start] + body.replace(group, "") + text[end:])
        print(f"liberty_drop_setup: setup arc of {pin} removed from {path}")
        sys.exit(0)
sys.exit(f"liberty_drop_setup: {pin} has no setup arc in {path}")
