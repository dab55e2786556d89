import re
import sys
from pathlib import Path

# the first SRAM of the south strip turned back to N, so that its pins face the die's edge
path = Path(sys.argv[1])
text = path.read_text()
text, count = re.subn(r"(- \S+ RM_IHPSG13_1P_\S+ \+ FIXED \( -?\d+ -?\d+ \) )FS( ;)", r"\1N\2", text, count=1)
if count != 1:
    sys.exit(f"{path}: no flipped SRAM")
path.write_text(text)
print(f"{path}: an SRAM of the south strip turned to N")
