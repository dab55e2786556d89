import re
import sys
from pathlib import Path

# pps from the north edge to the middle of the west edge, among the clk_fab pins
path = Path(sys.argv[1])
text = path.read_text()
die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA([^;]*);", text).group(1))]
west = min(x for x, _ in die)
middle = (min(y for _, y in die) + max(y for _, y in die)) // 2
text, count = re.subn(r"(- pps \+ NET pps .*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \))", rf"\g<1>{west} {middle}\g<2>", text,
                      count=1, flags=re.S)
if count != 1:
    sys.exit(f"{path}: no placed pin pps")
path.write_text(text)
print(f"{path}: pps moved to ({west} {middle})")
